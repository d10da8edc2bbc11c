Design plan
===========

The gather copy unit (``gcu``) sits in each SM of the shader core and runs asynchronous tensor copies
whose rows are picked by an index list. It is one flat block in ASAP7 at 1.0 GHz, with 13 two-port
register-file macros. The ports, packet formats and transfer rules are in :doc:`interface`, the
request side in :doc:`request_path` and the return side in :doc:`return_path`.

Data flow
---------

A descriptor arrives on the command link as two flits and waits in the descriptor queue. When it leaves
the queue it takes one of eight context slots, and every value that it takes from the configuration is
copied into the slot. The index fetcher reads the index list from shared memory four indices at a time.
Address generation scales each index by the row stride, splits the row into 128-byte line segments, and
marks the bytes past the tensor bounds. The coalescer keeps a window of recent lines, so that segments of
one descriptor that fall into one open line share its L1 request. Each segment takes one tag of the
tracker, which records where its bytes go.

L1 returns each line as two 64-byte beats. The return path reads the tag's record, aligns and swizzles
the beat's 16-byte chunks into the destination word, and stages the word in the 8 KB staging buffer or
passes it straight to the output register. Each write to shared memory carries 64 bytes with byte
enables. The bytes of every completed write are counted for the descriptor, and the counts are posted
to the descriptor's transaction barrier.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - unit
     - function
     - storage
   * - ``gcu_cmd``
     - flit capture, credits, type decode
     - flops
   * - ``gcu_desc_queue``
     - 32 entries of 92 bits, in order
     - 2 x ``fakeregfile_32x46``
   * - ``gcu_config``
     - default strides, swizzle table, enables
     - flops
   * - ``gcu_seq``
     - descriptor pairing, eight context slots
     - flops
   * - ``gcu_index_fetch``
     - index reads, four in flight, four-entry response queue
     - ``fakeregfile_64x64``
   * - ``gcu_addr_gen``
     - bounds, index x stride, line segments, zero positions
     - flops
   * - ``gcu_coalescer``
     - window of ``WINDOW_LINES`` lines, tag allocation, merges
     - flops
   * - ``gcu_tracker``
     - 256 segment records, free tags, per-half links and costs
     - 2 x ``fakeregfile_128x64``
   * - ``gcu_l1_req``
     - four-entry L1 request queue
     - flops
   * - ``gcu_return``
     - beat capture, record decode, permute, bypass, admission
     - flops
   * - ``gcu_stage_buf``
     - 128 words of 64 bytes, one 64-bit lane per macro
     - 8 x ``fakeregfile_128x64``
   * - ``gcu_smem_wr``
     - output register and skid
     - flops
   * - ``gcu_barrier``
     - one byte count per context slot, posts
     - flops

The macros are used only through the wrappers ``gcu_sram_32x46``, ``gcu_sram_64x64`` and
``gcu_sram_128x64``. The clock gate ``ICGx1`` is used only through ``gcu_icg``, and the reset
synchronizer is ``gcu_sync``.

Sizing parameter
----------------

``WINDOW_LINES`` sets the coalescing window, from 8 to 32 lines. The peak rate does not depend on it.
It is the one parameter that moves the size of the design, at about a 41-bit line address, a 3-bit slot
and the entry's state for each line, with a compare of each against every incoming segment.

The planned size was about 50,000 cells. Synthesis gave 71,487 cells at 16 lines and 68,623 at 8, so
the window is set to 8 lines, the value in the range nearest the planned size. The rest of the design
does not scale with the window, so the planned size is corrected to the measured 68,623 cells.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - main clock
     - 1.0 GHz (``func``), SS, 0.63 V, 100 C, 5% OCV on cells and nets, 10% on the macros
   * - scan shift clock
     - 100 MHz (``shift``)
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - hold corners
     - SS and FF
   * - insertion delay
     - at most 350 ps: trunk at most 120 ps, tree at most 230 ps
   * - skew
     - at most 80 ps, macro clock pins included
   * - input delays
     - command 450 ps, shared-memory read data 500 ps, L1 response 550 ps
   * - output delays
     - shared-memory requests and writes 400 ps, L1 requests 550 ps, barrier 450 ps
   * - threshold voltages
     - LVT unrestricted, RVT for flops with setup slack, SLVT at most 32% of cells

