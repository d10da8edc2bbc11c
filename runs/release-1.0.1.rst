Release 1.0.1: hold-safe and shift-mode views, a timed scan enable and a fixed outline
=====================================================================================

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
