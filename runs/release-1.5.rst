Release 1.5: the clock trunk's wire width and a merge test
==========================================================

Release 1.5 lays out both revisions again with the clock trunk at a width that the kit allows,
adds an own check of the design rules that the sign-off command's drc leaves unread, and adds the
bench test that catches a merge made after its beat was admitted. The RTL is that of release 1.4.

The trunk's width
-----------------

Release 1.4's strip broke M4.W.3 at (66.660, 108.828) um: an M4 wire 48 nm tall, twice the minimum
width, where the manual allows only odd multiples. It lies on the clock trunk, whose non-default
rule gave twice the minimum width on M4 to M7 (48 nm on M4 and M5, 64 nm on M6 and M7). The base
revision had the same rule. The sign-off command passed both layouts, since its drc reads only a
sample of windows of 10 um (66 of the base die's 330 and 62 of the strip's 308 in this release's
runs).

Commit ``6fb4db9`` gives the trunk the first wide width of the kit's width table, five times the
minimum (120 nm on M4 and M5, 160 nm on M6 and M7), at the wide-wire spacing of 72 nm. The supply
straps are odd multiples too. The trunk with the root now takes 100.7 ps at SS (base, own clock
check), and the latest register clock that the ECO stage reads in the base revision fell from 325.2
to 322.4 ps.

The own check
-------------

``make layout-rules`` (commit ``57cadb5``) reads the whole GDS flat with
``scripts/layout_rules.drc``. It finds every wire on M4 to M7 that is an even multiple of the
minimum width across its direction, and measures the M1 to M3 gaps at line ends by the lengths of
the two facing edges (M1.S.2 to M1.S.5 of the manual, and the same for M2 and M3), which the
sign-off deck does not. Its failing case, ``make layout-rules-bad``, runs in CI::

   FAIL layout rules on layout_rules_bad.gds: M1.S.3 0, M2.S.2 1, M2.S.3 0, M2.S.4 0, M2.S.5 0,
   M3.S.3 0, M3.S.4 0, M3.S.5 0, M4.W.3 1, M5.W.3 1, M6.W.3 0, M7.W.3 0; stock classes M1.S.2 0,
   M1.S.4 0, M1.S.5 0, M3.S.2 0

Measured on the new base layout after detailed routing, the line-end rules found 11,621, 10,908 and
5,128 markers of M1.S.2, M1.S.4 and M1.S.5 and 4,432 of M3.S.2, and none of any other rule. The
M1 markers lie at the router's via pads on cell pins, which stand out of the pin by a few nm and
leave short edges 18 to 25 nm from other M1. The M3 markers lie between signal wires and the 34 nm
tall M3 pads of the supply grid's M2 to M5 via stacks, 21 nm apart. The flow's own ``gcd`` design,
built with the installed flow and nothing changed, has the same four classes (84, 19, 10 and 8), and
the placed base revision before detailed routing has none. The technology LEF, whose rules the
router follows, has no end-of-line rule on M1 and counts only edges under 25 nm as line ends on M3.
These four classes are
therefore counted as a stock block's and not judged. The final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make layout-rules``
     - base (eco-18)
     - strip (eco-s12)
   * - judged rules
     - no marker
     - no marker
   * - M1.S.2, M1.S.4, M1.S.5, M3.S.2 (stock)
     - 11,591, 10,897, 5,126 and 4,430
     - 11,540, 10,762, 5,036 and 4,587
   * - run time, 4 threads
     - about 3.5 minutes
     - about 3.5 minutes

``tests/cases/trunk_even_width.tcl`` puts release 1.4's trunk rule back on the base revision's final
database and routes the trunk again (about 20 minutes at 6 threads, 0 router violations). Streamed
as the gds stage does, the layout fails the check on the trunk's wires near the root::

   FAIL layout rules on trunk_even.gds: M1.S.3 0, M2.S.2 0, M2.S.3 0, M2.S.4 0, M2.S.5 0, M3.S.3 0,
   M3.S.4 0, M3.S.5 0, M4.W.3 2, M5.W.3 1, M6.W.3 0, M7.W.3 0; stock classes M1.S.2 11591,
   M1.S.4 10897, M1.S.5 5126, M3.S.2 4430

The markers are M4 wires 48 nm tall at (68.385 to 70.692, 110.004 to 110.052) um and (70.644 to
71.637, 109.332 to 109.380) um, and an M5 wire 48 nm wide between them. The deck's other rules were judged on the default draw's windows only.
Further draws of the command on the same layouts are recorded in runs/drc-windows-1.rst. A run of the flow's whole deck on the strip's
whole GDS was tried once as a review. It was stopped by the machine's memory limit at 18 GB after
80 minutes, in the front-end rules (line 186 of 561 of the deck), and gave no result.

The merge test
--------------

With the coalescer's entry age held at 0 (``gcu_coalescer.v`` line 373, ``!=`` made ``==``), no
merge is held back, and all 12 runs of bench-14 passed. The new test ``stall_merge`` (after
``close_race``) decides a line's first beat on tight free space during a write stall while its
follower is still to merge, and checks the free staging entries at any cost (doc/verification.rst).
With the fault it fails::

   BENCH FAIL at edge 2310: stall_merge, latency 1, 4 lines in turn: beat accepted with 13 of the
   128 staging entries free at edge 944, admission must stay shut while fewer than 14 are free (c = 4)

