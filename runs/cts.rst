Clock tree runs of the base revision
====================================

The clock enters at the north end of the east edge, and 17,262 flops, 793 clock gates and the clock
pins of 13 register files lie below it. The tree stage (``flow/cts.tcl``) was run eight times on the
``place-3`` database before the one that the routing runs start from. Figures are at the slow corner,
with parasitics estimated from placement, from the stage log and its reports.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sinks from (ps)
     - to (ps)
     - hold WNS after the tree (ps)
     - hold buffers
     - result
   * - cts-1
     - stock tree, register files on the tool's own macro tree
     - 233
     - 663
     - -242
     - 15,572
     - stopped, RSZ-0060 (buffer limit)
   * - cts-2
     - each register file on a leaf buffer of its own
     - 233
     - 604
     - -189
     - not run
     - stopped by hand
   * - cts-3
     - the five 512-flop and one 433-flop clock gates copied, one copy for each 32 flops
     - 289
     - 437
     - not run
     - not run
     - trial on a scratch database
   * - cts-4
     - the tool's gated-branch balancing off, leaves balanced by delay buffers
     - 303
     - 730
     - not run
     - not run
     - stopped, 18,000 delay buffers
   * - cts-5
     - clock wire estimate on M5 after every reading of the constraints
     - 190
     - 560
     - -170
     - 2,163
     - hold WNS -142 ps
   * - cts-6
     - nets that feed clock gates left out of the balancing
     - 215
     - 418
     - -116
     - 15,042
     - hold WNS -95 ps
   * - cts-7
     - flops on nets that feed clock gates moved to a buffer of their own
     - 352
     - 420
     - -79
     - 13,581
     - hold WNS -42 ps, 12,056 endpoints
   * - cts-8
     - scan chains ordered by clock leaf
     - 352
     - 420
     - -79
     - 9,853
     - hold met, setup WNS -31.7 ps, equivalence failed
   * - cts-9
     - a chain's last link moves only a buffer that drives its port alone
     - 352
     - 420
     - -79
     - 9,853
     - hold met, setup WNS -28.9 ps

The stock tree (cts-1) put the register files on a macro tree of their own and clocked their pins up to
430 ps after the flops, and hold repair ran out of buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 793 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3157 sinks.
   [ERROR RSZ-0060] Max buffer count reached.

Even with the register files on leaves of their own (cts-2), the tree builder balanced the gated
branches by adding seven ``BUFx16f`` delay buffers (``delaybuf_93_clk`` to ``delaybuf_99_clk``) at
the top of the ungated tree, which overshot. The clock gates of 512 flops had a tree of four levels
below them, which set the latest arrival. Copying those gates (cts-3) took one level off.

With the tool's gated-branch balancing off, the leaves are balanced by the stage itself, with
``BUFx4`` delay buffers ahead of each leaf that arrives more than 40 ps before the 99th percentile.
Three faults in that step were found and fixed in turn. The constraints source the platform's clock
wire estimate of 51 ohm/um, which had replaced the M5 estimate (cts-4). Nets that feed clock gates
were balanced as leaves and delayed whole gated branches (cts-5). Such nets also carry some flops,
which were then left early (cts-6), so those flops now get a buffer of their own (cts-7).

After cts-7, 12,056 endpoints still failed hold, mostly scan links, because the chains were
stitched by location and crossed from one leaf to another at almost every link. Ordered by clock
leaf (cts-8), 15,390 scan inputs were moved and 4,094 endpoints failed, all of which hold repair
fixed::

   [INFO FLW-0081] scan chains ordered by clock leaf, 15390 scan inputs moved
   [INFO RSZ-0046] Found 4094 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9853 hold buffers.
   [INFO FLW-0043] placed clock tree: setup WNS -31.7 ps, TNS -750.7 ps, hold WNS 6.4 ps, TNS 0.0 ps, SLVT 0.4%

The latest leaf arrives at about 420 ps at the slow corner, so insertion misses the 350 ps limit by
about 70 ps. The gated branches set it: the clock gates sit below a four-level tree and have one or
two levels of their own. The worst setup path after hold repair runs from ``l1_req_ready`` into a
clock gate's enable, whose clock arrives about 170 ps before the flops' and which now carries two
hold buffers.

The sign-off equivalence check (``signoff run --only equiv``) failed on the cts-8 database::

   FAIL  equiv        5 of 6 items passed, 171 s
           fail registers: 182 of 17262 registers' next states differ from the synthesised netlist:
           u_coalescer.entry_count[0][2], u_coalescer.entry_count[0][3], ...

The same check passed on the placed database, on a copy with only the clock gates copied, and on a
copy of the tree stage without the new scan order, and failed with it. When a chain's last flop
changed, the pin that fed ``scan_out`` was moved to the new last flop. That pin was found through a
repair buffer that also drove logic, and the logic moved with it. The pin that moves is now the port
itself or the input of the port's own buffer, and the stage stops if the port has no buffer of its own.
The check passed on the tree stage's database after the fix. Pin swapping and gate cloning in
``repair_timing`` were turned off while the cause was sought; they are still off.
