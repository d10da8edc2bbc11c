Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault below
was shown with a failing case, and the plan was changed as given. A second reading of the plan found
cases S1 to S5, which the specification settles. Each row names the testbench run (``+test=NAME``) or
flow run that covers it. :doc:`verification` gives the runs and their results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 32-byte rows at a 32-byte stride with indices 8 to 11 lie in one line, but a record held only
       two segments, so a second tag and a second L1 request were needed. Four repeats of one index
       failed alike.
     - high
     - One segment per tag. Later segments of a line link behind its leader, up to four a line and
       four writes a half. Past the caps the line is requested again.
     - ``merge`` (counts L1 requests per line)
   * - R2
     - Two descriptors with different barriers share index 9. The second one's row merged into the
       first one's line and was counted to the wrong barrier with the wrong swizzle.
     - high
     - The window matches on line address and descriptor slot.
     - ``merge``
   * - R3
     - The window entry closed in the handshake cycle of the first beat, but the tag reached the
       coalescer a cycle later. A merge in between was missed by the first half, and its barrier never
       completed.
     - high
     - The tag goes to the coalescer from the pin flop in the handshake cycle, and the close registers
       at the next edge. The follower's record and link are written at the same edge.
     - coalescer model (:doc:`models`), ``close_race``, ``merge`` (the first follower of a half in
       the capture cycle, in every window entry)
   * - R4
     - A repeated aligned row merged into one tag needed two words through the same lanes in one cycle,
       and one copy was lost.
     - high
     - One pass of decode, permute and buffer write for each segment. A segment that crosses a tile
       word uses disjoint lanes in one pass.
     - ``merge``
   * - R5
     - After one two-write beat or one cycle of write back-pressure, admission counted every undecided
       beat at two writes behind a slow buffer path, and aligned traffic settled at half rate.
     - high
     - Decode in the record's read cycle, the output register loaded from the macro's read data, and
       undecided beats counted at the highest cost among outstanding halves.
     - ``workload``, ``split_stall``
   * - R6
     - A descriptor selects default stride 0, and a configuration packet then changes it before the
       descriptor's later rows are generated.
     - high
     - Every value a descriptor takes from the configuration is copied into its context at dequeue.
     - ``config``
   * - R7
     - Two index reads on consecutive cycles return 128 bits a cycle into a 64-bit write port, and the
       second response was lost.
     - high
     - At most four reads in flight. Responses wait in a four-entry queue that drains at 64 bits a
       cycle.
     - ``index``
   * - R8
     - The buffer and tracker macros, flush with the south edge, left no frontage for the 524 L1
       response pins and their flops.
     - medium
     - A south band about 10 um deep along the western 90% holds the L1 pins and flops.
     - floorplan check, global-placement congestion map
   * - R9
     - The buffer channel was both the home of the return-path registers and under a soft blockage.
       Pushed east, 1,805 nets would cross the east macro column on M6, which has about 1,810 free
       tracks.
     - medium
     - No soft blockage in the buffer channel, only a partial blockage that caps its density near
       60%.
     - placement density map; no global-route overflow in grt-1 and route-2 (runs/runs.rst)
   * - S1
     - A half-1 beat of a line whose first two segments have no bytes in that half walks them anyway,
       so its last words arrive after edge 8. A beat that costs one write but four passes is booked at
       one.
     - high
     - Separate links for each half, so that a walk visits only segments with bytes in its half. The
       cost of a half is its number of writes, never less than its passes.
     - ``split_stall``
   * - S2
     - A merge in the cycle after a first beat's capture raises that beat's cost after admission has
       booked it, and moves a half between cost counts after the beat has left them.
     - high
     - The cost read forwards that follower. A half whose beat was captured is not moved between
       counts. A merge that would raise the cost that recent decisions counted with is held until
       those decisions have expired.
     - coalescer model (:doc:`models`), ``close_race``
   * - S3
     - With ``bar_ready`` held low, byte counts grow past the 16 bits of ``bar_bytes``, and a ninth
       descriptor finds no free counter.
     - high
     - One count for each context slot, freed only after its last post. Admission stops while any
       count is at 32,768 bytes or more.
     - ``errors``
   * - S4
     - A zero beat for an out-of-bounds row waits for a free admission cycle, and under full-rate
       traffic none comes.
     - medium
     - A zero beat that has waited 16 cycles takes the next admission cycle.
     - ``zero_starve``
   * - S5
     - After a long write stall, admission that resumed at one beat a cycle kept the words buffered
       during the stall in front of every later beat, about 100 cycles after its transfer.
     - high
     - The rule binds every beat with no write stalled at edge -2 and from edge 0 to edge 9 around
       its transfer at edge 0. After a stall, admission holds off until the buffered words
       leave room for it.
     - ``split_stall`` (every beat checked, none exempted while the buffer drains)

The clock insertion estimate (about 300 to 330 ps against 350 ps) and the IR drop, which depends on
strap widths and pitches, were not shown as faults in the review. The first routed sign-off
(runs/signoff-1.rst) measured 369.5 ps of insertion at the slow corner and 6.04% of drop. After the
designed clock tree and the denser power grid, the release runs (runs/release-1.rst) measured
320.8 ps of insertion and 1.25% of drop in the base revision (signoff-6), and 288.5 ps and
1.48% in the strip (signoff-s2).