Port delays count from the mean clock arrival at the registers. Every output leaves from a register,
and every input but the six that :doc:`interface` lists is captured at its pin, so those port paths
hold only the pin wire and a buffer. With 550 ps of external delay on L1, the port register has
1000 - 550 - 30 = 420 ps for the wire, the input buffer and its setup time, less the 5% derate.

Five of the six inputs steer logic in the cycle in which they arrive. The four ready inputs reach
their request registers and the counters and flags behind them, and ``l1_rsp_valid`` reaches the beat
capture's clock gate and load enables. Each such path holds the pin wire, a few gates and the buffer
tree of a wide load enable. It has the same budget, counted from its own port's input delay.

.. list-table::
   :header-rows: 1

   * - inputs
     - input delay
     - budget to a register, less the 5% derate
   * - ``smem_rd_req_ready``, ``smem_wr_ready``
     - 500 ps
     - 1000 - 500 - 30 = 470 ps
   * - ``l1_req_ready``, ``l1_rsp_valid``
     - 550 ps
     - 420 ps
   * - ``bar_ready``
     - 450 ps
     - 520 ps

Synthesis turns load enables of 8 or more flops into clock gates, so most of these paths end at a
gate's enable. The gate is clocked earlier than its registers by its own delay, and such a path
loses that delay as well. ``scan_en``, the sixth input, is held at
0 in ``func`` and timed in ``shift`` (Clocking).

Clocking
--------

There is one clock, ``clk``, which enters at the north end of the east edge from the SM spine. Most
registers and all wide buses lie west and south of the centre, so the tree has two parts. A trunk
carries the clock from the entry to a root at the centroid of the registers, and a tree is built from
that root only. The macros' clock pins join the register tree, not a separate macro tree, so that a
macro is clocked with the registers that feed it and read it.

The insertion delay is at most 350 ps at every corner. At the slow corner a clock buffer stage costs
25 to 45 ps, so the budget allows about eight stages from the pin to a register. It is spent as
follows. The measured columns are the clock tree stage's estimate in run cts-11, where clock wires are
estimated on M5, and the clock check on sign-off's extraction in signoff-2.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - part
     - budget at SS
     - cts-11 at SS
     - signoff-2 at SS
     - structure
   * - trunk and root
     - 110 ps
     - 106 ps
     - 101 ps
     - ``BUFx16f`` at the pin, about 180 um of wide wire,
       south along the east band and then west, and the tree builder's root buffer
   * - tree
     - 180 ps
     - 143 to 187 ps
     - 
     - one buffer to the centre of the sinks, an H-tree of 8 and 16 branches and 171 leaves of up
       to 32 sinks within 30 um
   * - clock gates
     - 45 ps
     - 26 to 43 ps
     - 
     - one gate for each group of about 12 registers within 40 um, a sink of a leaf like a register
   * - flop clock pin
     - 15 ps
     - 3 to 15 ps
     - 
     - the gated net's wire and the pin's slew
   * - total
     - 350 ps
     - 299 to 368 ps
     - 243 to 321 ps
     -

The stage log lists each level with its count and its arrival at SS (message FLW-0061). The clock
check splits the sign-off figure only into the trunk with the root (101.1 ps) and the tree below it
(219.6 ps).

Every cell of the tree is SLVT. In LVT the same tree arrived about 50 ps later at the slow corner.
The flow estimates clock wires on M5, which read insertion about 30 ps longer than the sign-off's
extraction of the routed wires in signoff-1 (400.3 ps against 369.5 ps).

The tree is built in these steps (``flow/cts.tcl``):

#. The register files' clock pins are taken off the clock net, so that the tree builder does not give
   them a macro tree of their own.
#. Each clock gate's flops are split into groups by k-means on their locations, one group for each 12
   flops, and more groups while a group's bounding box is over 40 um in half-perimeter. A group's
   size has no bound. Each group gets a copy of the gate, placed at its centre and sized for its load
   (``ICGx2`` to ``ICGx4``). No gate then needs a tree of its own, so no gated branch adds levels.
