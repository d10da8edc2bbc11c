Release 1.4: counts of 512 outstanding halves and a new layout of both revisions
================================================================================

Release 1.4 widens the return path's counts of outstanding halves, adds the test that catches the
fault, and lays out both revisions again from the new netlist. The ECO stage's skew target is
tightened, and the finish stage keeps the slew limit when it moves flops to RVT. Both revisions are
signed off, and the base revision's clock check, which release 1.3 missed at SS, passes.

The fault
---------

A half is outstanding from the commit of its leader until its beat is captured, so the 256 tags hold
up to 512 outstanding halves. The five counters of outstanding halves by cost had 9 bits. With all
512 of cost 1, as aligned 128-byte rows give, the count read 0, the assumed cost m read 0, and during
a write stall the stalled decision ``fill + k + 3m <= 126`` passed with 126 words buffered. Three more
beats made 129 words for 128 entries, and the last overwrote the oldest word still unread. The new
test ``stall_uniform`` (after ``bounds``) drives that case, and on 9-bit counts (``count_wrap`` in
``tests/cases/bench_faults.sh``) it fails at both window depths and on every seed tried::

   BENCH FAIL at edge 505: stall_uniform: beat accepted with 2 of the 128 staging entries free,
   admission must stay shut while fewer than 5 are free (c = 1)

The scoreboard then reports the bytes from tile offset 8832 on as written twice, and the run ends
with 73 failed checks, most of them past the bench's limit of printed messages. Commit ``0b54974`` gives the counters 10 bits, and the test passes on seeds 1 to 10
at ``WINDOW_LINES`` 8 and 32. The other counters of the RTL were read for the same fault: each
holds its largest value (queues, credits, pointers with a wrap bit, the barrier's byte counts and the
row counts of 4095 rows). Bench-14, on the RTL of ``0b54974``: 12 of 12 runs, coverage 791 of 791
lines and 440 of 440 branches, mutants 28 of 30 (two others proved equivalent) and 18 of 20 control.
The survivors are ``gcu_tracker.v`` lines 177 and 185 (twice) and ``gcu_barrier.v`` line 78. All ten
cases of ``bench_faults.sh`` fail as expected.

Runs
----

Both revisions were built from an empty build folder by ``make gds`` side by side, with the RTL of
``0b54974`` and the ECO target of ``05aeca9``. The finish and GDS stages were run again with the
slew rule of ``b1f513b``, and every stage before them stayed up to date.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - stage
     - base
     - strip
   * - synthesis (synth-8)
     - 68,828 cells, 12,791 um2 with the register files (68,581 and 12,766 in release 1.3)
     - the same netlist
   * - placement (place-12, place-s7)
     - -76.8 ps after repair_design, 0.0 ps after the SLVT repair
     - -20.6 ps after repair_design, +1.5 ps after the LVT repair
   * - clock tree (cts-e11, cts-s13)
     - 804 gate copies, 382 gates upsized, 281 balance buffers, 3,314 hold buffers; setup -75.9 ps
       after the hold repair
     - 832 gate copies, 457 gates upsized, 213 balance buffers, 2,849 hold buffers; setup -14.2 ps
       after the hold repair
   * - global route (grt-9, grt-s7)
     - setup -92.0 ps before the repair, +10.3 ps after; hold +9.7 ps; no overflow
     - setup -31.5 ps before the repair, +15.3 ps after; hold +8.1 ps; no overflow
   * - detailed route (route-10, route-s7)
     - 0 violations; setup -24.0 ps, hold -13.4 ps on the routed parasitics
     - 0 violations; setup -0.3 ps, hold -8.1 ps
   * - ECO (eco-17, eco-s11)
     - three rounds; 96 gates upsized, one skew delay buffer and 6 hold buffers in the first;
       +14.1 ps, hold +5.0 ps
     - three rounds; 111 gates upsized, one copied and 6 hold buffers in the first; +12.9 ps, hold
       +5.1 ps
   * - finish with RVT flops
     - 16,528 of 16,577 flops in RVT (27 moved back); setup +12.8 ps, hold +10.0 ps
     - 16,506 of 16,575 flops in RVT (33 moved back); setup +12.2 ps, hold +6.5 ps

The ECO stage read the latest register clock at 325.2 ps (base) and 317.3 ps (strip), late-derated
at SS, and found one leaf driver (base) and none (strip) earlier than the 75 ps target. The tree
stage's hold repair again cost setup through hold buffers, and the repair at global route again
recovered it.

