Release 1.3: the finish bound after a write stall and a new layout of both revisions
====================================================================================

Release 1.3 caps the admission's finish bound, adds a test for each of the two faults that the cap
mends, and lays out both revisions again from the new netlist. The new synthesis drew more power
than release 1.2's, which the finish stage takes back by moving flops with slack to RVT.

The faults
----------

The finish bound added each folded beat's whole cost, one for a half that makes no word as well,
and kept its value through every stalled edge. Release 1.2 had moved the stalled row of admission
to the buffer's fill, so nothing bounded finish during a stall any more. With 413 halves that make
no word passing through a 640-edge stall, the 9-bit bound passed 511 and wrapped, the unstalled rows
admitted 28 edges after the stall with about 97 words still buffered, and writes came up to 102
edges after their beats. After shorter stalls the bound exceeded the words left by the halves
walked during the stall, and the port idled with a beat refused until it had counted down. The new
tests, with the cap undone (the logic of commit ``fa583dd``)::

   stall_wrap: first beat after the stall taken 28 edges after it, 1028 writes of later beats, the
   slowest 102 edges after its beat
   BENCH FAIL: 110 failed checks in stall_wrap
   BENCH FAIL at edge 4491: stall_drain, stall of 583 cycles: the write port idled for 123 edges in a
   row to edge 3587 with an L1 beat refused after the stall, at most 2 expected

Commit ``75f5fc1`` holds finish to ``fill + k + 4``. With no stall from the coming edge on, the last
word that fill counts is loaded by the coming edge plus ``fill + 2`` (doc/return_path.rst, Bound
registers), so the cap keeps two edges in hand. With it ``stall_wrap`` reopens admission 126 edges
after the stall and every later write transfers at most 4 edges after its beat, and ``stall_drain``
idles the port for no edge after stalls of 20, 120 and 583 cycles. Bench-12: 12 of 12 runs,
coverage 100% of 791 lines and 440 branches, mutants 27 of 30 and 18 of 20.

Runs
----

All runs below are of the RTL of commit ``75f5fc1``, built from an empty build folder by ``make gds``
for each revision side by side. The finish and GDS stages were run again with the RVT step of
commit ``f240342``; every stage before them stayed up to date.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - stage
     - base
     - strip
   * - synthesis (synth-7)
     - 68,581 cells, 12,766 um2 with the register files (68,906 and 12,808 in release 1.2)
     - the same netlist
   * - placement (place-11, place-s6)
     - -72.8 ps after repair_design, +0.1 ps after the LVT repair
     - -34.9 ps after repair_design, +0.9 ps after the LVT repair
   * - clock tree (cts-e10, cts-s12)
     - 880 gate copies, 451 gates upsized, 414 balance buffers, 3,777 hold buffers; setup -151.0 ps
       after the hold repair, which buffered ``l1_req_ready`` ahead of clock-gate enables
     - 999 gate copies, 391 gates upsized, 195 balance buffers, 3,434 hold buffers; setup -63.5 ps
       after the hold repair
   * - global route (grt-8, grt-s6)
     - setup -171.0 ps before the repair, -1.7 ps after (one path); hold +8.8 ps; no overflow
     - setup -63.7 ps before the repair, +15.7 ps after; hold -4.0 ps; no overflow
   * - detailed route (route-9, route-s6)
     - 0 violations; setup -12.4 ps, hold -8.7 ps on the routed parasitics
     - 0 violations; setup -22.4 ps, hold -5.8 ps
   * - ECO (eco-16, eco-s10)
     - three rounds; 102 gates upsized and 23 hold buffers in the first; +10.4 ps, hold +5.2 ps
     - three rounds; 115 gates upsized, one copied, 22 hold buffers in the first; +10.1 ps, hold +5.5 ps
   * - finish with RVT flops
     - 16,457 of 16,551 flops in RVT (40 moved back); setup +10.0 ps, hold +10.1 ps
     - 16,476 of 16,557 flops in RVT (65 moved back); setup +10.4 ps, hold +10.4 ps

The setup miss after the tree's hold repair was new: in release 1.2 the same step left +5.2 ps. The
repair at global route recovered it, so the flow was not changed for it.

Power
-----

signoff-13 and signoff-s8, on the final databases before the RVT step, failed only the power goal::

   fail power_outside_register_files_mw: 29.036 (at most 28.9)
   fail power_outside_register_files_mw: 28.538 (at most 28.1)

The per-instance power of the sign-off command, summed by group against release 1.2's, put 0.79 mW
(base) of the rise in the combinational cells, 0.19 mW in the clock buffers and 0.09 mW in the hold
buffers. Of the combinational rise, the AND2x2 cells alone add 0.86 mW: synthesis made 4,758 of them
against 2,773. The cells whose fan-in reaches the tracker's link table within three levels, the
table's 512-to-1 read, number about the same (7,608 against 7,665) but draw 1.61 mW against 0.99 mW:
the new mapping puts 3,072 AND2x2 cells at the leaves where release 1.2 had 1,172. The RTL of the read
is unchanged.