#. The trunk buffer is placed 3 um inside the pin, and the trunk's net runs to the root.
#. The tree builder builds the root net only, with the gates as sinks. Its own balancing of gated
   branches is turned off.
#. Each register file gets a ``BUFx16f`` leaf fed from the net above the nearest ungated leaf, placed
   at its clock pins. Flops that hang on a net feeding clock gates get a buffer of their own, so that
   they arrive with the gated flops.
#. Leaves that arrive more than 40 ps before the 99th percentile of all leaves get ``BUFx4`` delay
   buffers, one for each 20 ps of the difference.
#. The trunk net gets a non-default rule on M4 to M7: 120 nm wide on M4 and M5 and 160 nm on M6
   and M7, the first wide width in the kit's width table and five times the minimum, at 72 nm of
   spacing. The kit forbids widths that are even multiples of the minimum (M4.W.3 to M7.W.3), which
   the trunk's earlier rule of twice the width broke. The port's own net, 3 um long, keeps the
   default rule.
#. The scan chains keep their flops but visit them leaf by leaf, so that most scan links lie within
   one leaf and need no hold buffer.

The global router has no layer range for a single net, so the trunk is routed on M4 to M7 like the
rest of the clock, under its wider rule.

Clock gates are ``ICG`` cells whose test enable is ``scan_en``. The ``func`` mode holds ``scan_en``
at 0 by case analysis. In the ``shift`` mode ``scan_en`` is a timed input with the scan ports' budget
(0 to 2 ns of the 10 ns period), since it falls after the last shift edge and must reach every ``SE``
pin and clock gate before the capture edge, and rise again after it. Its tree is checked for setup
and hold there. The flow keeps the tree out of the 1 ns repair. The ECO stage then times it for hold,
and on each leaf net where an enable has less than 10 ps of hold slack, that enable and the others
within 25 ps get one delay cell (``HB1xp67`` or ``HB4xp67``) in front of them. Before that fix, flops
beside the ``scan_en`` pin whose clock arrives late missed hold by up to 41.5 ps at SS in the base
revision and 17.7 ps at FF in the strip (scan-en-1, scan-en-s1).

The macros need 50 ps of hold on their inputs at every corner. The inputs of every macro come from
registers, and about five hold buffers an input are planned at the macro pin edges.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide. Shared memory is the west neighbour, so
the index-read and write ports take the west edge. The L1 ports take the south edge, the command link
and scan the north edge, and the barrier port and the clock entry the east edge. No north or south pin
sits in the eastern tenth of its edge, so that the strip revision can give up an east band without
moving them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - south band, about 10 um deep, western 90%
     - L1 response pins and their flops (a placement region) from the west corner to about 75% of
       the width, then the L1 request pins and queue
   * - west strip, 4.3 um wide, beside the staging buffer
     - shared-memory write data and byte-enable registers, next to their pins (a placement region)
   * - west third, north of the south band
     - staging buffer: two columns of four macros with their pins facing each other across a channel
       of about 20 um that holds the decode, permute, lane and output registers; the lanes run
       north-south in order, so each macro's read data goes straight west to the write pins
   * - centre-west, north of the south band
     - tracker macros, pins facing west to the decode stage; link and cost tables beside them
   * - centre
     - address generation, coalescer, context table
   * - north-west
     - index buffer macro, near the index-read pins
   * - north, centre
     - descriptor queue macros, command flops, configuration
   * - east band, about 12% of the width
     - no macros, no fixed cells, no channel blockages; barrier flops by the east pins

Macros are placed R0 or MY, so their pins face east or west. The channels at the pin edges of the
macros outside the staging buffer get soft placement blockages. The staging buffer's channel gets only a
partial blockage that caps its density near 60%, because the return path's registers must sit in it.

The strip revision is built from the frozen netlist. It gives up an east band of about 9.3% of the
width, which raises utilization from 49% to 54%. The east pins and the clock entry move in with the
edge in the same order, and every west, north and south pin keeps its layer and coordinates. Placement,
the clock tree and routing are redone.

