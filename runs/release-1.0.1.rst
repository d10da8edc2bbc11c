Release 1.0.1: hold-safe and shift-mode views, a timed scan enable and a fixed outline
======================================================================================

Release 1.0.1 keeps the netlist, floorplan, pins and clock tree of release 1.0. It gives the SM top
an early timing model beside each late one and a model of the shift mode, times ``scan_en`` in the
shift mode and mends the hold misses that this showed, fixes each revision's outline as figures in
the flow, and adds the signed-off paths to the record. Both revisions were rebuilt from an empty
build folder by ``make -j2 signoff`` at commit 292ade9. The ECO stage's new step needed two
corrections, found in that build (below). Each time the command was stopped and run again in the
same folder at the corrected commit, which changed only the ECO stage or the sign-off
configuration, so every stage before the ECO stage stayed up to date and was not run again. The
final build is that of commit ef3a7a8.

Scan enable in the shift mode (scan-en-1, scan-en-s1)
-----------------------------------------------------

Release 1.0 held ``scan_en`` at 1 by case analysis in the shift mode and at 0 in the functional
mode, so its tree to the 16,570 scan flops and 1,401 clock gates was checked for slew but never
timed. ``scan_en`` falls after the last shift edge and must reach every ``SE`` pin before the
capture edge, then rise again after it. ``constraints/gcu_shift.sdc`` now gives it an input delay of
0 to 2 ns from the mean clock arrival, the scan ports' budget. ``signoff run --only timing`` with
that file on the release 1.0 databases (eco-8 and eco-s3) found hold misses in the shift mode at
every corner, and nothing else::

   scan-en-1 (base)
   fail hold/shift/SS: -0.041541 ns (at least 0), scan_en to u_cmd.queue_write_data[89]$_DFF_P_/SE; 11 of 53504 endpoints miss, by 0.4285 ns in all
   fail hold/shift/TT: -0.031496 ns (at least 0), scan_en to u_cmd.queue_write_data[89]$_DFF_P_/SE; 12 of 53504 endpoints miss, by 0.3163 ns in all
   fail hold/shift/FF: -0.02404 ns (at least 0), scan_en to u_cmd.queue_write_data[89]$_DFF_P_/SE; 11 of 53504 endpoints miss, by 0.2354 ns in all
   scan-en-s1 (strip)
   fail hold/shift/SS: -0.016325 ns (at least 0), scan_en to u_barrier.count[0][11]$_SDFFCE_PN0P_/SE; 21 of 53506 endpoints miss, by 0.1508 ns in all
   fail hold/shift/FF: -0.017742 ns (at least 0), scan_en to u_barrier.count[0][11]$_SDFFCE_PN0P_/SE; 27 of 53506 endpoints miss, by 0.24 ns in all

In the base revision the misses are the command queue's write registers beside the ``scan_en`` pin
on the north edge. The port buffer ``input5212`` drives their ``SE`` pins directly, so ``scan_en``
arrives 42 ps after the reference register's clock, while their own clock comes 67 ps later than
that register's, behind three balance buffers::

   0.2484 v input external delay
   0.2495 v scan_en (in)
   0.2829 v input5212/Y (BUFx8_ASAP7_75t_L)
   0.2900 v u_cmd.queue_write_data[89]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   0.3150 ^ u_cmd.queue_write_data[89]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0415   slack (VIOLATED)

The flow keeps the ``scan_en`` tree out of the 1 ns repair by a false path, and its ECO stage keeps
the tree's nets untouched during the repair, so no stage had seen these paths. The ECO stage now
times ``scan_en`` for hold as the shift mode does, after the repair. On each leaf net of the tree
where an enable's hold slack at SS or FF is below 10 ps, the enables below 25 ps get one delay cell
in front of them, at their centre: an ``HB4xp67`` when the worst of them needs more than 20 ps,
otherwise an ``HB1xp67``. The step repeats until no enable is below the margin, six passes at most.

