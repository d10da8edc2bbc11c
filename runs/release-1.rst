Release 1.0: both revisions from an empty build
===============================================

The release runs built both revisions from an empty ``build/`` at commit b46e36f, whose flow,
constraints and netlist the release commit keeps unchanged. Synthesis ran once, and the two
revisions then ran side by side at the flow's 8 threads each (``make gds VARIANT=base`` and
``VARIANT=strip``). ``make signoff VARIANT=V`` then ran the command with ``--record`` on each final
database, the project's own checks and, for the strip, the pin comparison, and ``--release`` ran
in a command of its own, since the command takes the two options only in separate runs. The first
attempt stopped after placement, because the new machine lacked ``xvfb`` for the placement picture.
Once it was installed, the picture was drawn and the placement kept, since its database did not
depend on the picture, and the build went on from the clock tree.

Each stage gave the same figures as the runs of the same scripts before it (place-6, cts-11,
grt-3, route-4 for the base revision; cts-s1, grt-s1, route-s1 for the strip), since the thread
count is fixed.

.. list-table:: Stage figures at SS, as the flow reads them
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - base
     - strip
   * - placement (place-7, place-s2), setup WNS on an ideal clock
     - +5.6 ps
     - +4.7 ps
   * - clock tree (cts-12, cts-s2), hold endpoints by class
     - 259 scan links, 735 port inputs, 396 register-file inputs, 41 functional
     - 289, 734, 367, 18
   * - hold buffers of the clock tree stage
     - 3,257
     - 2,950
   * - global route (grt-4, grt-s2), after repair
     - setup +12.9 ps, hold +4.9 ps, no overflow
     - setup +15.6 ps, hold +1.3 ps, no overflow
   * - detailed route (route-5, route-s2)
     - 0 violations, 558,174 um, 26 min
     - 0 violations, 578,202 um, 26 min
   * - routed, on the stage's own extraction
     - setup +5.1 ps, hold -23.6 ps
     - setup -4.8 ps, hold +4.6 ps

ECO stage (eco-8, eco-s2)
-------------------------

The stage repairs in two rounds on the routed database. Each round reads its input on its own
OpenRCX extraction, sizes clock gates a step at a time, splits slow scan enable leaves, repairs
setup and hold, and routes again only the nets it changed, the clock trunk among them.

.. list-table:: The ECO rounds
   :header-rows: 1
   :widths: 34 33 33

   * - round
     - base (route-5)
     - strip (route-s2)
   * - first: clock gates upsized, held back by the skew
     - 435, 12 held
     - 537, none held
   * - first: scan enable leaves split, buffers
     - 4, 16
     - 7, 39
   * - first: hold buffers, nets routed again
     - 20, 1,300
     - 4, 1,231
   * - first: route sessions (stops at DRT-1231)
     - 3 (2)
     - 2 (1)
   * - after the first round, setup and hold WNS
     - +11.5 ps, -2.8 ps at FF
     - +12.9 ps, +1.3 ps
   * - second: clock gates, leaves, hold buffers, nets
     - 18, 2, 6, 86
     - 22, 0, 6, 84
   * - after the second round, setup and hold WNS
     - +11.6 ps, +2.9 ps at FF
     - +13.2 ps, +3.5 ps

The skew guard of the gate sizing held 12 gates of the base revision at their size::

   [INFO FLW-0078] latest register clock 345.9 ps at SS, so no gated register before 267.9 ps
   [INFO FLW-0077] 12 clock gates held back from a larger size by the skew
   [INFO FLW-0096] 435 clock gates upsized for the slew at their registers

Each stop at DRT-1231 fell on the scan enable pin of a flop that the repair had not touched, as in
eco-5 (u_tracker.free[4] and u_tracker.link[1][1949] in the base revision, u_tracker.link[0][88] in
the strip), and the next session routed the pin's net again and completed.

Sign-off
--------

signoff-6 signed off the base revision's final database, and the strip's first sign-off
(signoff-s1) failed on one clock pin::

   SIGNOFF PASS gcu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       8 of 10 items passed, 1051 s
           fail slew/func/TT: 60.064 ps (at most 60), u_stage_buf.even_entry[5][6]$_DFFE_PP_/CLK; 1 of 16570 pins over

The register is clocked by ``_114147__copy1``, already an ``ICGx5``, whose 13 registers spread over
25 by 33 um, with the failing one in the far corner from the gate. The gate sizing could go no
further, and at SS the pin read 73.7 ps, the same on the stage's own extraction as on sign-off's.
Over the whole strip the clock pins read 1.23 times as slow at SS as at TT. The ECO stage now copies
a gate that is at the strongest size and whose worst register reads over 71 ps at SS (58 ps at TT),
and moves the half of its registers farther from it to the copy, at their centre, unless its
earliest register lies within 10 ps of the skew floor (commit e06bd65). In the strip that is this
gate alone::

   [INFO FLW-0076] clock gate _114147__copy1: 74.4 ps at SS, 6 of its 13 registers moved to a copy
   [INFO FLW-0074] 1 clock gates copied for the slew at their registers

