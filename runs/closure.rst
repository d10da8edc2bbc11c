Closure of the base revision
============================

signoff-1 (route-2, ``WINDOW_LINES`` 16) ended SIGNOFF OPEN with seven classes of miss. The runs
below took the design to ``WINDOW_LINES`` 8 (synth-3) and through a new outline, power grid, clock
tree, port placement and global-route estimate (place-6, cts-11, grt-3, route-4). The routed
database was signed off as signoff-2 and again with ``--record`` as signoff-3, and then taken into
the ECO stage (eco-3 and eco-4), whose detailed route did not complete. The ECO stage was then
completed (eco-5 to eco-8, runs/eco-5.rst), and the release runs signed off the base revision as
signoff-6 (runs/release-1.rst). Each class is described with the tool's lines, the cause, the fix
and the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 20 18 20 18 24

   * - class
     - signoff-1
     - signoff-2
     - signoff-6
     - fix
   * - setup at SS
     - -98.6 ps, 12 endpoints
     - +5.1 ps
     - +10.7 ps
     - port register regions, corrected estimate, 15 ps margin
   * - hold at SS and FF
     - -1.5 ps at FF, 2 endpoints
     - -6.1 ps at SS, 1 endpoint (a scan port)
     - +2.9 ps at FF
     - fewer hold buffers by class; the scan port's link in the ECO stage
   * - hold buffers
     - 9,853
     - 3,257
     - 3,257, and 26 in the ECO stage
     - designed tree, ordered scan links, the kit's hold buffers
   * - slew
     - 28 pins over 0.32 ns
     - 8 to 31 pins, worst 0.346 ns at FF
     - none over
     - ``repair_design`` after the last repair; scan enable leaves split in the ECO stage
   * - clock insertion at SS
     - 369.5 ps
     - 320.8 ps, skew 77.5 ps
     - 320.8 ps, skew 77.3 ps
     - designed tree in SLVT
   * - clock pin slew at TT
     - 41.6 ps
     - 87.6 ps at 375 pins
     - 57.9 ps
     - clock gates upsized a step at a time in the ECO stage
   * - routing markers
     - 3 Rect Only on M5
     - 0
     - 0
     - default rule on the port's own net
   * - static IR drop
     - 6.04% (VSS)
     - 1.25%
     - 1.25%
     - denser M7 to M9, macro grids
   * - rtl proof
     - 1,297 registers unproved
     - proved
     - proved
     - per-element register names
   * - utilization, final
     - 56.48%
     - 49.17%
     - 49.25%
     - outline from the measured growth

Outline and utilization
-----------------------

``scripts/utilization.tcl`` now judges the final database. On the signoff-1 database it reports::

   FAIL utilization base: 56.48% on final.odb (target 49%, within 0.5 points), 49.01% at the floorplan

