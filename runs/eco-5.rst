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
