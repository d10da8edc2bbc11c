eco-5 and signoff-4: the ECO stage completes on route-4
========================================================

eco-3 and eco-4 had stopped in the ECO's detailed route at DRT-1231 (runs/closure.rst). eco-5 ran
the stage of commit 30508b7 on the route-4 database at the flow's 8 threads, and signoff-4 signed
off the final database made from its ``eco.odb``.

Pins without access points
--------------------------

The route stops in its first optimization pass, some four minutes in, on the scan enable pin of a
flop that the repair neither moved nor resized, on a scan enable leaf whose wires it had kept::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 4409 violations.
   [ERROR DRT-1231] Pin u_tracker.free\[4\]$_SDFF_PP1_/SE does not have access point

The Tcl error carries only the number, and the session's log is not yet written out when the
error is caught, which is why eco-4 found no pin. The detailed route now runs in sessions of its
own (flow/eco_drt.tcl). Each keeps the route's messages with ``utl::teeStringBegin``, so the pin is
read from them; the pin's net goes into ``eco_access_nets.txt`` and the session ends with status 3.
The stage then starts a new session, which takes the wires off every net in that list before it
routes. A new session is needed, since the router keeps its design from one call to the next in
one session. In eco-5 the route stopped twice, each time on the scan enable pin of an untouched
flop on an untouched scan enable leaf, and the third session routed to no marker::

   session 1: DRT-1231 at u_tracker.free[4]/SE, net net6428
   session 2: DRT-1231 at u_tracker.link[1][1949]/SE, net net6312
   session 3: 181 markers after the first pass, 0 after the fifth; route 10.7 minutes

Once their wires are taken off, both nets route cleanly, so the access points of those pins exist
for a new route. What stops the router is a kept wire that reaches a pin on an access point that
the router no longer offers for that flop. A check with ``pin_access`` on ``eco_placed.odb``
listed no pin without a preferred access point, so the stage cannot find such nets in advance and
learns them one at a time. The router is at fault in stopping, rather than taking the kept wire
off itself; no minimal case was made.

The repair of eco-5
-------------------

* 447 clock gates whose worst register saw more than 60 ps at SS became ``ICGx5``.
* Four scan enable leaves whose slowest load was over 0.26 ns (85 to 92 loads behind one
  ``BUFx24``, up to 346 ps) were split by location into groups of at most 24 pins within 30 um,
  each behind a ``BUFx4f`` at its centre: 16 buffers.
* ``repair_timing`` resized 36 cells for setup and added 21 hold buffers; 1,331 nets were routed
  again.

signoff-4
---------

signoff-4 ended SIGNOFF FAIL with 25 checks passed. The slew and the clock pin slew misses of
signoff-2 were gone (clock pin slew 55.4 ps at TT against 60), and the command asked for their
pending rows to be removed. Three things failed:

* **Routing**: five Metal Spacing markers on M4 and M5 between the clock trunk ``clknet_trunk_0``
  and three nets that the ECO routed again (``_062172_``, ``_021601_``, ``net6278``) at the trunk's
  root, near (72.0, 108.6) um. The ECO's router had counted no marker. The trunk is the only net
  under a non-default rule (``clock_trunk``, 48 and 64 nm wide), and the router reads its kept
  wires at the default width, so it laid new wires too close to them.
* **Hold** at TT and FF: -9.4 ps at FF at 6 endpoints, all scan links such as
  ``u_stage_buf.odd_entry[20][13]`` to ``u_stage_buf.odd_entry[56][13]/SI``. The launching
  gate had become ``ICGx5`` (21.0 ps) while the capturing one stayed ``ICGx3`` (54.3 ps). The repair
  had met hold at +5.2 ps, but on the gates' old clock wires; once those were routed again to the
  new gates' pins, the flow's own extraction read -9.4 ps at FF, the same as sign-off.
* **Skew** (own clock check): 82.8 ps at SS against 80 ps, from 77.5 ps in signoff-2. The earliest
  register, ``u_coalescer.head_word[81]``, arrived 5 ps sooner, behind an upsized gate.

