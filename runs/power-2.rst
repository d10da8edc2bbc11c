power-2: release 1.1, the changes judged at the clock tree stage
==================================================================

This record gives the runs that decided release 1.1's power changes (doc/plan.rst, Power),
with the power outside the register files before and after by group. The reasons for each change
are in runs/power-1.rst. All power is at TT on the workload test's window (125 to 509 ns), in mW.

How the runs were judged
------------------------

Every run below starts from the placements of commit ``15ca444`` (place-9 base, place-s4 strip),
the RTL of release 1.1, and differs only in the clock tree stage. Each was first compared by a
scratch OpenROAD session, not in the repository, that summed each instance's power by group on
the stage database with estimated parasitics and with the activity that the sign-off command's
activity step simulated for that database. That session read release 1.0's clock tree stage
(the database of release 1.0.1's rebuild, equal to release 1.0's through the clock tree) at
35.75 mW, against 36.11 mW at sign-off. Its figures are marked "scratch". The runs that were
kept were then measured with the flow's own ``make power-report`` (doc/plan.rst, Power
report), whose figures are marked "flow". Runs other than cts-e3, cts-s4, cts-e8 and cts-s9 ran
variants of the clock tree script that were not committed, and the runs table gives them the
commit of the RTL. Its clock tree rows give the slack after the stage's hold repair.

Clock tree stage runs
---------------------

Balance buffers are the leaf balance's delay buffers; "one chain a leaf" is the count the former
balance would have added on the same tree. Setup is the worst slack and the total after the
stage's hold repair, with estimated parasitics, before the repair at global route.

.. list-table:: Base revision
   :header-rows: 1
   :widths: 10 34 12 9 16 19

   * - run
     - tree
     - balance buffers
     - hold buffers
     - setup after hold repair (ps)
     - power outside the register files
   * - cts-e4
     - release 1.0's script: dummy loads (85), a chain for each early leaf
     - 236
     - 3,701
     - -67.9, TNS -6,982
     -
   * - cts-e0
     - no dummy loads, one chain shared by up to 8 leaf drivers of a parent net
     - 105 in 89 chains
     - 4,107
     - -157.8, TNS -18,921
     -
   * - cts-e1
     - dummy loads (85), chains shared by up to 8
     - 72 in 62 chains
     - 3,799
     - -67.6, TNS -6,780
     -
   * - cts-e2
     - no dummy loads, chains shared by up to 8, a 20 ps window in 15 ps steps
     - 338 in 209 chains
     - 4,507
     - -141.3, TNS -15,973
     -
   * - cts-e3
     - no dummy loads, a chain for each early leaf
     - 417
     - 3,523
     - -67.7, TNS -4,914
     - 29.33 (scratch: clock 9.28, sequential 9.62, combinational 10.43)
   * - cts-e5
     - as cts-e3, with LVT clock gates and leaf buffers
     - 759
     - 3,936
     - -67.0, TNS -4,415
     - 28.88 (scratch: clock 8.82)
   * - cts-e6
     - as cts-e5, with the delay placed as high in the tree as it serves every leaf below
     - 446 (759 one chain a leaf)
     - 4,082
     - -66.4, TNS -3,931
     -
   * - cts-e7
     - LVT clock gates only, delay placed high
     - 454 (726)
     - 3,808
     - -62.2, TNS -3,810
     - 28.49 (scratch: clock 8.46)
   * - cts-e8
     - as cts-e7, with gates sized up at the tree stage for 60 ps of clock slew at SS (525 gates)
     - 147 (182)
     - 3,539
     - -68.4, TNS -3,944
     - 27.93 (scratch: clock 7.87, sequential 9.63, combinational 10.43); 27.73 (flow: clock 7.87, sequential 9.62, combinational 10.24)

.. list-table:: Strip
   :header-rows: 1
   :widths: 10 34 12 9 16 19

   * - run
     - tree
     - balance buffers
     - hold buffers
     - setup after hold repair (ps)
     - power outside the register files
   * - cts-s10
     - no dummy loads, chains shared by up to 8 (the first run)
     - 242 in 182 chains
     - 4,747
     - -88.7, TNS -9,167
     -
   * - cts-s4
     - no dummy loads, a chain for each early leaf
     - 1,082
     - 3,703
     - -32.9, TNS -1,362
     - 30.69 (scratch: clock 10.51, sequential 9.63, combinational 10.55)
   * - cts-s5
     - as cts-s4, with LVT clock gates and leaf buffers
     - 1,593
     - 4,589
     - -123.5, TNS -11,047
     - 30.81 (scratch: clock 10.67)
   * - cts-s6
     - as cts-s5, with dummy loads (80)
     - 1,350
     - 4,693
     - -116.7, TNS -12,349
     -
   * - cts-s7
     - as cts-s5, delay placed high
     - 761 (1,593)
     - 4,462
     - -131.6, TNS -11,450
     -
   * - cts-s8
     - LVT clock gates only, delay placed high
     - 750 (1,596)
     - 4,061
     - -54.8, TNS -1,540
     - 29.10 (scratch: clock 8.96)
   * - cts-s9
     - as cts-s8, with gates sized up at the tree stage (573 gates)
     - 217 (307)
     - 3,589
     - -61.4, TNS -2,325
     - 28.05 (scratch: clock 7.88, sequential 9.64, combinational 10.53); 27.79 (flow: clock 7.88, sequential 9.63, combinational 10.28)

