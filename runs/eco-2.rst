eco-2: the ECO stage on the routed database
===========================================

The ECO stage repairs the route-2 database on extracted parasitics and routes again only the
nets that it changes. Its detailed route had crashed in eco-1. The runs below used the saved
route-2 database (``routed.odb``), the database that eco-1 handed to its router
(``eco_placed.odb``) and 8 threads.

The crash
---------

The crash was reproduced on ``eco_placed.odb`` in a session of its own. Track assignment
completes, and the markers explode in the first pass of the detailed route::

   [INFO DRT-0182] Complete track assignment.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 1168792 violations.
       Completing 100% with 2970239 violations.
   Error: checkConnectivity break, net _022813_
   Error: checkConnectivity break, net smem_rd_rsp_data[36]

   Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
   #0  0x0000555557e94de2 in drt::operator<<(std::basic_ostream<char, std::char_traits<char> >&, drt::frBlockObject const&) ()
   #1  0x0000555557e94ea3 in drt::operator<<(std::basic_ostream<char, std::char_traits<char> >&, drt::frBlockObject const&) ()

The connectivity check after the first pass found 2,603 nets broken, every one of them a net whose
wires the stage had kept. The router printed the objects of each broken net, and the backtrace
shows its print routine calling itself without end on the first net with a port
(``smem_rd_rsp_data[36]``), until the stack overflowed.

The cause is the extraction in the same stage. OpenRCX rewrites every wire of the database in its
own order before it extracts, and the stage then wrote that database for the router. A wire as the
router left it and the same wire after ``extract_parasitics``::

   - _022813_ ( _067677_ B ) ( _067676_ Y ) + USE SIGNAL
     + ROUTED M2 ( 48537 115407 ) ( 48789 * )
     NEW M3 ( 48789 115407 ) ( * 115875 )
     NEW M1 ( 48537 115407 ) VIA12
     NEW M2 ( 48789 115407 ) VIA23
     NEW M1 ( 48789 115875 ) VIA12
     NEW M2 ( 48789 115875 ) VIA23
     NEW M2 ( 48789 115875 ) RECT ( -23 -9 0 9 )  ;

   - _022813_ ( _067677_ B ) ( _067676_ Y ) + USE SIGNAL
     + ROUTED M1 ( 48789 115875 ) VIA12 VIA23 ( * 115407 ) VIA23 ( 48537 * ) VIA12 ;

The shapes of both forms are the same, apart from the router's patches, of which 139,526 stood in
the routed database and none remained after the extraction. The reordered path goes down through
a via (M3 to M2 at the second ``VIA23``), and the router puts the segment that follows on the via's
upper layer. The connectivity check listed exactly that segment of ``_022813_`` as not reached, as
an M3 segment running across its preferred direction. Every kept net of eco-1 was in this form,
since the stage had extracted before writing ``eco_placed.odb``.

The ECO's own changes play no part. Routed again in a new session, the route-2 database kept its
markers at 0 through the first pass, while the same database after ``extract_parasitics`` alone
reached 1,278,654 markers at 30% of that pass and crashed in the same way. The router is at fault
on a valid wire in two places: it misreads the layer after a via that leads down, and its
connectivity report overflows the stack. These cases show the two faults:

* ``tests/cases/router_ordered_wires.tcl`` places and routes a chain of 40 buffers and 40 gates on
  a 12 um die and writes the database before and after the extraction. Each is routed again in a
  session of its own (``CASE_DB=...``). The routed one ends with no marker, the extracted one with
  425 in the first pass and 426 in the second, most of them Rect Only on M3 and Min Area on M2.
* In the block, the route-2 database with only the wire of ``smem_rd_rsp_data[36]`` in the
  extracted order ends both passes with 20 markers (Short, Rect Only, Min Area and enclosure on
  M2 to M5), where the unchanged database has none. The wire was copied in its extracted
  encoding from the extracted database with odb's wire decoder and encoder.
* The crash needs a broken net with a port. With the wires of the 1,505 port nets in the
  extracted order and every other wire as routed, the first pass ended with 47,249 markers, the
  check listed 210 pins not reached, and the router crashed on the first broken net,
  ``l1_rsp_data[215]``.

A second problem showed once the stage read the routed database afresh. ``repair_design`` stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2359/Y' and net 'net2359' at grid (105165, 86925): found route to 1 pins, expected 13