Setup held at +10.6 ps at SS, insertion at 321.0 ps at SS, the IR drop at 1.25% and utilization at
49.28%.

Changes for the next run (eco-6)
--------------------------------

* The trunk, the only net under a non-default rule, is routed again in every round
  (flow/eco_route.tcl), so that the router lays it and its neighbours under its rule.
* A gate over 60 ps takes the next size up, one step at a time, until it meets 60 ps, instead of
  the strongest size at once, so that its registers' clock moves no earlier than needed.
* The stage repairs in two rounds: the second reads the first round's database on its own
  extraction, so that the hold repair sees the clock wires as routed (flow/flow.mk).

eco-6 and signoff-5
-------------------

eco-6 ran the stage of commit 63a5f81, with those three changes, on route-4 and on the strip's
routed database (route-s1), at 8 threads each, side by side.

On route-4 the first round upsized 447 gates one step at a time (from 789 ``ICGx2``, 556 ``ICGx3``
and 56 ``ICGx4`` to 405, 805, 172 and 19 ``ICGx5``), split four scan enable leaves and added 19
hold buffers; 1,328 nets were routed again, the trunk among them. The route stopped twice at
DRT-1231 on the same two pins as in eco-5. The flow then read hold at FF at -2.7 ps. The second
round read that on its own extraction, upsized 26 more gates, split one more leaf, added 7 hold
buffers and routed 87 nets again::

   [INFO FLW-0043] after the ECO round (eco_1): setup WNS 11.6 ps, TNS 0.0 ps, hold WNS -2.7 ps, TNS -2.7 ps, SLVT 2.6%
   [INFO FLW-0043] after the ECO round (eco): setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps, SLVT 2.6%

signoff-5 signed off the final database of that run. Every check passed but for the three pending
rows that no longer fail (hold, slew and clock pin slew), which the command asks to remove, and the
own clock check failed on skew at SS:

============================ ============ ============ ============
figure                       signoff-2    signoff-4    signoff-5
============================ ============ ============ ============
setup WNS, SS                +5.1 ps      +10.6 ps     +10.5 ps
hold WNS (worst corner)      -6.1 ps      -9.4 ps      +3.5 ps (FF)
pins over the slew limit     8 to 31      0            0
clock pin slew, TT           87.6 ps      55.4 ps      57.8 ps
routing markers              0            5            0
insertion, SS (own check)    320.8 ps     321.0 ps     321.0 ps
skew, SS (own check)         77.5 ps      82.8 ps      81.3 ps
cell area                    11,849 um2   11,882 um2   11,872 um2
utilization, final           49.17%       49.28%       49.25%
============================ ============ ============ ============

The earliest register was still ``u_coalescer.head_word[81]``, now at 239.7 ps against 243.3 ps in
signoff-2: its gate ``_114771__copy7`` had gone from ``ICGx3`` to ``ICGx4``.

On the strip the first round completed (one stop at DRT-1231, on ``u_tracker.link[0][88]/SE``), and
the second stopped in ``repair_design``, with no net over a limit::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_078500_/Y' and net '_034081_' at grid (102315, 61275): found route to 1 pins, expected 2

In every round that completed, ``repair_design`` had changed nothing, so it now runs only when a
net is over a limit, and the strip's second round then completed. A partial sign-off of that
strip database (lock, frozen, placement, structure and others) stopped in Yosys::

   ERROR: Cannot add cell `\scan_enable_split10245' because a signal with the same name was already created

``insert_buffer`` numbers a new buffer and its new net from one counter, and the stage had given
both the same base name, so buffer 10245 and net 10245 shared a name. The same clash made the
flow's SPEF reader skip those nets' parasitics (STA-1652).

Changes for eco-7
-----------------

* No step of the gate sizing may bring a gate's earliest register more than 78 ps before the
  latest register clock at SS, as the flow reads it (with the 5% derate); a gate held back keeps
  the size before the step.
* The new nets of the scan enable split are named ``scan_enable_leaf``.