The first version of the step moved only the enables below the margin. Taking loads off a leaf net
speeds up those that stay on it, so on the release 1.0 routed databases it needed five passes and
11 cells in the base revision, and in the strip it still left 7 enables below the margin after
six passes and 24 cells. It also named each cell and its new net alike (``-buffer_name`` and
``-net_name`` both ``scan_enable_hold``), and where the counters met, an instance and a net had one
name. In the rebuild's first attempt that happened on 14 nets of the strip, whose extracted SPEF
then named two objects ``scan_enable_hold10347`` and could not be read back without losses::

   [WARNING STA-1652] .../strip/eco.spef line 2822250, pin scan_enable_hold10347:43 not found.

That attempt (eco-9, eco-s4) was stopped after the ECO stage, before any sign-off. With the
enables within 25 ps moved along, and cells and nets named ``scan_enable_delay`` and
``scan_enable_delayed``, the step settled in four passes with 8 cells in the base revision and three
passes with 8 cells in the strip on the same databases, leaving every enable at 11 ps of hold slack
or more.

The second attempt (eco-10, eco-s5, commit d6953a5) reached sign-off. The base revision's first
run of the command failed crossings in the shift mode, where ``scan_en`` is no longer held, so the
checker searched the capture path from ``rst_n`` to the synchronizer's first stage. The reset's
``[[crossing]]`` entry now lists both modes (commit 4fca932), and the command was stopped and run
again. That run, signoff-8, passed slack in both modes at every corner, the shift mode's hold
included, and crossings, but failed electrical on the delay cells, since an ``xp67`` cell cannot
drive a group of enables::

   fail slew/func/SS: 23 pins over; worst u_barrier.remaining[3][11]$_DFFE_PP_/SE 0.4932 ns (at most 0.32), ...
   fail capacitance/shift/SS: 1 pins over; worst scan_enable_delay10645/Y 27.12 fF (at most 23.04)

The run was stopped there. Each group of enables now gets a ``BUFx4f`` at its centre, in groups of
at most 24 pins within 30 um as the split scan enable leaves are, and the delay cell goes in front
of that buffer, where it drives one load (commit ef3a7a8). On the release 1.0 routed databases the
step then placed 8 delay cells in the base revision and 13 in the strip, left every enable at 10.5
ps of hold slack or more, and put no net over a limit in that session, where the new nets have no
wires yet.

Repeatability of the databases
------------------------------

Two builds of release 1.0 from one commit at 8 threads gave byte-identical final netlists and DEF,
but the strip's databases differed from global route on, and the base revision's ``grt.odb`` too.
Every stage log is the same once times and memory figures are removed, the stage stamps agree, no
path, time or host name is stored in a database, and a DEF written from each stage's database is
the same. What differs is OpenROAD's pin-access data inside the ``.odb``:

- At global route, ``pin_access`` runs, and the repair and detailed placement inside
  ``global_route -start_incremental`` then update it for the cells they resize or move. The
  pattern number of 14 such instances and the order of their masters' pattern lists, and the
  number of duplicate entries in the access points' lists of pins, came out differently. Four
  reruns of ``flow/grt.tcl`` from one ``cts.odb`` at 2 threads differed from each other in the
  same way, also with address randomization off, so the order follows thread timing.
- ``detailed_route`` computes pin access again, which makes the patterns and preferred access
  points equal, but it leaves in the database any pattern list numbered above its own count. In the
  strip one such list of ``AND3x1_ASAP7_75t_SL`` holds 7 access points in one build and 3 in the
  other, and it is carried to the final database. No instance uses it.

This is a property of the tool at a fixed thread count, not of the flow, and nothing that the
design hands off reads it: placement, wires, guides, nets and the netlist are equal, extraction,
timing, the abstract and the GDS do not read access points, and the GDS is streamed from the DEF.
It is contained by comparing DEF and netlists instead of databases (``scripts/def_compare.py``
below), and SPEF and GDS without their date records.

Fixed outline
-------------

Release 1.0 sized each outline in its floorplan from the synthesized cell area. To find the tap
cells' share of the core, the stage inserted and removed them on one trial outline in the base
revision and on two in the strip before the final one. ``flow/floorplan.tcl`` now takes each
revision's core (143.964 and 130.518 by 215.730 um, with 1.080 um of margin) as fixed figures, and
the plan keeps their derivation. Both floorplans of the rebuild have the dies of release 1.0 and
every pin, macro, row, tap cell and supply shape in the same place.