On a routed database the global router takes a net's route from its detailed wires and routes no
net that has them (``global_route`` reported 0 routed nets). The resizer could not follow the wires
of ``net2359``, one of the nets over the slew limit, although that net was unchanged.

Fix
---

``flow/eco.tcl`` now only extracts the routed database, writes ``routed.spef`` and reports the
starting figures. It never writes a database. ``flow/eco_route.tcl`` reads ``routed.odb`` afresh
with that SPEF at both corners and does the repair and the route in one session:

#. The nets over their slew, load or fanout limits lose their wires and are routed globally,
   since those are the nets that ``repair_design`` rebuilds. The scan enable tree is kept out of
   the repair (below).
#. ``repair_timing -setup`` with a 10 ps margin, ``repair_timing -hold`` with a 5 ps margin and
   the HB delay cells allowed as in the global-route stage, then ``repair_design``, all under an
   incremental global route.
#. Every cell that kept its master is LOCKED around ``detailed_placement`` and PLACED again after
   it, so that only new and resized cells move.
#. The nets on a new, moved or resized cell and the nets whose pins changed lose their wires. The
   clock port's net loses its non-default rule and its wires.
#. The incremental global route ends, fill is placed, ``detailed_route`` runs, and ``eco.odb`` is
   written. Only then is the database extracted for the final figures.

The stage stops when the route leaves a marker. The extraction comes after ``write_db``, since it
reorders the wires of the session's database.

Two trial runs of the new scripts shaped the last settings. In eco-2a the hold repair was allowed
to break setup, and an 87 ps delay cell on ``l1_req_ready`` left -55.0 ps of setup after the route.
In eco-2b the hold repair kept setup, and ``repair_design`` buffered a 216 um leaf net of the scan
enable tree at its driver. The new net had no parasitics during the repair (EST-0027), and once
routed it reached 449.9 ps at the test enables of 13 clock gates, against the 320 ps limit. The
scan enable tree is therefore left as it was routed.

Figures
-------

Setup and hold are the flow's ``report_corners`` and ``worst_slack`` at each corner, on OpenRCX
parasitics of the routed database before the repair and of ``eco.odb`` after it. The route-2
column gives the route-2 database as the extraction of eco-2 read it, with the marker count of
route-2. The register files have only a typical view, so these figures are estimates.

============================== ============ ============ ============ ============
figure                         route-2      eco-2a       eco-2b       eco-2
============================== ============ ============ ============ ============
setup WNS, SS                  -88.6 ps     -55.0 ps     +10.6 ps     +10.6 ps
setup TNS, SS                  -240.1 ps    -3,345.3 ps  0            0
setup WNS, FF                  +156.1 ps    +151.3 ps    +171.1 ps    +170.6 ps
hold WNS, SS                   -10.2 ps     +6.8 ps      +6.8 ps      +6.8 ps
hold WNS, FF                   -7.3 ps      +5.0 ps      +5.0 ps      +5.0 ps
pins over the slew limit       37           14           13           3
nets routed again                           112          112          110
markers, passes                3            727 to 0, 6  741 to 0, 7  805 to 0, 8
cells (no fill)                86,304       86,332       86,332       86,331
============================== ============ ============ ============ ============

In eco-2 the repair resized 38 cells and added 27 (25 hold buffers, one buffer for setup and
one for slew). The three pins still over the limit are the test enables of the return path's clock
gates, at 1.7 to 6.6 ps over, as before the ECO. The stage took 23.3 minutes: 1.9 for the
extraction and 21.4 for ``eco_route.tcl``, of which pin access took 5.4 and the detailed route
10.8. Its peak memory was 18.8 GB. In eco-1 the stage had taken the wires off 1,132 nets, and
3,367 nets reached the router without wires.

Open
----

* Sign-off was not run on ``eco.odb``. On the route-2 database the flow's extraction read setup
  10 ps better than sign-off (-88.6 against -98.6 ps in signoff-1), because the technology LEF
  gives OpenRCX no via resistance, so the 10.6 ps of setup may be close to nothing at sign-off.
* The final database is still made from ``routed.odb``. ``finish`` must read ``eco.odb`` for the
  ECO to reach the GDS.
* The scan enable's three slew violations stay open. A repair of that tree needs parasitics for
  its new nets, which the resizer did not have on extracted parasitics.
* The repair's new nets carry no parasitics (EST-0027). Reading the SPEF over estimates made from
  the global routes crashed ``repair_timing``, and over placement estimates it stopped on
  GRT-0703, so those two were not pursued.