Moving every flop with slack to RVT was measured first on a copy of the strip's final database with
the sign-off command's own power script and activity: 27.89 mW against 28.54. The finish stage then
made the same move in the flow, and signoff-14 and signoff-s9 read:

.. list-table:: Power outside the register files, mW (sign-off command, workload window, TT)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - base signoff-13
     - base signoff-14
     - strip signoff-s8
     - strip signoff-s9
   * - clock network
     - 8.75
     - 8.72
     - 8.26
     - 8.23
   * - sequential cells
     - 9.63
     - 9.02
     - 9.66
     - 9.05
   * - combinational cells
     - 10.65
     - 10.64
     - 10.61
     - 10.60
   * - total (goal)
     - 29.04 (28.9)
     - 28.38 (28.9)
     - 28.54 (28.1)
     - 27.89 (28.1)

Sign-off
--------

``make signoff-revision`` ran the sign-off command with ``--record`` and the own checks on each final
database. Both commands passed: signoff-14 (28 passed) and signoff-s9 (29 passed).

.. list-table:: Sign-off figures, release 1.2 against release 1.3
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.2 (signoff-12)
     - base 1.3 (signoff-14)
     - strip 1.2 (signoff-s7)
     - strip 1.3 (signoff-s9)
   * - setup WNS at SS
     - +10.2 ps
     - +14.1 ps
     - +19.3 ps
     - +13.0 ps
   * - hold WNS at FF
     - +5.1 ps
     - +5.4 ps
     - +4.8 ps
     - +8.5 ps
   * - clock pin slew at TT
     - 50.2 ps
     - 53.0 ps
     - 48.6 ps
     - 54.4 ps
   * - insertion and skew at SS (own check)
     - 301.9 and 67.8 ps
     - 322.4 and 76.8 ps
     - 295.0 and 68.1 ps
     - 292.0 and 64.1 ps
   * - power outside the register files
     - 27.95 mW
     - 28.38 mW
     - 27.69 mW
     - 27.89 mW
   * - utilization (own check)
     - 48.86%
     - 48.89%
     - 53.82%
     - 53.81%
   * - static IR drop
     - 1.29%
     - 1.72%
     - 1.24%
     - 1.24%

The strip passed every own check: scan flush of 32 chains and 16,579 flops, reset X-check, clock at
every corner, utilization, SLVT (0.56%), 1541 pins equal to release 1.0 and 0 pin differences from
the base revision. The base revision passed all of them but the clock check at SS::

   clock SS: latest 322.4 ps at u_stage_buf.lane_macro[1].u_lane.u_macro/wclk, earliest 245.6 ps at u_tracker.link[0][1056]$_DFFE_PP_/CLK
   FAIL clock SS: insertion 322.4 ps (limit 350), skew 76.8 ps (limit 76)

The limit of the check is the design's margin. The specification's limit is 80 ps, and the sign-off
command's clock checks (clock pin slew and port skew) passed. signoff-13 read 76.6 ps on the database before the RVT step. A trial in a
scratch session at SS with the sign-off parasitics moved the clock gates of the 270 registers
clocked more than 73 ps before that write clock to RVT. The skew fell to 72.9 ps, but two gates of
the coalescer's retry registers then ended a path 16.8 ps short, and with those two kept in LVT the
skew stayed at 76.5 ps. Tightening the ECO stage's skew target needs that stage and everything after
it run again, which this release did not do.

The bench that signoff-14 and signoff-s9 ran is that of commit ``086beac``. Commit ``ea98891`` then
moved the stall tests' shared steps into functions without changing a check, and bench-13 gave the
same figures as bench-12.

Hand-off
--------

``signoff run signoff/gcu.toml -D variant=V --release``, each with a folder of its own, passed for
both revisions (29 base, 30 strip, with nothing open). ``make views`` wrote the hand-off views of
both final databases again from their sign-off parasitics, and ``make liberty-check-all`` held all
twelve models of each revision to the flat timing within 0.5 ps. ``make liberty-check-bad`` refused
its three moved arcs and no other on both (doc/integration.rst). The early models move the
clock-to-output tables 18.2 to 43.4 ps earlier at SS in the base revision and 17.3 to 42.5 ps in the
strip. ``.ci/run`` passed on a clean clone of commit ``ea98891`` with an empty home folder in 16
minutes.

Not done
--------

The base revision's skew is over the design margin at SS, as above. The link-table read's power
depends on the mapping, which no step of the flow controls. The four surviving tracker mutants of
release 1.1 are still not caught.
