Release 1.2: the admission fixes and a new layout of both revisions
====================================================================

Release 1.2 mends two faults of the admission of L1 beats, adds a test for each, and lays out
both revisions again from the new netlist. The clock tree stage also splits clock gates whose
registers lie far apart, which closed the strip revision that release 1.1 left open.

The faults
----------

The write port registered ``smem_wr_ready`` alone as the stall flag, so a shared memory that raises
``smem_wr_ready`` only for a pending write stalled admission in every cycle without a write. With
s = 1 the finish bound does not count down, and each half that makes no write (cost 1, no word)
added one to it that only a cycle with ``smem_wr_ready`` at 1 took back. After about 120 such halves
the bound reached the stalled row's limit, admission stopped with the staging buffer empty, and no
write was left to raise ``smem_wr_ready``. The same bound judged the buffer during a stall, so such
halves also held entries that no word took, and a 500-cycle stall ended with 63 words buffered where
the interface allows about 123. The new tests, run on the RTL of release 1.1 (commit ``ab10468``)::

   BENCH FAIL at edge 1425: write_ready_follows, 64-byte rows: time-out after 1410 cycles, 1000 of them
   without a flit, request, beat, write or post, with 7872 of 19200 bytes posted (244 beats, 123
   writes, 356 beats waiting in the L1, l1_rsp_valid 1 l1_rsp_ready 0 smem_wr_valid 0)
   BENCH FAIL at edge 1367: stall_fill, 64-byte rows: 63 words held through the stall, at least 122
   expected, since admission may stop only once fewer than 5 of the 128 staging entries are free
   (c = 1)

Commit ``fa583dd`` takes the stall flag from ``smem_wr_valid & !smem_wr_ready`` and adds a count of
the buffer's fill in words, which the stalled row uses (doc/return_path.rst, Admission). On that
RTL both tests pass, with 127 words held through the stall for c = 1. Each fix undone alone is
caught (doc/verification.rst, Faulty inputs). The first try of the test for the stall flag did not
catch the flag undone alone, because the fill count alone also ends the hang: the flag then only
delays words, and the bench's 8-cycle rule exempted every beat with ``smem_wr_ready`` at 0 in its
window. The interface now defines a stall as a presented write that is not taken, the bench counts
stalls so, and ``write_ready_follows`` gained a part with heavy halves released together to an idle
port, where the flag undone breaks the rule at edge 3176. Bench-11 on the release's RTL and bench:
12 of 12 runs pass, coverage 100% of 790 lines and 438 branches, mutants 27 of 30 and 18 of 20.

Clock gates with spread registers
---------------------------------

In release 1.1 the tree stage made one k-means group for each 12 registers of a gate, and nothing
else, so a gate with 8 registers 60 um apart stayed one gate. After routing, its clock slew at SS
was over the ECO stage's limit, and the strip's second ECO round copied it beside itself, where the
copy drove the far registers at 73.0 ps at TT (signoff-s5). The stage now adds groups while a
group's bounding box is over 40 um in half-perimeter. On the new placements a scratch count gave
the groups that each limit makes:

.. list-table:: Gate groups on place-10 and place-s5 (800 RTL gates)
   :header-rows: 1
   :widths: 40 30 30

   * - limit on a group's half-perimeter
     - base
     - strip
   * - none (one group for each 12 registers)
     - 1,589
     - 1,590
   * - 40 um (kept)
     - 1,606
     - 1,614
   * - 30 um
     - 1,687
     - 1,762
   * - 20 um
     - 2,283
     - 2,388

At 40 um the tree gains 17 and 24 gates. The ECO stage, which in release 1.1 upsized 269 and 328
gates and copied 80 and 151, upsized 61 and 85 in its first round and copied none, and its second
and third rounds changed no gate::

   eco-s9, first round
   [INFO FLW-0096] 85 clock gates upsized for more than 60.0 ps of slew at their registers
   [INFO FLW-0074] 0 clock gates copied for the slew at their registers

Runs
----