The strongest gate of the base revision reads 70.0 ps at SS, so the step copies nothing there. A
run of the base revision's stage with the step as first written reported ``FLW-0074`` with 0 gates
in both rounds. That version differed from e06bd65 only in how a copy's centre is found,
which it never reached, and its final netlist and DEF came out byte for byte those of eco-8. The
stage's record was therefore set to the scripts of e06bd65 without a third run, and the release
keeps eco-8 and signoff-6. eco-s3 is the strip's stage with the step, and signoff-s2 its sign-off.

eco-s3 ran both rounds on route-s2. The first round upsized 537 gates, copied the one gate, split
7 scan enable leaves (39 buffers), added 7 hold buffers and routed 1,238 nets again. Its route
stopped twice at DRT-1231, once on the scan enable pin of ``u_tracker.link[0][88]`` as before, and
once on the D pin of ``u_stage_buf.odd_entry[60][18]``, a flop next to the copy, and the third
session completed. The second round upsized 21 gates, copied none, added 4 hold buffers and routed
79 nets again::

   [INFO FLW-0043] after the ECO round (eco_1): setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps, SLVT 2.8%
   [INFO FLW-0043] after the ECO round (eco): setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps, SLVT 2.8%

signoff-s2 passed, with every own check and the pin comparison::

   SIGNOFF PASS gcu-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS pins: 0 differences between base/final.odb and strip/final.odb, table in build/checks/pin_compare_final.txt

Both revisions then passed ``signoff run signoff/gcu.toml -D variant=V --release``, which compares
the figures with runs/signoff.csv, as recorded by signoff-6 and signoff-s2::

   SIGNOFF PASS gcu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu-strip: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release figures, sign-off parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (signoff-6)
     - strip (signoff-s2)
   * - setup WNS at SS, TT and FF
     - +10.7, +121.0 and +162.1 ps
     - +15.3, +155.7 and +209.7 ps
   * - hold WNS at SS, TT and FF
     - +16.3, +11.6 and +2.9 ps
     - +11.2, +11.7 and +5.0 ps
   * - clock pin slew at TT (limit 60 ps)
     - 57.9 ps
     - 59.9 ps
   * - insertion at SS, TT and FF (own check)
     - 320.8, 256.7 and 223.1 ps
     - 288.5, 232.9 and 207.2 ps
   * - skew at SS, TT and FF (own check)
     - 77.3, 65.9 and 59.4 ps
     - 52.5, 46.5 and 46.2 ps
   * - static IR drop, worse rail
     - 1.25% (8.7 mV)
     - 1.48% (10.3 mV)
   * - power
     - 130.8 mW
     - 129.8 mW
   * - cells after routing, cell area
     - 72,895, 11,873 um2
     - 72,018, 11,792 um2
   * - utilization, final database
     - 49.25%
     - 54.01%
   * - die, core
     - 146.124 x 217.890 um, 143.964 x 215.730 um
     - 132.678 x 217.890 um, 130.518 x 215.730 um
   * - wire
     - 559,455 um
     - 578,836 um

``make views`` built the hand-off views of both revisions, and the Liberty check (``make
liberty-check``) passed for both at SS on the sign-off parasitics: 148 of 148 arcs within 2 ps,
largest difference 0.5 ps in the base revision (signoff-6) and 0.4 ps in the strip (signoff-s2).

Pin comparison
--------------

``make pin-compare`` read the two final databases (excerpt of its table, rectangles as layer, x1,
y1, x2, y2 in um)::

   edge       base  strip   kept  rule
   west        735    735    735  identical
   north       195    195    195  identical
   south       575    575    575  identical
   east         36     36     36  shifted west by 13.446 um

   edge   pin                      base                                         strip                                        result
   west   smem_wr_data[0]          M4 0.000 11.424 0.084 11.448                 M4 0.000 11.424 0.084 11.448                 identical
   north  cmd_valid                M5 38.688 217.806 38.712 217.890             M5 38.688 217.806 38.712 217.890             identical
   south  l1_rsp_data[0]           M5 1.152 0.000 1.176 0.084                   M5 1.152 0.000 1.176 0.084                   identical
   east   bar_valid                M4 146.040 98.928 146.124 98.952             M4 132.594 98.928 132.678 98.952             shifted
   east   bar_ready                M4 146.040 100.512 146.124 100.536           M4 132.594 100.512 132.678 100.536           shifted
   east   clk                      M6 146.054 215.296 146.124 215.328           M6 132.608 215.296 132.678 215.328           shifted
   east   rst_n                    M4 146.040 216.288 146.124 216.312           M4 132.594 216.288 132.678 216.312           shifted