What the runs showed:

* Dummy loads. On the new placement, release 1.0's script (cts-e4) added 85 dummy loads and 236
  balance buffers, and without them (cts-e3) the balance added 417. The hold repair's damage to
  setup was the same in both, about -68 ps, and its worst paths were the same: ``l1_req_ready``
  into the L1 request store, whose registers are clocked about 60 ps before the port's reference
  register. That path stands in every run of this table, with or without dummy loads, and the
  repair at global route mends it.
* Shared chains. One chain for up to 8 leaf drivers (cts-e0, cts-e1, cts-e2, cts-s10) cut the
  balance buffers but raised the hold buffers and the setup damage of the hold repair, up to
  -157.8 ps; the likely cause, not traced, is the slower edge of a chain end that drives 8 gates.
  Not kept.
* Threshold voltage of the clock. In a scratch session on cts-e3's database, making the clock
  gates and the leaf buffers LVT took the power from 29.33 to 27.61 mW, and the gates alone to
  28.20 mW with the latest register clock 2.1 ps later at TT (cts-vt; strip, gates alone on
  cts-s4: 30.69 to 29.79 mW). Built that way, LVT leaf buffers spread the leaves' arrivals
  (cts-s5: leaves up to 400.9 ps against 372.6 ps), so that the strip needed 1,593 balance buffers.
  The gates are LVT, the leaf buffers SLVT.
* Slow gates. The latest leaves of cts-s4 were ICGx2 gates with 8 registers that reached them 100 ps
  after their clock input (for example ``_113511_``, 262.6 ps at its input and 371.3 ps at its
  registers), and they set the balance target. Sizing gates at the tree stage for 60 ps of slew
  at SS (cts-e8, cts-s9) brought the latest leaf from 390.3 to 350.5 ps in the strip and cut the
  balance buffers to 147 and 217.
* ``repair_timing -recover_power 100`` on cts-s9's database resized 517 cells, raised the power
  at SS from 24.12 to 24.24 mW and the total negative slack from -1,128 to -6,307 ps. Not kept.

Release 1.1 at sign-off
-----------------------

The release build carried the clock tree of cts-e8 and cts-s9 through global route (grt-6,
grt-s4), detailed route (route-7, route-s4) and the ECO stage in three rounds (eco-14, eco-s8),
and was run through the sign-off command as signoff-11 (base, SIGNOFF PASS with the goal) and
signoff-s5 (strip, not signed off: its goal and its clock pin slew fail, signoff/pending). The sign-off command's power check, at TT on
the sign-off parasitics and the workload window, against release 1.0's clean-checkout sign-off:

.. list-table:: Power outside the register files, mW (signoff-7 and signoff-s3 against signoff-11 and signoff-s5)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - group
     - base 1.0
     - base 1.1
     - change
     - strip 1.0
     - strip 1.1
     - change
   * - clock network
     - 12.64
     - 7.92
     - -37.3%
     - 11.72
     - 8.13
     - -30.6%
   * - sequential cells
     - 12.58
     - 9.63
     - -23.5%
     - 12.60
     - 9.66
     - -23.3%
   * - combinational cells
     - 10.88
     - 10.83
     - -0.5%
     - 10.82
     - 10.98
     - +1.5%
   * - outside the register files
     - 36.11
     - 28.38
     - -21.4%
     - 35.13
     - 28.77
     - -18.1%
   * - goal
     - 
     - at most 28.9
     - 
     - 
     - at most 28.1
     - 
   * - register files (Liberty views and the specification's figures)
     - 94.64
     - 94.64
     -
     - 94.64
     - 94.64
     -

The clock tree stage's flow report read 27.73 mW (base) and 27.79 mW (strip); the three ECO
rounds, the routed wires and the sign-off extraction added 0.65 and 0.98 mW, most of it in the
clock and combinational groups (the ECO rounds' gate copies and hold buffers, and routed wire),
against 0.36 mW from release 1.0's clock tree stage to its sign-off. The strip's ECO rounds copied
151 gates (132 and 19) against the base revision's 82, which is much of its larger rise; the strip
misses its goal by 0.67 mW. The split of that rise by group and by cause was not measured.

What did not pay, beyond the runs above: ``repair_timing -recover_power`` (no saving), LVT leaf
buffers (more balance buffers than they saved), shared balance chains (more hold repair). The
combinational group hardly moved: its largest parts, the placement repair buffers of the beat-half
select and the port and hold buffers (runs/power-1.rst), were not changed in this release.

The strip's open clock slew
---------------------------

In signoff-s5, 8 registers read 73.0 ps of clock slew at TT against 60 ps, among them
``u_tracker.link[0][1360]``, behind ``_113236__copy_far1002``. The gate ``_113236_`` clocked 8
registers placed up to 60 um apart. The second ECO round read 73.8 ps at SS at them and copied
the gate, and the copy, which stands beside the gate so as not to carry its clock net out, drives
the far half over that distance. The third round changes no clock, so the miss stands. Keeping a
gate's registers together at placement, or a copy with its own short clock branch near its
registers, is the next step; neither was tried.
