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
     - LVT unrestricted, SLVT at most 32% of cells

Port delays count from the mean clock arrival at the registers. Every input is captured at its pin and
every output leaves from a register, so a port path holds only the pin wire and a buffer. With 550 ps
of external delay on L1, the port register has 1000 - 550 - 30 = 420 ps for the wire, the input buffer
and its setup time, less the 5% derate.

Clocking
--------

There is one clock, ``clk``, which enters at the north end of the east edge from the SM spine. Most
registers and all wide buses lie west and south of the centre, so the tree has two parts. A trunk
carries the clock from the entry to a root at the centroid of the registers, and a tree is built from
that root only. The macros' clock pins join the register tree, not a separate macro tree, so that a
macro is clocked with the registers that feed it and read it.

The insertion delay is at most 350 ps at every corner. At the slow corner a clock buffer stage costs
25 to 45 ps, so the budget allows about eight stages from the pin to a register. It is spent as
follows. The measured column is the clock tree stage's estimate in run cts-10, where clock wires are
estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - part
     - budget at SS
     - cts-10 at SS
     - structure
   * - trunk
     - 80 ps
     - 70 ps
     - ``BUFx16f`` at the pin, about 190 um of wire under a rule of twice the width and spacing,
       south along the east band and then west
   * - root and tree
     - 210 ps
     - 185 to 236 ps
     - the tree builder's root buffer, one buffer to the centre of the sinks, an H-tree of 8 and
       16 branches and 174 leaves of up to 32 sinks within 30 um
   * - clock gates
     - 45 ps
     - 26 to 43 ps
     - one gate for each cluster of at most 12 registers, a sink of a leaf like a register
   * - flop clock pin
     - 15 ps
     - 3 to 9 ps
     - the gated net's wire and the pin's slew

The stage log lists each level with its count and its arrival at SS (message FLW-0061). In cts-10 the
registers' clock pins arrived from 300.8 to 357.8 ps on this estimate.

Every cell of the tree is SLVT. In LVT the same tree arrived about 50 ps later at the slow corner.
The flow estimates clock wires on M5, which read insertion about 30 ps longer than the sign-off's
extraction of the routed wires in signoff-1 (400.3 ps against 369.5 ps).

The tree is built in these steps (``flow/cts.tcl``):

#. The register files' clock pins are taken off the clock net, so that the tree builder does not give
   them a macro tree of their own.
#. Each clock gate with more than 12 flops is copied, one copy for each group of at most 12 flops found
   by k-means on their locations, and each copy is placed at its group's centre and sized for its load
   (``ICGx2`` to ``ICGx4``). No gate then needs a tree of its own, so no gated branch adds levels.
#. The trunk buffer is placed 3 um inside the pin, and the trunk's net runs to the root.
#. The tree builder builds the root net only, with the gates as sinks. Its own balancing of gated
   branches is turned off.
#. Each register file gets a ``BUFx16f`` leaf fed from the net above the nearest ungated leaf, placed
   at its clock pins. Flops that hang on a net feeding clock gates get a buffer of their own, so that
   they arrive with the gated flops.
#. Leaves that arrive more than 40 ps before the 99th percentile of all leaves get ``BUFx4`` delay
   buffers, one for each 20 ps of the difference.
#. The trunk net gets a non-default rule of twice the width and twice the spacing on M4 to M7. The
   port's own net, 3 um long, keeps the default rule.
#. The scan chains keep their flops but visit them leaf by leaf, so that most scan links lie within
   one leaf and need no hold buffer.

The global router has no layer range for a single net, so the trunk is routed on M4 to M7 like the
rest of the clock, under its wider rule.

Clock gates are ``ICG`` cells whose test enable is ``scan_en``. The ``shift`` mode holds ``scan_en``
at 1 by case analysis, and ``func`` holds it at 0.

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

The outline is sized for the routed design at 49% (54% for the strip), counting cells, tap cells
and macros and leaving out fill. Scan replacement, the clock tree, hold buffers and timing repair
grow the cell area from synthesis to the routed database. In signoff-1 (16 lines) the synthesized
cells, counted at the size of their scan flops, took 11,353 um2 and the routed cells 13,602 um2, a
growth of 1.198. The floorplan stage applies that factor to the synthesized cell area, adds the
macros and the tap cells, and sets the core at 1.5 times as tall as it is wide.

Power grid
----------

M1 carries the follow-pin rails. Straps run on M5 and M6, M5 also over the macros, where it meets their
M4 rails. Sparse straps run on M7, and an M8 and M9 mesh sits above, whose M9 straps are the block's
supply pins. Signals use M1 to M7 only.

The static drop must stay within 2% of the supply on each rail, with the block fed over its M9 pins.
The analysis adds 2 mW for each ``fakeregfile_128x64`` and 1 mW for each smaller macro to the
workload's power, 22 mW of macros in all. At the typical corner's 0.7 V, 2% is 14 mV.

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

RTL freeze
----------

The RTL is frozen as of commit ``be13e40``. The first routed sign-off of the base revision
(runs/signoff-1.rst) left no miss whose cause lies in the RTL, and the review cases S1 to S5 are met
by it. A later RTL change needs a reason from a report, a review or a failing test, and the strip
revision is built from this netlist.