``make pin-compare-bad`` moves ``cmd_valid`` on the north edge by 48 nm and swaps ``bar_valid`` and
``bar_ready`` on the east edge in a copy of the strip's database, and the comparison refused it::

   pins: cmd_valid (north): moved
   pins: the east pins are not in the base revision's order
   FAIL pins: 4 differences between base/final.odb and checks/pins_moved.odb, table in build/checks/pins_moved.txt

Sign-off from a clean checkout (signoff-7, signoff-s3)
------------------------------------------------------

``make signoff`` then ran once as a single command on a fresh clone of commit d32b95c, in a folder
of its own with an empty ``build/`` and an empty ``HOME``::

   make -j2 signoff SIGNOFF="signoff run signoff/gcu.toml --record -j 7"

Since commit e06bd65 the flow, constraints and netlist are unchanged; d32b95c changes only the
``signoff`` target, which now builds the two revisions side by side before the commands run. The
first attempt, on commit 4a4e49f, showed that its pattern rule for those builds never ran, because
make searches no implicit rule for a phony target: the base revision was being built alone. That
attempt was stopped in its global route stage, the rule was made a static pattern rule (d32b95c),
and the command was started again on a new clone.

Synthesis ran once (7 min), and the two revisions then reached GDS side by side at the flow's
8 threads each in 2 h (base 06:31, strip 06:37 after a 04:30 start). The command, the own checks
and, for the strip, the pin comparison then ran for each revision in turn (signoff-7 and
signoff-s3), each with ``--record``. The whole command took 2 h 51 min and ended with status 0,
every step passing::

   SIGNOFF PASS gcu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS clock SS: insertion 320.8 ps (limit 350), skew 77.3 ps (limit 80)
   SIGNOFF PASS gcu-strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS clock SS: insertion 288.5 ps (limit 350), skew 52.5 ps (limit 80)
   PASS pins: 0 differences between base/final.odb and strip/final.odb

The command wrote the same figures to runs/signoff.csv as
signoff-6 and signoff-s2, so the file did not change. ``signoff run signoff/gcu.toml -D variant=V
--release`` ran on the same clean build, for each revision in a folder of its own (``--out``).

The rebuilt final netlists and DEF are those of eco-8 and eco-s3 byte for byte, and so is the
base revision's routed and ECO database. The strip's databases from global route on are not
byte for byte the earlier ones (the cause was not traced), but every figure that the stages print
is the same
(global route setup +15.6 ps and hold +1.3 ps, 578,202 um of detailed-route wire, the same ECO
rounds and 1,238 nets routed again in the first), and so are the final netlist and DEF. The run
redid every stage, among them the placement and the base revision's ECO stage, whose records the
first release build had set by hand (see above), with ``xvfb`` installed for the pictures.

.. list-table:: The clean-checkout run against the README (Targets and results)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, signoff-7
     - strip, signoff-s3
   * - ``make -j2 signoff``, command with ``--record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (frozen table included)
   * - ``--release`` on the same build
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - setup WNS at SS, TT and FF
     - +10.7, +121.0 and +162.1 ps, as in the README
     - +15.3, +155.7 and +209.7 ps, as in the README
   * - hold WNS at SS, TT and FF
     - +16.3, +11.6 and +2.9 ps, as in the README
     - +11.2, +11.7 and +5.0 ps, as in the README
   * - clock pin slew at TT
     - 57.9 ps, as in the README
     - 59.9 ps, as in the README
   * - insertion and skew at SS (own check)
     - 320.8 and 77.3 ps, as in the README
     - 288.5 and 52.5 ps, as in the README
   * - static IR drop, worse rail
     - 1.25% (8.7 mV), as in the README
     - 1.48% (10.3 mV), as in the README
   * - power, cell area, wire
     - 130.8 mW, 11,873 um2, 559,455 um, as in the README
     - 129.8 mW, 11,792 um2, 578,836 um, as in the README
   * - scan flush, reset X-check, utilization, SLVT (own checks)
     - pass: 32 chains and 16,570 flops, 49.25%, 2.57%
     - pass: 32 chains and 16,570 flops, 54.01%, 2.77%
   * - pin comparison
     - (strip only)
     - PASS, 0 differences (west 735, north 195, south 575 identical, east 36 shifted 13.446 um)

Every figure of the clean-checkout run is the README's, so the release keeps its records.

Left open
---------

* The strip's worst clock pin reads 59.9 ps at TT against 60 ps. The copy step's threshold of
  71 ps at SS leaves gates of up to about 58 ps at TT, and the worst pin,
  ``u_tracker.link[1][464]``, lies behind a gate below it (59.7 ps in signoff-s1).
* The base revision's skew at SS is 77.3 ps against 80 ps. Twelve clock gates are held below the
  size that 60 ps at SS would ask, and meet the TT limit.