Pins and frontage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - edge
     - pins
     - layers
     - frontage
   * - west
     - 735
     - M4, M6
     - 184 um, so one pin every 0.25 um, five M4 tracks
   * - south
     - 575
     - M5, M7
     - the western 90% of 122 um, one pin every 0.19 um, four M5 tracks
   * - north
     - 195
     - M5, M7
     - the western 90%
   * - east
     - 36
     - M4, M6
     - barrier pins, ``clk`` and ``rst_n`` at the north end

Area
~~~~

The synthesized netlist at 8 lines has 68,623 cells and 12,868 um2, of which 3,247 um2 are the
macros (ten ``fakeregfile_128x64`` of 281 um2, one ``fakeregfile_64x64`` of 234 um2 and two
``fakeregfile_32x46`` of 102 um2). A synthesis run that keeps each unit as a module of its own
(``make synth-units``) divides it as follows. Its total is 1.9% above the flat netlist's, because
logic is not shared across unit boundaries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - area (um2)
     - of which macros (um2)
   * - ``gcu_tracker``
     - 27,915
     - 4,361
     - 562
   * - ``gcu_stage_buf``
     - 9,751
     - 3,547
     - 2,248
   * - ``gcu_return``
     - 7,044
     - 979
     -
   * - ``gcu_seq``
     - 5,776
     - 800
     -
   * - ``gcu_addr_gen``
     - 5,152
     - 703
     -
   * - ``gcu_coalescer``
     - 4,120
     - 657
     -
   * - ``gcu_smem_wr``
     - 2,885
     - 454
     -
   * - ``gcu_barrier``
     - 2,646
     - 352
     -
   * - ``gcu_index_fetch``
     - 2,616
     - 611
     - 234
   * - ``gcu_l1_req``
     - 835
     - 121
     -
   * - ``gcu_config``
     - 661
     - 85
     -
   * - ``gcu_cmd``
     - 258
     - 40
     -
   * - ``gcu_desc_queue``
     - 209
     - 184
     - 204
   * - ``gcu_sync`` and top level
     - 70
     - 5
     -
   * - total
     - 69,938
     - 12,899
     - 3,247

The outline is fixed, because the SM top places the block by its abstract. It was sized once, in the
floorplan of the release 1.0 build (eco-8 and eco-s3), for the routed design at 49% (54% for the
strip), counting cells, tap cells and macros and leaving out fill. Scan replacement, the clock tree,
hold buffers and timing repair grow the cell area from synthesis to the routed database, by a factor
of 1.079 from the synthesized cells (at the size of their scan flops) to global route in grt-2.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - synthesized cells, at the size of their scan flops (um2)
     - 10,929.5
     - 10,929.5
   * - expected routed cells, times 1.079 (um2)
     - 11,792.9
     - 11,792.9
   * - macros (um2)
     - 3,247.3
     - 3,247.3
   * - tap and end cells (um2)
     - 175.9
     - 166.8
   * - core, width x height (um)
     - 143.964 x 215.730
     - 130.518 x 215.730
   * - die, with 1.080 um of margin (um)
     - 146.124 x 217.890
     - 132.678 x 217.890
   * - die area (um2)
     - 31,839
     - 28,909
   * - expected utilization
     - 48.99%
     - 54.01%

The base core height is a whole number of rows and was chosen at 1.5 times the width. Both widths
are whole numbers of sites. The flow takes the core sizes as fixed figures, and the utilization check
on the final database judges the fit (49.25% and 54.01% in release 1.0).

Power grid
----------

The supply enters over the M9 straps, which are the block's pins and run over the full height of
the core. M1 and M2 carry the follow-pin rails. Straps on M5 and M6 feed the rails, M7 straps feed
M5 and M6, and M8 and M9 form a dense mesh that carries only the supply. Each register file has a
grid of its own that meets its M4 rails with M5 straps and takes their current up through M6 and M7
to the M8 mesh. Signals use M2 to M7.

Current
~~~~~~~