They are not byte for byte the old ones, because the tapcell command numbers the cells it inserts
across a session. Without the trial insertions the 6,032 tap and end cells of the base revision are
named ``PHY_EDGE_ROW_0_Left_305`` and so on instead of ``PHY_EDGE_ROW_0_Left_996``, the rows are
written in another order, and the objects are created in another order. ``scripts/def_compare.py``
compares two DEF files with each tap and end cell named by its place and with rows, components and
the supply nets' pins sorted. It refused a placed DEF in which one cell had moved by one site::

   line 8322:
     - _064426_ INVx1_ASAP7_75t_L + PLACED ( 2646 122850 ) S ;
     - _064426_ INVx1_ASAP7_75t_L + PLACED ( 2700 122850 ) S ;
   FAIL def_compare: 1 of 473996 lines differ

Against the release 1.0 build, with DEF written from each stage's database:

.. list-table:: The rebuild against release 1.0 before the ECO stage
   :header-rows: 1
   :widths: 20 40 40

   * - stage
     - base (place-8 to route-6 against place-7 to route-5)
     - strip (place-s3 to route-s3 against place-s2 to route-s2)
   * - floorplan
     - equal
     - equal
   * - placement
     - equal, and the netlist equal apart from the tap cells' names
     - every cell in the same place and every net with the same pins, but the pins of 37 scan
       enable nets that the placement repair built are listed in another order
   * - clock tree
     - equal
     - as after placement, every cell in the same place and every net with the same pins, 37
       nets' pins in another order, and the same figures in the log
   * - global route
     - equal, the same log
     - 1,327 of 77,735 cells placed or sized otherwise, 36 nets more (73,496) and 1,561 nets
       with other pins after the repair, which ends at setup +15.2 ps and hold +7.9 ps against
       +15.6 and +1.3 ps
   * - detailed route
     - 802,885 vias against 803,003
     -

The detailed router and, in the strip, the repair and the legalizer visit objects in the order in
which they were created, and that order follows the history of the floorplan session. The
databases therefore part from those of release 1.0 at the detailed route in the base revision and
at the clock tree in the strip, and each final database is a new implementation of the same
netlist, floorplan and pins, signed off on its own below. The final netlists and DEF could not be
shown equal to release 1.0's, also apart from the ECO's delay cells.

Rebuild, ECO and sign-off (eco-11, eco-s6, signoff-9, signoff-s4)
-----------------------------------------------------------------

The final ECO stage ran both rounds on route-6 and route-s3. Its scan enable step placed 6 delay
cells in the base revision's first round and 2 in its second, and 14 and 2 in the strip's, each
behind a ``BUFx4f`` for its enables. Each round's detailed route stopped at DRT-1231 on a scan
enable or scan input pin that the repair had not touched, as in release 1.0, and the next session
routed the pin's net again and completed::

   [INFO FLW-0043] after the ECO round (eco): setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 2.5 ps, TNS 0.0 ps, SLVT 2.6%
   [INFO FLW-0043] after the ECO round (eco): setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps, SLVT 2.8%

``make -j2 signoff`` then passed for both revisions, with every own check and the pin comparison,
and ``--release`` passed on the same build::

   SIGNOFF PASS gcu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gcu-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS pins: 0 differences between base/final.odb and strip/final.odb, table in .../build/checks/pin_compare_final.txt
   SIGNOFF PASS gcu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release figures, sign-off parasitics (1.0: signoff-7 and signoff-s3)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.0
     - base 1.0.1
     - strip 1.0
     - strip 1.0.1
   * - setup WNS at SS, TT, FF (ps)
     - +10.7, +121.0, +162.1
     - +11.6, +120.6, +161.8
     - +15.3, +155.7, +209.7
     - +10.3, +129.0, +185.2
   * - hold WNS at SS, TT, FF, both modes (ps)
     - +16.3, +11.6, +2.9
     - +16.0, +11.5, +2.5
     - +11.2, +11.7, +5.0
     - +10.6, +11.7, +5.5
   * - closest ``scan_en`` hold in the shift mode at FF (ps)
     - -24.0 (scan-en-1)
     - +9.3
     - -17.7 (scan-en-s1)
     - +13.9
   * - insertion at SS, TT, FF (ps)
     - 320.8, 256.7, 223.1
     - 320.8, 256.7, 223.1
     - 288.5, 232.9, 207.2
     - 294.0, 234.0, 209.1
   * - skew at SS, TT, FF (ps)
     - 77.3, 65.9, 59.4
     - 77.2, 65.9, 59.4
     - 52.5, 46.5, 46.2
     - 55.4, 41.7, 42.9
   * - worst clock pin slew at TT (ps)
     - 57.9
     - 58.1
     - 59.9
     - 59.7
   * - static IR drop
     - 1.25%
     - 1.25% (8.7 mV)
     - 1.48%
     - 1.48% (10.3 mV)
   * - power on the workload (mW)
     - 130.75
     - 130.75
     - 129.77
     - 129.79
   * - utilization of the final database
     - 49.25%
     - 49.25%
     - 54.01%
     - 54.04%
   * - logic cells after routing, SLVT share
     - 72,895, 2.57%
     - 72,904, 2.58%
     - 72,018, 2.77%
     - 72,104, 2.75%