The outline had been sized from the synthesized area at 49%, and the routed cells were 19.8% larger
(11,353 um2 with scan flops at synthesis, 13,602 um2 routed). The floorplan stage now multiplies the
synthesized cell area by a measured growth. The first outline with the growth of signoff-1 (1.198)
routed at 45.2% in grt-2, because the new clock tree and hold repair added far fewer cells: the
growth from synthesis to global route was 1.079. With that factor the outline is core 143.964 x
215.730 um, die 146.124 x 217.890 um (31,839 um2 against the goal's 35,300 um2)::

   PASS utilization base: 49.17% on final.odb (target 49%, within 0.5 points), 46.21% at the floorplan

The check's failing case cuts the final database's core 8 um short (58.69% on the signoff-1 database).

Clock insertion
---------------

The stock tree of signoff-1 put four levels above the clock gates and one or two below them, all in
LVT, and arrived at 369.5 ps at SS. The tree is now designed (see the plan's clocking section): a
``BUFx16f`` at the pin and a wide-rule trunk to the root at the registers' centroid, the tree
builder's H-tree from there, and the clock gates as sinks of its leaves, each copied into groups of
at most 12 registers so that no gated branch adds a level. Four trial builds (placed database of
place-5, clock wires estimated on M5) set the structure:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest clock pin, estimated at SS
   * - t1
     - trunk of two buffers, LVT
     - 424.9 ps
   * - t2
     - gate groups of 12, leaves of 32 within 30 um
     - 401.3 ps
   * - t3
     - as t2, every tree cell SLVT
     - 349.9 ps
   * - t6
     - as t3, one trunk buffer, buffers 100 um apart on the branches
     - 357.8 ps (fewest delay buffers, 264)

t6 became the flow. The first trial with a trunk buffer every 60 um reached 496.9 ps, and moving the
trunk's buffers further apart gained little on this estimate, which puts the trunk on M5. In cts-11
(the final outline) the stage log gives, at SS::

   [INFO FLW-0061] level 1: 1 cells, outputs at 67.6 to 67.6 ps;
   [INFO FLW-0061] level 2: 1 cells, outputs at 106.3 to 106.3 ps;
   [INFO FLW-0061] level 3: 1 cells, outputs at 134.0 to 134.0 ps;
   [INFO FLW-0061] level 4: 8 cells, outputs at 183.2 to 203.2 ps;
   [INFO FLW-0061] level 5: 16 cells, outputs at 216.4 to 239.1 ps;
   [INFO FLW-0061] level 6: 171 cells, outputs at 249.1 to 293.1 ps;
   [INFO FLW-0061] level 7: 1551 cells, outputs at 275.9 to 353.0 ps;
   [INFO FLW-0061] level 8: 628 cells, outputs at 304.6 to 353.4 ps; 8714 sinks at 299.3 to 367.5 ps
   [INFO FLW-0061] level 9: 111 cells, outputs at 327.5 to 365.9 ps; 6195 sinks at 309.6 to 357.2 ps
   [INFO FLW-0061] level 10: 1687 sinks at 327.8 to 367.5 ps

Level 1 is the trunk buffer, level 2 the tree builder's root, levels 3 to 6 the H-tree and its
leaves, level 7 the clock gates and the leaves' split and delay buffers. On sign-off's extraction
(signoff-2) the clock check gives::

   PASS clock SS: insertion 320.8 ps (limit 350), skew 77.5 ps (limit 80)
   PASS clock TT: insertion 256.7 ps (limit 350), skew 66.1 ps (limit 80)
   PASS clock FF: insertion 223.1 ps (limit 350), skew 59.5 ps (limit 80)

The estimate reads 30 to 47 ps above the extraction, as in signoff-1 (400.3 ps against 369.5 ps).
Skew at SS leaves 2.5 ps of margin.

Clock pin slew
--------------

signoff-2 failed the clock slew limit of 60 ps at TT::

   fail slew/func/TT: 87.585 ps (at most 60), u_tracker.link[1][28]$_DFFE_PP_/CLK; 375 of 16570 pins over

``u_tracker.link[1][28]`` is clocked by an ``ICGx2`` whose 8 registers lie 20 by 39 um apart. The
tree stage sized each gate by its register count alone, and a gate of few registers was not split
however far apart they were. The ECO stage upsizes every clock gate whose worst clock pin exceeds
72 ps at SS to ``ICGx5`` (181 gates in eco-3), but its route did not complete, so the miss stands. On signoff-2's extraction 214 gates exceeded 70 ps at SS, and the 375th
worst clock pin read 83.6 ps at SS, where sign-off read 60 ps at TT.

The ECO stage now takes each gate over 60 ps at SS up one size at a time, and holds a gate back
where the step would bring its earliest register more than 78 ps before the latest (runs/eco-5.rst).
In eco-8 it upsized 453 gates over two rounds and held 12, and signoff-6 read 57.9 ps at TT.

Hold
----

Before hold repair, the clock tree stage sorts the failing hold endpoints (cts-11)::

   [INFO FLW-0062] hold endpoints by class: scan_link 259 port_input 735 register_file 396 functional 41 port_output 0
   [INFO FLW-0063] 3257 hold buffers

Port inputs are the largest class. Their budgets count from the mean clock arrival, and the L1
response and shared-memory registers sit far from the root and are clocked after the mean, so each
needs one or two buffers. They now sit in regions along their pins, so the buffers stand at the
flop, not along the wire. Scan links within one leaf need none, since the chains visit the flops
leaf by leaf. The 259 that remain link leaves with different arrivals. The register files' inputs
need about 50 ps of hold at every corner, as planned. Hold repair may now use the kit's ``HB``
delay cells. The count fell from 9,853 (cts-9) to 3,257. signoff-2 left one endpoint::

   fail hold/func/SS: -0.006094 ns (at least 0), scan_in[11] to u_tracker.link[1][1159]$_DFFE_PP_/SI; 1 of 35533 endpoints miss

Setup
-----

signoff-1's worst paths came from ``l1_rsp_data`` through up to eight hold buffers strung along the
wire from the south pins, with 157 ps of slew. The L1 response registers now lie in a region along
the south edge, and the shared-memory write registers in a strip along the west edge (place.tcl,
512 and 516 registers). The global-route estimate was corrected to the extraction (runs/correlation.rst),
and its repair works to a margin of 15 ps. signoff-2 met setup at every corner: +5.1 ps at SS,
+127.2 ps at TT and +163.8 ps at FF.

Slew
----

The global-route stage now runs ``repair_design`` after its last timing repair, and grt-3 ended with
no slew or load violation on its estimate. signoff-2 still found 8 pins over 0.32 ns at SS, all on
the scan enable of clock gates, lengthened in detailed routing::

   fail slew/func/FF: 31 pins over; worst _114084_/SE 0.3462 ns (at most 0.32)

The ECO stage was to repair them on the extracted parasitics, and they stand, since its route did
not complete.

Routing
-------

signoff-1's three Rect Only markers lay on the clock port's own net, which carried the trunk's wide
rule to the pin. The trunk now starts at a buffer 3 um inside the pin, and the port's net keeps the
default rule. route-4 ended with no marker, and sign-off's routing and DRC checks passed.

Static IR drop
--------------

The plan's power grid section derives the new grid. signoff-1 measured 6.04% on VSS and 5.74% on
VDD. signoff-2 measured 8.7 mV, 1.25%, on the worse rail at the workload's 130.7 mW.

rtl proof
---------

Synthesis merged each window array into one wide word (``entry_line[0][655:0]``), so 1,297 RTL
registers had no partner. Register arrays are now mapped to flops word by word before the memory
passes (flow/synth.tcl), and the flops keep names such as ``entry_line[7][40]``. The rtl check then
passed on the clock tree database of cts-10, and in signoff-2, with 38 of 52,636 compare points
resting on random cycles.

Correlation
-----------

runs/correlation.rst compares the flow's estimate with sign-off's extraction of the route-2 database.
route-2 ended at -70.2 ps in the flow and -98.6 ps in sign-off. With the corrected layer values and
the constraints read again once the wires have parasitics, the estimate reads -87.9 ps. grt-3 then
ended at +12.9 ps in the flow, and signoff-2 read +5.1 ps.

ECO stage
---------

The ECO stage (``make eco``: flow/eco.tcl extracts the routed database with OpenRCX, flow/eco_route.tcl
repairs and routes) was run twice on route-4 as eco-3 and eco-4, at the flow's 8 threads. It read
route-4 on its own extraction as::

   [INFO FLW-0093] routed, slow corner: setup WNS 5.1 ps, hold WNS -23.6 ps
   [INFO FLW-0093] routed, fast corner: setup WNS 182.9 ps, hold WNS -19.8 ps

The hold figure reads 17 ps worse than sign-off's, because the stage reads the constraints before the
parasitics (see the correlation record). It upsized 181 clock gates, took the wires off the two
scan-enable nets over their slew limit, and repaired setup and hold::

   [INFO FLW-0096] 181 clock gates upsized for the slew at their registers
   [INFO FLW-0043] after the repair, on extracted and estimated parasitics: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps, SLVT 2.6%
   [INFO FLW-0090] 760 nets routed again

Both times the detailed route stopped at the same pin, on a scan-enable net whose cells and wires the
ECO had not touched::

   [ERROR DRT-1231] Pin u_tracker.free\[4\]$_SDFF_PP1_/SE does not have access point

The flop and its neighbours stand where route-4 placed them. In eco-4 the stage could not find the
pin, since the error carries only its number and the session's log did not yet hold the line when
it was read. The detailed route now runs in sessions of its own that read the pin from the route's
own messages, take the wires off its net and route again (runs/eco-5.rst). The stage then completed
in eco-5, and in two rounds in eco-6 and eco-8, and the final database is made from its output.
signoff-6 passed on the eco-8 database with hold +2.9 ps at FF, no pin over the slew limit, the
clock pins at 57.9 ps at TT and no routing marker.

Not run or not judged
---------------------

The trials rest on the placement estimate. Two more (a smaller leaf buffer, two levels of sink clustering) read 369.9 and 357.8 ps and were not taken. No run compared the ECO stage's own
estimate after the repair with sign-off beyond the figures below.