The static drop must stay within 2% of 0.7 V, 14 mV on each rail, with the block fed over its M9
pins. The grid is sized for 137 mW, which is 196 mA on each rail. Each macro draws its Liberty power
(5.5 mW) and the specification's 2 mW for a 128x64 macro or 1 mW for a smaller one. The standard
cells draw the rest.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current (mA)
     - area (um2)
     - density (uA/um2)
   * - ``fakeregfile_128x64``, each of 10
     - 7.5
     - 10.7
     - 281
     - 38
   * - ``fakeregfile_64x64``
     - 6.5
     - 9.3
     - 234
     - 40
   * - ``fakeregfile_32x46``, each of 2
     - 6.5
     - 9.3
     - 102
     - 91
   * - standard cells
     - 42.1
     - 60
     - 30,470
     - 2.0
   * - block
     - 137.0
     - 196
     - 33,714
     - 5.8

The register files draw 70% of the current from 10% of the core, and the descriptor queue's macros
draw theirs at 45 times the density of the logic. They set the grid. At 2 uA/um2 the follow-pin
rails and the M5 and M6 straps under the logic drop less than 1 mV, by hand. A single cell of high
power is the exception, since the 18 nm rails (28 ohm/um for M1 and M2 together) must carry its
current to the next M5 strap.

Budget
~~~~~~

The flow aims at 10.5 mV (1.5%) in its own analysis on the placed database. The other 3.5 mV cover
the changes up to the routed database: the clock tree, the repair buffers and the workload's
activity. The 10.5 mV are shared along the path from the descriptor queue's macros to the M9 pins.
The measured share of each layer group is the drop that disappears when the analysis sets that
group's resistance to nearly zero (run ir-share).

.. list-table::
   :header-rows: 1

   * - layers
     - budget (mV)
     - share at ``u_desc_queue.u_ram_low``, VSS (mV)
     - share at ``u_index_fetch.u_ram``, VDD (mV)
   * - M4 rails, V4 and the M2 to M4 stacks
     - 4.0
     - 3.2
     - 2.9
   * - M5, V5
     - 1.5
     - 0.5
     - 0.9
   * - M6, V6
     - 1.5
     - 0.7
     - 0.9
   * - M7, V7
     - 1.0
     - 0.5
     - 0.5
   * - M8, V8
     - 1.5
     - 0.5
     - 1.5
   * - reserve
     - 1.0
     -
     -
   * - total
     - 10.5
     - 4.7
     - 5.9

The entry into the macro takes the largest share. The analysis feeds a macro's current into each of
its M4 rails at the macro's centre line. A rail is 0.096 um wide (5.1 ohm/um), and a crossing with
a 0.12 um M5 strap holds two V4 cuts (5.9 ohm), so most of a rail's current leaves through the two or
three straps nearest the centre. A ``fakeregfile_32x46`` has 11 rails of each net carrying 0.85 mA
each. With a strap pair every 1.08 um, the entry costs about 3 mV. The larger macros have 18 or 44
rails of each net, and a pair every 2.16 um gives the same share. M5 straps of 0.216 um take the
kit's bar vias and cut the share by 1.1 mV (run ir-wide). They were left out, so that every via in
the grid keeps a form that the former grid used and that the DRC of signoff-1 accepted.

Each M5 strap over a macro meets an M6 strap every 2.16 um (32x46) or 4.32 um (the others) with two
bar cuts, 0.74 ohm. The M6 straps carry the current at most 2.2 um sideways to M7 straps that run
over every macro, two pairs on each, with 28 cuts to a crossing (0.29 ohm). The core grid's M5 to
M7 stop at a macro grid, so these M7 straps are the macro's only way to the M8 mesh. M7 at 0.544 um
(0.74 ohm/um) meets M8 every 5.4 um, which keeps its share near 0.5 mV.

The M8 straps are 1.6 um wide and 5.4 um apart for each net, and the M9 straps 1.6 um and 10.8 um, so
no M8 strap carries current more than 5.4 um to a pin. The M8 and M9 straps of the two nets stand
1.1 um and 3.8 um apart, above the deck's 1.0 um for wide straps. The core's M7 straps move from
21.6 um to 10.8 um for the logic between the macros.

