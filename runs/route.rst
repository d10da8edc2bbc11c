Routing runs of the base revision
=================================

route-1: register-file pins off the M4 tracks
---------------------------------------------

The first detailed route (on the cts-9 and grt-1 databases) stopped in its first pass::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_stage_buf.lane_macro\[4\].u_lane.u_macro/wmask_in[9]
   [ERROR DRT-0255] Maze Route cannot find path of net u_stage_buf.lane_macro\[0\].u_lane.read_data\[32\] in worker of routeBox ( 7980 15960 ) ( 11970 19950 ).

The register files' pins lie on M4 at multiples of 48 nm from the macro's origin, 24 nm high. M4's
tracks lie 12 nm above multiples of 48 nm from the die's origin. The floorplan put each macro's origin
on the row grid (270 nm), which left 12 to 42 nm between the pins and the tracks, so that every pin of
13 macros was off its track. The staging buffer's lane 0 has 210 pins facing a narrow channel, and
the router found no way out of some of them.

The floorplan now puts each macro's origin on the 48 nm grid as well, moving each by at most 42 nm.
A trial of the same databases with the macros moved this way routed to 3 markers in 30 minutes, all on
the clock port's own net at the east-edge pin::

   violation type: Rect Only
        srcs: net:clk
        bbox = (143.5200, 202.9600) - (143.5440, 202.9870) on Layer M5

That net carried the trunk's rule of twice the width and spacing. The detailed route stage now routes
the port's own net at the default width.

route-2: the full flow with aligned macros
------------------------------------------

Floorplan, placement, clock tree and global route were run again with the aligned macros. Placement
ended at +0.8 ps and the clock tree at -45.3 ps of setup after hold repair. Global routing had no
overflow, but repair left setup at -70.2 ps on paths from ``l1_rsp_data`` whose hold buffers drive
long wires with slews up to 157 ps::

   [INFO FLW-0043] after repair_timing: setup WNS -70.2 ps, TNS -154.2 ps, hold WNS -10.7 ps, TNS -10.7 ps, SLVT 0.4%

Detailed routing took 31 minutes and ended with the same 3 markers on the clock port's net, since the
stage had started before the change to that net's rule. The last repairs, and the port net's new rule,
are made by the ECO stage (``flow/eco.tcl``) on the routed database.

eco-1: repair on the routed database
------------------------------------

The ECO stage (``flow/eco.tcl``) read the route-2 database with parasitics from OpenRCX, removed the
fill, ran ``repair_design`` and ``repair_timing`` under an incremental global route, and took the wires
off the 1,132 nets whose cells had been added, moved or resized::

   [INFO FLW-0043] routed: setup WNS -88.6 ps, TNS -240.1 ps, hold WNS -10.2 ps, TNS -24.6 ps, SLVT 0.4%
   [INFO FLW-0090] 1132 nets routed again
   [INFO FLW-0043] after the repair, estimated: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS -55.0 ps, TNS -7178.9 ps, SLVT 0.5%

The hold figure is on global-route estimates, and was not checked on extracted parasitics. The detailed
route then crashed (segmentation fault) in track assignment, first in the same session and then in a
session of its own. A third try, with every signal wire taken off and all nets routed again along the
new global routes, went from 43,190 markers to 11,437 in three passes, and its fourth pass had not
ended after 20 minutes, so it was stopped. It ran with 12 threads, not the flow's 8.
Until the stage completes, the final database is made from the route-2 database without it, and the
misses it was to repair stay in ``signoff/pending``.