The scan flush (32 chains, 16,570 flops), the reset check and the utilization and SLVT checks
passed for both revisions.

Timing models (signoff-9, signoff-s4)
-------------------------------------

``make views`` and ``make liberty-check-all`` ran on eco-11 and eco-s6 with their sign-off
parasitics. Every model of both modes at every corner is within 0.5 ps of the flat timing, late and
early, and ``make liberty-check-bad`` refused its three altered arcs, and no other, on both::

   PASS liberty shift FF: 232 of 232 arcs within 2.0 ps of the flat timing without derates, largest difference 0.5 ps late (l1_rsp_ready late rise) and -0.5 ps early (l1_rsp_ready early rise)
   FAIL liberty func SS: bar_ready hold rise: slack -134.6 ps with the model, -109.6 ps flat
   FAIL liberty func SS: cmd_valid setup rise: slack 1044.4 ps with the model, 1069.4 ps flat
   FAIL liberty func SS: cmd_credit early rise: slack 410.5 ps with the model, 385.8 ps flat
   the Liberty check refused the moved arcs

The first line is the base revision's, the failing case the strip's. The full tables are in
doc/integration.rst. The early models move the clock-to-output tables 16.6 to 34.9 ps earlier at
SS in the base revision and 16.0 to 35.8 ps in the strip.

Signed-off paths
----------------

The excerpts below are cut from the sign-off's own reports, with the clock network between the
clock pin and the last stage before each register left out and long data paths shortened to their
first and last four stages. Times are in ps. Port delays count from the clock arrival at the
reference register that the constraints name, whose clock pin is the last line of the launch clock
for a path from an input.