Grid
~~~~

Track shares count both nets.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch for each net (um)
     - area
     - tracks taken
   * - M1, M2
     - 0.018
     - 0.54
     - rows
     - follow-pin rails
   * - M5
     - 0.12
     - 5.4
     - core
     - 5.8%
   * - M6
     - 0.288
     - 5.4
     - core
     - 12.4%
   * - M7
     - 0.544
     - 10.8
     - core
     - 13.0%
   * - M5
     - 0.12
     - 2.16 (1.08 over ``fakeregfile_32x46``)
     - register files
     - 14.4% (28.9%)
   * - M6
     - 0.288
     - 4.32 (2.16 over ``fakeregfile_32x46``)
     - register files
     - 15.6% (31.1%)
   * - M7
     - 0.544
     - 4.32
     - register files
     - 32.6%
   * - M8
     - 1.6
     - 5.4
     - core
     - 59%, supply only
   * - M9
     - 1.6
     - 10.8
     - core, block pins
     - 30%, supply only

The macro grids cover each macro and its 0.54 um halo. Vias between M6 and M7 use a cut pitch of
0.078 um and vias between M8 and M9 0.114 um, as the kit's deck needs.

Results
~~~~~~~

The flow's own analysis (OpenROAD's ``analyze_power_grid``) computes the instance power in the timer
at the slow corner with a global activity of 0.25, 42.1 mW in the cells and 137.0 mW in all with the
specification's macro figures, and feeds the grid from the M9 straps.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - VDD
     - VSS
     - worst point
   * - ir-before
     - placed, former grid (21.6 um on M7 to M9)
     - 41.4 mV (5.91%)
     - 39.0 mV (5.57%)
     - ``u_desc_queue.u_ram_low``
   * - ir-after
     - placed, this grid
     - 6.6 mV (0.94%)
     - 8.3 mV (1.18%)
     - clock gate ``u_smem_wr.u_gate_output``
   * - ir-routed
     - routed in signoff-1, rebuilt with this grid
     - 6.0 mV (0.86%)
     - 4.7 mV (0.67%)
     - ``u_index_fetch.u_ram``, ``u_desc_queue.u_ram_high``
   * - signoff-2
     - sign-off's own check on the routed base revision, at the workload's 130.7 mW
     - 8.7 mV (1.25%), the worse rail
     -
     -

With the former grid, ir-routed read 5.56% and 5.88% where signoff-1 measured 5.74% and 6.04%, so the
flow's analysis reads about 3% of its value below sign-off. Before and after, the drop around the
descriptor queue (VSS) is in runs/base_ir_before_queue.png and runs/base_ir_after_queue.png. The
kit's DRC deck, run on the supply wiring alone, found no class of error that the former grid did
not have, and removed its M8 and M9 spacing errors (straps 0.8 um apart). The block's drop uses 62%
of the specification's 2% on the worse rail, which leaves the rest for the SM top.

Reset
-----

``rst_n`` resets the whole unit. It is synchronized by two flops and distributed by a registered
stage, and every register is reset synchronously, since the ASAP7 scan flops have no asynchronous reset.
:doc:`interface` gives the reset's timing, its minimum length and what it discards.

Test
----

Every flop is a scan flop. The flow swaps the flops for scan flops after the floorplan and stitches them
by placement into 32 chains, balanced within one flop, with no chain ending on the first stage of the
reset synchronizer. The chains invert, since ``SDFHx1`` has only an inverted output.

Power
-----

Release 1.1 lowers the power that the implementation controls, at the outline, pins, function and
timing views of release 1.0. The figure is the sign-off command's power outside the register files
(its clock, sequential and combinational groups) on the bench's workload window at TT: 36.11 mW in
the base revision and 35.13 mW in the strip in release 1.0 (signoff-7, signoff-s3). The goal of the
release is at least 20% less, at most 28.9 mW and 28.1 mW, and each revision's sign-off
configuration holds it as a goal. runs/power-1.rst breaks the 1.0 figure down and gives the
reasons for the changes below; runs/power-2.rst gives the runs that judged them and the figures
before and after.