Bench-15: 12 of 12 runs, coverage 791 of 791 lines and 440 of 440 branches, mutants 28 of 30 (two
others proved equivalent) and 18 of 20 in control logic, with the same four survivors. All eleven
cases of ``tests/cases/bench_faults.sh`` fail as expected.

Runs
----

Both revisions were built from an empty build folder by ``make gds`` side by side, with the RTL of
``0b54974`` and the flow of ``6fb4db9``, and no stage was run again.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - stage
     - base
     - strip
   * - synthesis (synth-9)
     - 68,828 cells, 12,791 um2 with the register files, as synth-8
     - the same netlist
   * - placement (place-13, place-s8)
     - 0.0 ps after the SLVT repair
     - +1.5 ps after the LVT repair
   * - clock tree (cts-e12, cts-s14)
     - as cts-e11: 804 gate copies, 3,314 hold buffers, setup -75.9 ps after the hold repair
     - as cts-s13: 832 gate copies, 2,849 hold buffers, setup -14.2 ps
   * - global route (grt-10, grt-s8)
     - setup -91.9 ps before the repair, +14.5 ps after; hold +9.7 ps; no overflow
     - setup -31.5 ps before the repair, +15.2 ps after; hold +9.4 ps; no overflow
   * - detailed route (route-11, route-s8)
     - 0 violations; setup -0.3 ps, hold -10.6 ps on the routed parasitics
     - 0 violations; setup -4.7 ps, hold -4.8 ps
   * - ECO (eco-18, eco-s12)
     - three rounds; 98 gates upsized, 6 hold buffers and 7 scan enable delay cells in the first;
       +10.5 ps, hold +5.1 ps
     - three rounds; 101 gates upsized, one copied, 10 hold buffers and 5 delay cells in the first;
       +12.7 ps, hold +5.4 ps
   * - finish with RVT flops
     - 16,518 of 16,578 flops in RVT (20 moved back); setup +10.5 ps, hold +9.2 ps
     - 16,490 of 16,575 flops in RVT (29 moved back); setup +12.4 ps, hold +5.4 ps

The clock tree stage estimates its wires and does not see the trunk's width, so its figures equal
release 1.4's. The routed figures differ from release 1.4's from global route on.

Sign-off
--------

``make signoff-revision`` ran the sign-off command with ``--record`` and the own checks, now with
``layout-rules``, on each final database. Both passed: signoff-17 (28 passed) and signoff-s12 (29
passed), and every own check passed for both.

.. list-table:: Sign-off figures, release 1.4 against release 1.5
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.4 (signoff-16)
     - base 1.5 (signoff-17)
     - strip 1.4 (signoff-s11)
     - strip 1.5 (signoff-s12)
   * - setup WNS at SS, TT and FF
     - +12.8, +107.3, +147.7 ps
     - +10.5, +128.0, +170.3 ps
     - +12.2, +100.8, +132.5 ps
     - +12.4, +98.3, +132.7 ps
   * - hold WNS at SS, TT and FF
     - +29.4, +19.8, +12.1 ps
     - +16.0, +19.6, +12.2 ps
     - +10.1, +13.0, +5.4 ps
     - +6.9, +6.9, +5.1 ps
   * - clock pin slew at TT
     - 49.0 ps
     - 48.0 ps
     - 48.2 ps
     - 47.8 ps
   * - insertion and skew at SS (own check)
     - 296.2 and 63.7 ps
     - 296.1 and 63.9 ps
     - 286.9 and 55.0 ps
     - 286.4 and 56.1 ps
   * - power outside the register files
     - 26.76 mW
     - 26.75 mW
     - 26.71 mW
     - 26.71 mW
   * - clock, sequential and combinational power
     - 8.09, 9.02 and 9.64 mW
     - 8.09, 9.02 and 9.64 mW
     - 7.87, 9.07 and 9.77 mW
     - 7.87, 9.07 and 9.78 mW
   * - utilization (own check)
     - 48.67%
     - 48.67%
     - 53.62%
     - 53.62%
   * - SLVT share
     - 0.45%
     - 0.43%
     - 0.43%
     - 0.52%
   * - static IR drop
     - 1.20%
     - 1.20%
     - 1.66%
     - 1.67%

Release and views
-----------------

``signoff run signoff/gcu.toml -D variant=V --release`` passed on both final databases (29 passed
for the base revision, 30 for the strip), with the row of signoff/pending, whose key is the
project's own, in place. The hand-off views were written again for both revisions, each corner in
a session of its own. ``make liberty-check-all`` passed all twelve models of each revision, the
largest difference 0.4 ps (base, ``l1_req_tag[0]``) and 0.5 ps (strip, ``smem_wr_be[63]``), and
``make liberty-check-bad`` refused its three moved arcs and no other on both (doc/integration.rst).
The early models move the clock-to-output tables 14.9 to 41.3 ps (base) and 16.1 to 40.1 ps
(strip) earlier at SS.

Not run or not checked
----------------------

* The flow's whole deck on the whole die (above).
* ``make layout-rules`` on release 1.4's own layouts, which were not built again; the trunk case
  above stands in for them.
* The stall tests at seeds other than the sign-off bench's, beyond those listed in
  doc/verification.rst.