All runs below are of the RTL of commit ``fa583dd`` and the flow of commit ``214487d``, built from
an empty build folder by ``make gds`` for each revision side by side, with no stage run again.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - stage
     - base
     - strip
   * - synthesis (synth-6)
     - 68,906 cells, 12,808 um2 with the register files
     - the same netlist
   * - clock tree (cts-e9, cts-s11)
     - 806 gate copies, 271 gates upsized, 292 balance buffers, 3,022 hold buffers
     - 814 gate copies, 304 gates upsized, 229 balance buffers, 2,793 hold buffers; 27.53 mW
       outside the register files by ``make power-report`` (estimated parasitics; 27.79 mW on
       release 1.1's cts-s9)
   * - global route (grt-7, grt-s5)
     - setup -54.2 ps before the repair, +15.8 ps after; hold +1.2 ps
     - setup -11.1 ps before the repair, +14.7 ps after; hold +8.4 ps
   * - detailed route (route-8, route-s5)
     - 0 violations
     - 0 violations
   * - ECO (eco-15, eco-s9)
     - three rounds; 61 gates upsized, none copied, none in the later rounds
     - three rounds; 85 gates upsized, none copied; the first round's detailed route stopped
       twice on a pin without access point (DRT-1231) and was run again on those nets

Sign-off
--------

``make signoff-revision`` ran the sign-off command with ``--record`` and the own checks on each
final database. The base revision passed as signoff-12 (28 passed). The strip's first command,
signoff-s6, failed two checks only because its two pending rows (clock pin slew and power) no
longer had a miss to stand for::

   fail pending/slew/*/TT: nothing fails under the pending row gcu-strip:clocks:slew/*/TT: remove the row
   fail pending/power_outside_register_files_mw: nothing fails under the pending row gcu-strip:goals:power_outside_register_files_mw: remove the row

With signoff/pending empty the command ran again on the same database as signoff-s7 and passed.

.. list-table:: Sign-off figures, release 1.1 against release 1.2
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.1 (signoff-11)
     - base 1.2 (signoff-12)
     - strip 1.1 (signoff-s5)
     - strip 1.2 (signoff-s7)
   * - setup WNS at SS
     - +15.8 ps
     - +10.2 ps
     - +15.8 ps
     - +19.3 ps
   * - hold WNS at FF
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps
     - +4.8 ps
   * - clock pin slew at TT
     - 57.8 ps
     - 50.2 ps
     - 73.0 ps
     - 48.6 ps
   * - insertion and skew at SS (own check)
     - 295.9 and 68.0 ps
     - 301.9 and 67.8 ps
     - 310.6 and 70.4 ps
     - 295.0 and 68.1 ps
   * - power outside the register files
     - 28.38 mW
     - 27.95 mW
     - 28.77 mW
     - 27.69 mW
   * - utilization (own check)
     - 49.24%
     - 48.86%
     - 54.51%
     - 53.82%
   * - static IR drop
     - 1.22%
     - 1.29%
     - 1.55%
     - 1.24%

Every own check passed on both: scan flush of 32 chains and 16,579 flops, reset X-check, clock
(insertion and skew at each corner), utilization, SLVT (0.39% and 0.42%), 1541 pins equal to
release 1.0, and for the strip 0 pin differences from the base revision. The power goal passes with
0.95 mW (base) and 0.41 mW (strip) to spare. The power fell in the combinational group by about
0.7 mW in each revision, where the new tree stage left 3,022 and 2,793 hold buffers against 3,539
and 3,589, and the ECO stage copied no gate. How much of the fall is due to each was not measured.

Hand-off
--------

``signoff run signoff/gcu.toml -D variant=V --release``, each with a folder of its own, passed for
both revisions (29 base, 30 strip, with nothing open). ``make views`` wrote the hand-off views of
both final databases again from their sign-off parasitics (the strip's own checks and views read
the extraction of signoff-s6, made from the same database as signoff-s7). ``make liberty-check-all``
held all twelve models of each revision to the flat timing within 0.5 ps, and
``make liberty-check-bad`` refused its three moved arcs and no other on both (doc/integration.rst).

Not done
--------

The four surviving tracker mutants of release 1.1 are not yet caught, since this release adds only
the tests of its own fixes. The new layout was compared with release 1.1 by its figures only.