The changes, with the report each rests on:

#. RTL (commit ``15ca444``). The tracker's ``free``, ``done`` and cost tables (2,048 flops) were
   clocked in every cycle and changed at under 0.4% of their edges: they are now clocked through
   one RTL gate for each group of 16 tags, which opens only in a cycle that can write the group or
   in reset. The address generator's four stages and the coalescer's head register loaded in every
   cycle without a stall, while their rows were valid in 43% of the window: each now loads only a
   valid row. The configuration's stride words and swizzle mode take their reset through their
   enable, so that synthesis gives them a gate. The function is unchanged and the bench passes
   unchanged (:doc:`verification`, Release 1.1).
#. Clock tree. The tree builder's dummy loads (128 cells clocked in every cycle that drive
   nothing) are left out. The clock gates are LVT, the rest of the tree SLVT. Gates are sized up
   at the tree stage until their registers see at most 60 ps of clock slew at SS, so that no slow
   gate sets the balance target late. The leaf balance puts each delay as high in the tree as all
   the leaves below need it, instead of a chain in front of every early leaf.
#. ECO stage. No gate is held below the size its registers' slew asks for; the skew that an
   upsized gate adds is taken back by delay buffers in front of early leaf drivers.
#. Finish stage (release 1.3). An RVT flop draws about 6% less internal power than the LVT flop of
   the same footprint, and its clock-to-output is 18 to 25 ps longer at SS. Every flop whose data
   pins all have 30 ps of setup and 5 ps of hold slack is moved to RVT, and one that then ends a
   path under 12 ps of setup or 5 ps of hold slack, or whose weaker output drives a pin of its net
   over 310 ps of slew at SS, is moved back. No cell moves and no wire changes.
   The new synthesis of release 1.3 mapped the tracker's link-table read differently and added about
   1 mW to the groups above (runs/release-1.3.rst), which this step takes back.

Tried and not kept: sharing one balance chain between up to 8 leaf drivers of one parent net
(more skew and hold repair, cts-e0 to cts-e2), LVT leaf buffers (the strip's leaves spread and
needed twice the balance buffers, cts-s5), and keeping the dummy loads with LVT leaves (cts-s6).

The clock margins of release 1.0 were thin, so the design keeps its own margins inside the
specification's limits, and the ECO stage works to them:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - design margin
     - release 1.0
   * - clock pin slew at TT
     - 60 ps
     - 58 ps
     - 57.9 ps base, 59.9 ps strip
   * - skew at SS (latest less earliest register clock)
     - 80 ps
     - 76 ps
     - 77.3 ps base, 52.5 ps strip
   * - insertion at every corner
     - none in the limits
     - 350 ps
     - 320.8 ps base, 288.5 ps strip (SS)

A gate is upsized while its worst register reads over 60 ps at SS (about 49 ps at TT), and a gate at
the strongest size is copied above 68 ps at SS (55 ps at TT). No register may be clocked more than
75 ps of late-derated arrival before the latest at SS, which is 71.4 ps midway between the early
and late arrival, as the skew is judged, and 4.6 ps inside the 76 ps margin. The sign-off
extraction reads the skew up to 2.5 ps above the ECO stage's own.

Power report
~~~~~~~~~~~~

The flow reports the same figure on any stage database, so that a change can be judged at placement
or after the clock tree without a sign-off run. ``make power-report VARIANT=base STAGE=cts`` writes
``build/gcu/VARIANT/power_STAGE.rpt``, where ``STAGE`` names the database (``placed``, ``cts``,
``grt``, ``routed``, ``eco`` or ``final``). The target runs no stage and fails when the database is
missing. ``POWER_SPEF`` names a SPEF to read. Without it the parasitics are estimated from placement,
with clock wires on M5 as in the clock tree stage.