Slew after the RVT step
-----------------------

signoff-15 and signoff-s10, on the first final databases, failed only the electrical check::

   slew/func/SS: 25 pins over; worst output5263/A 0.3589 ns (at most 0.32), _089979_/A 0.3377 ns
   slew/func/SS: 15 pins over; worst place4066/A 0.3296 ns (at most 0.32), place4064/A 0.3295 ns

The 25 pins over lie on the output nets of three RVT flops (``u_seq.context_src_base[7][5]``,
``u_return.keep_mask[28]`` and ``u_return.permute_data[413]``), and the 15 on that of one
(``u_stage_buf.read_pointer[3]``), all ``SDFHx1_ASAP7_75t_R``. The RVT flop's output is weaker than
the LVT flop's, and the finish stage had checked only the slack. A timing session set up as the
finish stage's, on that database with the ECO stage's parasitics, read the same 25 pins and slews as
the sign-off command. Commit ``b1f513b`` moves back to LVT every RVT flop whose
output net then has a pin over 310 ps at SS. That moved back 3 more flops in the base revision and
2 in the strip, and the finish stage's report then lists no pin over the limit. Every own check had
passed on those databases, with the same clock figures as below.

Sign-off
--------

``make signoff-revision`` ran the sign-off command with ``--record`` and the own checks on each final
database. Both passed: signoff-16 (28 passed) and signoff-s11 (29 passed), and every own check passed
for both.

.. list-table:: Sign-off figures, release 1.3 against release 1.4
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.3 (signoff-14)
     - base 1.4 (signoff-16)
     - strip 1.3 (signoff-s9)
     - strip 1.4 (signoff-s11)
   * - setup WNS at SS
     - +14.1 ps
     - +12.8 ps
     - +13.0 ps
     - +12.2 ps
   * - hold WNS at FF
     - +5.4 ps
     - +12.1 ps
     - +8.5 ps
     - +5.4 ps
   * - clock pin slew at TT
     - 53.0 ps
     - 49.0 ps
     - 54.4 ps
     - 48.2 ps
   * - insertion and skew at SS (own check)
     - 322.4 and 76.8 ps
     - 296.2 and 63.7 ps
     - 292.0 and 64.1 ps
     - 286.9 and 55.0 ps
   * - power outside the register files
     - 28.38 mW
     - 26.76 mW
     - 27.89 mW
     - 26.71 mW
   * - clock, sequential and combinational power
     - 8.72, 9.02 and 10.64 mW
     - 8.09, 9.02 and 9.64 mW
     - 8.23, 9.05 and 10.60 mW
     - 7.87, 9.07 and 9.77 mW
   * - utilization (own check)
     - 48.89%
     - 48.67%
     - 53.81%
     - 53.62%
   * - static IR drop
     - 1.72%
     - 1.20%
     - 1.24%
     - 1.66%

The base revision's clock check now reads::

   clock SS: latest 296.2 ps at u_coalescer.update_old_cost1[1]$_DFF_P_/CLK, earliest 232.5 ps at u_barrier.address[5][8]$_DFFE_PP_/CLK
   PASS clock SS: insertion 296.2 ps (limit 350), skew 63.7 ps (limit 76)

The skew fell because the new tree's latest register clock is 26 ps earlier than release 1.3's.
The tightened target added one delay buffer. The power fell by 1.62 mW (base)
and 1.18 mW (strip), most of it in the combinational cells and the clock network. Synthesis made 3,746
AND2x2 cells against 4,758 in release 1.3. The mapping of the tracker's link-table read is still not
controlled by the flow.

Hand-off
--------

``signoff run signoff/gcu.toml -D variant=V --release``, each with a folder of its own, passed for
both revisions (29 base, 30 strip, with nothing open). ``make views`` wrote the hand-off views of
both final databases from their sign-off parasitics, each corner in a session of its own, and
``make liberty-check-all`` held all twelve models of each revision to the flat timing within
0.5 ps. ``make liberty-check-bad`` refused its three moved arcs and no other on both
(doc/integration.rst). The early models move the clock-to-output tables 15.1 to 41.1 ps earlier at
SS in the base revision and 16.7 to 40.2 ps in the strip.

Not done
--------

The four surviving mutants are still not caught. The test's free-entries check runs at cost 1 only
(doc/verification.rst, Checks).