Base revision (signoff-9)
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup path of the functional mode at SS (signoff-9 ``timing/func/SS/setup.rpt``), in ps::

   Startpoint: u_coalescer.head_word[78]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _114699__copy1 (rising clock gating-check end-point clocked by clk)
        0.0      0.0   clock clk (rise edge)
       24.2     24.2   ^ clk (in)
                       ...
       35.8    283.6   ^ _114771__copy8/GCLK (ICGx4_ASAP7_75t_SL)
        5.0    288.5   ^ u_coalescer.head_word[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      131.7    420.3   ^ u_coalescer.head_word[78]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       69.2    489.5   ^ place3939/Y (BUFx2_ASAP7_75t_L)
       38.1    527.5   v _075808_/Y (XOR2x2_ASAP7_75t_L)
       45.9    573.4   v _075813_/Y (OR4x1_ASAP7_75t_L)
                       ... 8 stages
       35.3    902.1   v _101389_/Y (AND2x2_ASAP7_75t_L)
       27.6    929.7   v _101493_/Y (AND3x1_ASAP7_75t_L)
       47.4    977.1   ^ _101494_/Y (AOI21x1_ASAP7_75t_L)
       93.1   1070.2   v _101495_/Y (INVx1_ASAP7_75t_SL)
       50.0   1120.3   v _114699__copy1/ENA (ICGx2_ASAP7_75t_SL)
              1120.3   data arrival time
     1000.0   1000.0   clock clk (rise edge)
       20.9   1020.9   ^ clk (in)
                       ...
       41.0   1217.1   ^ clkbuf_leaf_123_clknet_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
        2.3   1219.4   ^ _114699__copy1/CLK (ICGx2_ASAP7_75t_SL)
      -30.0   1189.4   clock uncertainty
       13.4   1202.9   clock reconvergence pessimism
      -71.0   1131.9   library setup time
              1131.9   data required time
             -1120.3   data arrival time
                11.6   slack (MET)

The coalescer's compare of an incoming line address against the window ends in the enable of a
clock gate. The gate sits two levels above the registers, so its clock arrives 69 ps before the
launching register's, and its setup time of 71 ps at SS is larger than a flop's.

Worst hold path of the functional mode at FF (signoff-9 ``timing/func/FF/hold.rpt``), in ps::

   Startpoint: u_tracker.link[1][188]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tracker.link[1][431]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       13.1     13.1   ^ clk (in)
                       ...
       21.4    166.0   ^ _114603_/GCLK (ICGx3_ASAP7_75t_SL)
        4.4    170.4   ^ u_tracker.link[1][188]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       37.0    207.4   v u_tracker.link[1][188]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.9    208.3   v u_tracker.link[1][431]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
               208.3   data arrival time
        0.0      0.0   clock clk (rise edge)
       15.1     15.1   ^ clk (in)
                       ...
       41.5    210.7   ^ _114550_/GCLK (ICGx2_ASAP7_75t_SL)
        5.2    215.9   ^ u_tracker.link[1][431]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        8.0    223.9   clock uncertainty
      -24.6    199.3   clock reconvergence pessimism
        6.5    205.8   library hold time
               205.8   data required time
              -208.3   data arrival time
                 2.5   slack (MET)

A scan link of the tracker's link table, from ``QN`` straight to the next flop's ``SI``. The
two flops hang on different clock gates, and the capture clock arrives 45 ps after the launch
clock. Hold repair stops at its 5 ps target on the flow's parasitics, so the link ends at +2.5 ps.

Worst setup path of the shift mode at SS (signoff-9 ``timing/shift/SS/setup.rpt``), in ps::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_return.permute_data[192]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       24.2     24.2   ^ clk (in)
                       ...
       27.7    291.2   ^ clkbuf_leaf_46_clknet_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
        2.2    293.4   ^ u_return.finish[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     2000.0   2293.4   v input external delay
        1.6   2295.0   v scan_en (in)
       34.6   2329.6   v input5212/Y (BUFx8_ASAP7_75t_L)
       35.1   2364.7   v wire6485/Y (BUFx24_ASAP7_75t_L)
       37.1   2401.9   v wire6484/Y (BUFx24_ASAP7_75t_L)
      102.9   2504.8   v load_slew6470/Y (BUFx24_ASAP7_75t_L)
                       ... 21 stages
       93.9   4271.4   v wire6359/Y (BUFx24_ASAP7_75t_L)
      127.0   4398.4   v wire6358/Y (BUFx24_ASAP7_75t_L)
       85.4   4483.8   v wire6355/Y (BUFx24_ASAP7_75t_L)
      120.3   4604.1   v load_slew6354/Y (BUFx24_ASAP7_75t_L)
       49.3   4653.4   v u_return.permute_data[192]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
              4653.4   data arrival time
    10000.0  10000.0   clock clk (rise edge)
       20.9  10020.9   ^ clk (in)
                       ...
       29.0  10233.6   ^ u_return.u_gate_permute.u_cell_copy3/GCLK (ICGx2_ASAP7_75t_SL)
        0.3  10233.9   ^ u_return.permute_data[192]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -30.0  10203.9   clock uncertainty
        0.0  10203.9   clock reconvergence pessimism
      -66.9  10137.0   library setup time
             10137.0   data required time
             -4653.4   data arrival time
              5483.6   slack (MET)

``scan_en`` crosses the block from its north pin to the return path's registers in the south-west
through 29 buffers of the enable tree, 2.36 ns at SS, well inside the 10 ns shift period.

Worst hold path of the shift mode at FF (signoff-9 ``timing/shift/FF/hold.rpt``), in ps::

   Startpoint: u_tracker.link[1][188]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tracker.link[1][431]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       13.1     13.1   ^ clk (in)
                       ...
       21.4    166.0   ^ _114603_/GCLK (ICGx3_ASAP7_75t_SL)
        4.4    170.4   ^ u_tracker.link[1][188]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       37.0    207.4   v u_tracker.link[1][188]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.9    208.3   v u_tracker.link[1][431]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
               208.3   data arrival time
        0.0      0.0   clock clk (rise edge)
       15.1     15.1   ^ clk (in)
                       ...
       41.5    210.7   ^ _114550_/GCLK (ICGx2_ASAP7_75t_SL)
        5.2    215.9   ^ u_tracker.link[1][431]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        8.0    223.9   clock uncertainty
      -24.6    199.3   clock reconvergence pessimism
        6.5    205.8   library hold time
               205.8   data required time
              -208.3   data arrival time
                 2.5   slack (MET)

The same scan link as in the functional mode sets hold in the shift mode, since both modes time
one clock tree. The closest ``scan_en`` hold check is +9.3 ps, at ``u_barrier.remaining[0][9]``.

.. list-table:: Ten worst setup endpoints of the functional mode at SS (signoff-9)
   :header-rows: 1
   :widths: 10 20 35 35

   * - slack (ps)
     - class
     - endpoint
     - startpoint
   * - 11.6
     - internal register or clock gate
     - ``_114699__copy1/ENA``
     - ``u_coalescer.head_word[78]$_DFFE_PP_/QN``
   * - 12.5
     - internal register or clock gate
     - ``_114699_/ENA``
     - ``u_coalescer.head_word[78]$_DFFE_PP_/QN``
   * - 13.5
     - port input
     - ``u_smem_wr.u_gate_output.u_cell_copy22/ENA``
     - ``smem_wr_ready``
   * - 18.4
     - internal register or clock gate
     - ``_114669_/ENA``
     - ``u_coalescer.head_word[78]$_DFFE_PP_/QN``
   * - 19.3
     - port input
     - ``u_index_fetch.space[5]$_SDFF_PP0_/D``
     - ``smem_rd_req_ready``
   * - 19.7
     - internal register or clock gate
     - ``_114699__copy2/ENA``
     - ``u_coalescer.head_word[105]$_DFFE_PP_/QN``
   * - 20.9
     - internal register or clock gate
     - ``_114699__copy3/ENA``
     - ``u_coalescer.head_word[105]$_DFFE_PP_/QN``
   * - 20.9
     - port input
     - ``u_smem_wr.u_gate_output.u_cell_copy5/ENA``
     - ``smem_wr_ready``
   * - 22.5
     - port input
     - ``u_smem_wr.u_gate_output.u_cell_copy27/ENA``
     - ``smem_wr_ready``
   * - 23.1
     - internal register or clock gate
     - ``u_tracker.free[123]$_SDFF_PP1_/D``
     - ``u_tracker.group_free[15]$_DFF_P_/QN``

Of the ten, four start at a port input (``smem_wr_ready`` into the write gate's enables and
``smem_rd_req_ready``) and six are internal, five of them clock-gate enables behind the
coalescer's compare. None ends at a port output, and none touches a register file.

Strip revision (signoff-s4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup path of the functional mode at SS (signoff-s4 ``timing/func/SS/setup.rpt``), in ps::

   Startpoint: u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_index_fetch.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       25.2     25.2   ^ clk (in)
                       ...
       19.8    294.8   ^ clkbuf_split_34/Y (BUFx16f_ASAP7_75t_SL)
        2.1    296.8   ^ u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      120.7    417.6   ^ u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       89.5    507.1   ^ place4506/Y (BUFx5_ASAP7_75t_L)
      116.6    623.6   ^ place4505/Y (BUFx3_ASAP7_75t_SL)
       89.6    713.3   ^ place4504/Y (BUFx6f_ASAP7_75t_L)
                       ... 3 stages
       40.5    927.2   v _090320_/Y (OR3x1_ASAP7_75t_L)
       89.5   1016.6   v hold8114/Y (HB4xp67_ASAP7_75t_L)
       33.1   1049.7   v _090321_/Y (OA21x2_ASAP7_75t_L)
      129.4   1179.1   v hold8115/Y (HB4xp67_ASAP7_75t_L)
        2.9   1182.0   v u_index_fetch.u_ram.u_macro/wdata_in[27] (fakeregfile_64x64)
              1182.0   data arrival time
     1000.0   1000.0   clock clk (rise edge)
       21.8   1021.8   ^ clk (in)
                       ...
       29.6   1254.4   ^ clkbuf_regfile_3/Y (BUFx16f_ASAP7_75t_SL)
        4.2   1258.6   ^ u_index_fetch.u_ram.u_macro/wclk (fakeregfile_64x64)
      -30.0   1228.6   clock uncertainty
       13.7   1242.3   clock reconvergence pessimism
      -50.0   1192.3   library setup time
              1192.3   data required time
             -1182.0   data arrival time
                10.3   slack (MET)

The index fetcher's drain pointer selects the response word written into the index buffer. The
path carries two ``HB4xp67`` cells of the hold repair, 219 ps, because the register file asks for
50 ps of hold at every input, and the register file's setup time is 50 ps as well.

Worst hold path of the functional mode at FF (signoff-s4 ``timing/func/FF/hold.rpt``), in ps::

   Startpoint: u_return.permute_data[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stage_buf.lane_macro[0].u_lane.u_macro
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       14.7     14.7   ^ clk (in)
                       ...
       19.9    168.3   ^ u_return.u_gate_permute.u_cell_copy11/GCLK (ICGx3_ASAP7_75t_SL)
        1.2    169.5   ^ u_return.permute_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       34.7    204.2   ^ u_return.permute_data[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       14.6    218.8   ^ _071220_/Y (OR2x2_ASAP7_75t_L)
       13.2    232.0   ^ _072378_/Y (OA21x2_ASAP7_75t_L)
        4.1    236.1   v _073547_/Y (NAND2x1_ASAP7_75t_L)
       17.2    253.3   v _073548_/Y (OA21x2_ASAP7_75t_L)
        1.5    254.8   v u_stage_buf.lane_macro[0].u_lane.u_macro/wdata_in[7] (fakeregfile_128x64)
               254.8   data arrival time
        0.0      0.0   clock clk (rise edge)
       16.9     16.9   ^ clk (in)
                       ...
       18.4    203.7   ^ clkbuf_regfile_4/Y (BUFx16f_ASAP7_75t_SL)
        5.0    208.8   ^ u_stage_buf.lane_macro[0].u_lane.u_macro/wclk (fakeregfile_128x64)
        8.0    216.8   clock uncertainty
      -17.5    199.3   clock reconvergence pessimism
       50.0    249.3   library hold time
               249.3   data required time
              -254.8   data arrival time
                 5.5   slack (MET)

The return path's permute register feeds the write data of staging lane 0 through four gates.
The register file asks for 50 ps of hold against its own leaf buffer, whose clock arrives 39 ps
after the launching register's, and the hold repair left the path at +5.5 ps.

Worst setup path of the shift mode at SS (signoff-s4 ``timing/shift/SS/setup.rpt``), in ps::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_return.permute_data[90]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       25.2     25.2   ^ clk (in)
                       ...
       49.0    288.4   ^ _114445_/GCLK (ICGx2_ASAP7_75t_SL)
        0.5    288.8   ^ u_tracker.link[0][1421]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2000.0   2288.8   v input external delay
        1.6   2290.4   v scan_en (in)
       38.3   2328.7   v input5183/Y (BUFx8_ASAP7_75t_L)
       38.0   2366.8   v load_slew6470/Y (BUFx24_ASAP7_75t_L)
       52.8   2419.6   v load_slew6442/Y (BUFx24_ASAP7_75t_L)
       95.6   2515.2   v load_slew6441/Y (BUFx24_ASAP7_75t_L)
                       ... 18 stages
      104.8   4196.5   v load_slew6292/Y (BUFx24_ASAP7_75t_L)
       90.6   4287.1   v wire6290/Y (BUFx24_ASAP7_75t_L)
       78.6   4365.7   v load_slew6289/Y (BUFx24_ASAP7_75t_L)
       55.2   4421.0   v load_slew6288/Y (BUFx24_ASAP7_75t_L)
       26.0   4447.0   v u_return.permute_data[90]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
              4447.0   data arrival time
    10000.0  10000.0   clock clk (rise edge)
       21.8  10021.8   ^ clk (in)
                       ...
       36.3  10239.9   ^ u_return.u_gate_permute.u_cell_copy1/GCLK (ICGx3_ASAP7_75t_SL)
        0.4  10240.3   ^ u_return.permute_data[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -30.0  10210.3   clock uncertainty
        0.0  10210.3   clock reconvergence pessimism
      -56.7  10153.6   library setup time
             10153.6   data required time
             -4447.0   data arrival time
              5706.6   slack (MET)

As in the base revision, ``scan_en`` crosses the block from its north pin to the return path's
registers through the enable tree, 2.16 ns at SS, well inside the 10 ns shift period.

Worst hold path of the shift mode at FF (signoff-s4 ``timing/shift/FF/hold.rpt``), in ps::

   Startpoint: u_return.permute_data[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stage_buf.lane_macro[0].u_lane.u_macro
             (rising edge-triggered flip-flop clocked by clk)
        0.0      0.0   clock clk (rise edge)
       14.7     14.7   ^ clk (in)
                       ...
       19.9    168.3   ^ u_return.u_gate_permute.u_cell_copy11/GCLK (ICGx3_ASAP7_75t_SL)
        1.2    169.5   ^ u_return.permute_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       34.7    204.2   ^ u_return.permute_data[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       14.6    218.8   ^ _071220_/Y (OR2x2_ASAP7_75t_L)
       13.2    232.0   ^ _072378_/Y (OA21x2_ASAP7_75t_L)
        4.1    236.1   v _073547_/Y (NAND2x1_ASAP7_75t_L)
       17.2    253.3   v _073548_/Y (OA21x2_ASAP7_75t_L)
        1.5    254.8   v u_stage_buf.lane_macro[0].u_lane.u_macro/wdata_in[7] (fakeregfile_128x64)
               254.8   data arrival time
        0.0      0.0   clock clk (rise edge)
       16.9     16.9   ^ clk (in)
                       ...
       18.4    203.7   ^ clkbuf_regfile_4/Y (BUFx16f_ASAP7_75t_SL)
        5.0    208.8   ^ u_stage_buf.lane_macro[0].u_lane.u_macro/wclk (fakeregfile_128x64)
        8.0    216.8   clock uncertainty
      -17.5    199.3   clock reconvergence pessimism
       50.0    249.3   library hold time
               249.3   data required time
              -254.8   data arrival time
                 5.5   slack (MET)

The same register-file input as in the functional mode sets hold in the shift mode. The closest
``scan_en`` hold check is +13.9 ps, at ``u_barrier.remaining[3][6]``.

.. list-table:: Ten worst setup endpoints of the functional mode at SS (signoff-s4)
   :header-rows: 1
   :widths: 10 20 35 35

   * - slack (ps)
     - class
     - endpoint
     - startpoint
   * - 10.3
     - register file
     - ``u_index_fetch.u_ram.u_macro/wdata_in[27]``
     - ``u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_/QN``
   * - 14.0
     - internal register or clock gate
     - ``u_return.walk_current[6]$_DFF_P_/D``
     - ``u_return.walking$_SDFF_PP0_/QN``
   * - 21.6
     - register file
     - ``u_index_fetch.u_ram.u_macro/wdata_in[34]``
     - ``u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_/QN``
   * - 22.0
     - port input
     - ``u_l1_req.line_store[1][15]$_DFFE_PP_/D``
     - ``l1_req_ready``
   * - 22.2
     - internal register or clock gate
     - ``u_return.walk_current[4]$_DFF_P_/D``
     - ``u_return.walking$_SDFF_PP0_/QN``
   * - 22.9
     - port input
     - ``u_l1_req.line_store[1][4]$_DFFE_PP_/D``
     - ``l1_req_ready``
   * - 23.2
     - register file
     - ``u_index_fetch.u_ram.u_macro/wdata_in[33]``
     - ``u_index_fetch.drain_pointer[1]$_SDFFE_PP0P_/QN``
   * - 23.2
     - port input
     - ``u_l1_req.line_store[1][37]$_DFFE_PP_/D``
     - ``l1_req_ready``
   * - 23.6
     - port input
     - ``u_l1_req.line_store[1][16]$_DFFE_PP_/D``
     - ``l1_req_ready``
   * - 24.8
     - port input
     - ``u_coalescer.request_credits[2]$_SDFF_PP1_/D``
     - ``l1_req_ready``

Of the ten, five start at a port input, three end at a register file's write data and two are
internal. None ends at a port output. The register files' paths rest on their typical-only views
and are estimates.