The activity comes from the database's own netlist, which OpenROAD writes without tap, fill and
decap cells. Verilator builds it with the kit's cell models, rewritten as for the scan flush with
100 ps on each flop output, the register-file models and the bench of ``design.json``. The build
takes about 14 minutes with four jobs and is kept while its sources are unchanged. The workload run
(``+test=workload +period_ns=1``) runs twice. The first must pass, and its ``FIGURE workload_from_ns``
and ``FIGURE workload_to_ns`` lines give the window. The second dumps the DUT to a VCD from the first
edge of the window and stops at the last, because Verilator ignores ``$dumpoff``. The VCD must span
exactly the window. The bench reads ``WINDOW_LINES`` from the checkout's ``rtl/gcu.v``, so a database
of another commit must have the same window depth (8 lines in every release so far).

``flow/power_report.tcl`` reads the database with the TT Liberty of the kit and of the register
files, the functional constraints (with propagated clocks from ``cts`` on), the parasitics and the
VCD. Each instance goes into one group, as in the sign-off command's figures:

.. list-table::
   :header-rows: 1

   * - group
     - instances
   * - clock
     - every instance with an output on the clock network: tree and balance buffers, clock gates,
       and the tree builder's dummy loads
   * - sequential
     - the other registers
   * - register files
     - the 13 macros, at their Liberty power alone, without the specification's 2 mW or 1 mW
   * - combinational
     - every other cell with a Liberty view

The report gives each group's internal, switching and leakage power, the line
``POWER stage=STAGE clock=X sequential=Y combinational=Z outside_register_files=X+Y+Z`` in mW, and a
``COUNTS`` line with the clock gates, clock buffers, dummy loads, hold buffers (``hold*``) and flops.
It fails when the VCD gives fewer than 90% of the flop outputs their activity, when a driver with a
load has no parasitics, or when the groups do not add up to the timer's total.

It was run on release 1.0's final database (signoff-7) with the ECO stage's extraction ``eco.spef``,
which is the sign-off's TT extraction apart from its date. There the VCD gives 270,892 pins their
activity and leaves none to propagation, and every group is within 0.5% of the sign-off's. The
difference in the sequential and combinational groups was not traced. The same netlist with
estimated parasitics reads 0.2% less in all three groups together, with the clock group 1.1% higher
and the combinational group 1.5% lower. The clock tree stage's database reads 1.1% below the
sign-off's, mostly in the combinational group (0.26 mW against the final database with estimated
parasitics), where the final database has 896 more cells, 776 of them hold buffers.

.. list-table:: Power outside the register files on release 1.0's databases (base, TT, mW)
   :header-rows: 1

   * - database and parasitics
     - clock
     - sequential
     - combinational
     - all three
   * - sign-off command, final, TT extraction (signoff-7)
     - 12.642
     - 12.585
     - 10.883
     - 36.110
   * - power report, final, ``eco.spef``
     - 12.642
     - 12.564
     - 10.836
     - 36.042
   * - power report, final, estimated
     - 12.780
     - 12.529
     - 10.673
     - 35.983
   * - power report, cts, estimated
     - 12.730
     - 12.556
     - 10.416
     - 35.702
   * - power report, placed, estimated
     - 0.721
     - 10.865
     - 9.872
     - 21.457

Before the clock tree the clock is ideal. The clock group then holds only the 761 clock gates of
synthesis, the gated clock nets carry no wire, and the net from the clock port to the gates and to
the flops clocked directly is driven by the port and counted in no group. The flops' clock pins
also see an ideal edge, which lowers the sequential group. A report on the placed database therefore
compares placements with each other and does not estimate the final figure.

RTL freeze
----------

The RTL was first frozen as of commit ``b319ed9``, which set ``WINDOW_LINES`` to 8 to bring the design
nearest its planned size (see Sizing parameter). Release 1.1 changed it for power, for the reasons
of runs/power-1.rst given above, as of commit ``15ca444``. Release 1.2 mended the admission bound
for two failing tests (:doc:`return_path`, Admission) as of commit ``fa583dd``. Release 1.3 capped the
finish bound for two more, as of commit ``75f5fc1``. Release 1.4 widened the counts of outstanding
halves for one more (:doc:`return_path`, Costs), and the RTL is frozen again as of commit
``0b54974``. A later RTL change needs a reason from a report, a review or a failing test, and the
strip revision is built from this netlist.
