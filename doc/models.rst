Protocol models
===============

Two Murphi models check the ordering and replay rules of the unit before the coalescer and tracker
RTL is written. ``model/gcu_messages.m`` is a model of the messages: command flits and credits,
descriptors and their context slots, tags and the two halves of each line request, shared-memory
writes and barrier posts. Every component moves one message at a time in any order, and a message
that its receiver's state does not expect stops the check. ``model/gcu_coalescer.m`` is a model of
the coalescer, the tracker and the front of the return path, one rule firing for each clock edge,
with the window, the segment records, the per-half links, the cost table, the free tags, the close
from the return path and the admission counts of outstanding halves per cost.

Both are checked by rumur at the smallest sizes at which requests collide. Each model is run in a
few configurations, which change only its constants, and each configuration stays under five minutes.

Running
-------

``make model`` runs every configuration outside CI. The rules are in ``model/model.mk``, which can
also be used alone::

    make -f model/model.mk model MODEL_THREADS=4

For each run the constants are changed by ``sed`` into ``build/model/NAME.m``, rumur writes the
verifier (``rumur --threads 4``), ``cc -O2 -mcx16`` builds it, and it runs with a limit of 300 s. A
check run passes when the verifier prints ``No error found`` and has reached every ``cover``
statement. A fault run keeps one deliberately broken rule and passes only when the verifier reports
the error that the fault must cause. A missing tool, a failed build and a time-out fail the target.
The log of each run, with its counterexample trace, is ``build/model/NAME.log``.

Symmetry reduction is on, with tags, context slots, line addresses and (in the coalescer model) the
two halves as scalarsets. Idle
fields (free tags, closed window entries, empty registers and queue slots) are undefined, so a read
of one is an error as well.

Message model
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - component
     - messages and state
   * - command link
     - The sender spends one credit a flit and sends ``DESC0``, ``DESC1``, ``CONFIG`` (coalesce
       enable 0 or 1) and unknown flits, in any sequence when ``MALFORMED`` is true. The unit drops
       unknown flits, a ``DESC1`` without ``DESC0`` and a ``DESC0`` followed by any other flit, and
       returns one credit for each dropped flit and each freed queue entry.
   * - sequencer
     - A configuration packet is applied when it leaves the queue. A descriptor leaves it only into a
       free context slot and copies the coalesce enable. Its row count is 0 to ``ROWS``.
   * - address generation and coalescer
     - One segment at a time, in bounds on any line with bytes in one or both halves, or out of bounds
       (a zero tag). The window matches on line address and slot, FIFO replacement.
   * - L1
     - Takes each request, then returns each half once, in any order, interleaved with other tags,
       with or without ``l1_rsp_err``, and holds a beat until it is accepted.
   * - return path
     - Admission, the walk of the half's list into the staging buffer, zero-beat injection, write
       transfers in buffer order, one post register, slot release after the last post.

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - A request for a tag whose beats are still owed, a beat for a tag that is not a live leader or
       for a half already taken, a walk that reaches a tag of another line, and a leader freed before
       its followers are errors. A follower's leader is live and of its descriptor, every tag belongs
       to an active descriptor, an open line belongs to a live leader.
   * - credits
     - Credits held, credits to return and queue occupancy add up to ``ENTRIES`` in every state, and
       no flit arrives at a full queue.
   * - data
     - A segment half is staged once. At slot release every byte of the descriptor was written
       (``row_count`` x W in the specification) and the posts add up to exactly the bytes written.
   * - barrier
     - No post covers bytes whose write transfer has not completed. An L1 error is reported on a
       post of its descriptor before the slot is released. Counts stay below ``THRESHOLD`` +
       ``BUFFER`` (the range of the count type).
   * - order
     - A descriptor uses the coalesce enable of the last ``CONFIG`` sent before it, and a follower
       exists only in a descriptor with coalescing enabled.
   * - deadlock
     - Rumur's deadlock detection (a state in which no rule changes anything), a leader's pending
       half always has its request or beat in flight, a follower's pending half is pending at its
       leader, and a zero beat waits at most ``AGE_LIMIT`` accepted beats.

Coalescer model
---------------

A clock rule computes the next state of every register from the present one, with the segment that
address generation presents and the beat that the L1 offers for the next cycle chosen freely.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - step
   * - any
     - The segment at the coalescer input is compared with the open window entries. A hit within the
       caps takes the lowest free tag, and the follower's record, its links in the halves where it has
       bytes and the cost table are written at this edge. A miss, or a hit past a cap, takes a tag as
       leader and sends its request, which the L1 takes at the same edge. No free tag stalls the
       segment.
   * - 0
     - The beat is captured at the pins (``l1_rsp_ready`` was decided one cycle earlier).
   * - 1
     - In the cycle before this edge the cost is read with a follower of that cycle forwarded, the
       half leaves the count it was counted in, and the close registers at this edge
       (``CLOSE_EDGE`` 1). The beat enters the walk, or the queue behind it.
   * - 2 on
     - The walk visits one segment a cycle and reads the next link from flops in that cycle. A
       follower is freed after the walks of all its halves with bytes, a leader after both of its
       walks.
   * - every
     - Admission sets ``l1_rsp_ready`` for the next cycle when the known writes ahead plus the
       undecided beats and the next one, each counted at the highest outstanding cost, fit in
       ``BUDGET`` (4) writes.

The cost of a half is the larger of its writes and its passes (one pass for the leader, with or
without bytes there, and one for each follower). Every half of a leader is in the count of its cost
(1 to 4) from the leader's allocation until its cost is read.

.. list-table:: Checks
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - merge never lost
     - When a walk ends, no follower of its line still has that half pending, and the cost read
       equals the line's final cost.
   * - counts
     - Every count equals the number of outstanding halves at that cost, in every state, so all
       counts are zero when traffic has drained.
   * - ownership
     - As in the message model, and at most one open window entry per line.
   * - caps
     - An open line holds its segment count, the cost table holds the writes of its segments, and
       the types bound segments to ``SEGMENT_CAP`` and writes to ``WRITE_CAP``.
   * - estimates
     - With ``MEASURE`` true a beat's cost may exceed the cost at which the decision that admitted it
       counted it by ``RAISE_ADMITTED`` writes, and the cost at which the last decision counted it
       (the one made in its cost-read cycle) by ``RAISE_COSTED`` writes.
   * - deadlock
     - Rumur's deadlock detection, and every pending half has its beat owed, offered or in the
       return path.

Configurations and results
--------------------------

The figures come from one ``make -f model/model.mk model`` on this machine with 4 threads. The
verifiers ran for 8 minutes, and the whole target took 14 minutes, the rest of it in rumur and
``cc``. States of the fault runs vary with thread timing.

.. list-table::
   :header-rows: 1
   :widths: 25 39 12 12 12

   * - run
     - constants changed
     - states
     - time
     - result
   * - coalescer-tracker
     - 3 tags, 1 line, 1 entry, 2 words a half, estimates kept
     - 3,629,433
     - 197 s
     - no error
   * - coalescer-window
     - 4 tags, 3 lines, 2 entries, segments with bytes in both halves
     - 395,441
     - 83 s
     - no error
   * - coalescer-caps
     - 3 tags, 1 line, caps 2 segments and 3 writes, 2 words a half
     - 1,389,721
     - 85 s
     - no error
   * - messages-link
     - 4 entries, 1 slot, 1 row, malformed flits
     - 132,436
     - 3 s
     - no error
   * - messages-descriptor
     - 3 entries, 1 slot, 2 rows
     - 2,763,376
     - 48 s
     - no error
   * - messages-descriptors
     - 2 entries, 2 slots, 1 row each
     - 3,322,816
     - 67 s
     - no error
   * - coalescer-late-close
     - close one edge later (``CLOSE_EDGE`` 2)
     - 1,013
     - 0 s
     - merge lost
   * - coalescer-moved-half
     - a merge moves the half being costed (``HOLD_CAPTURED`` false)
     - 422
     - 0 s
     - counts wrong
   * - coalescer-raise-admitted
     - ``RAISE_ADMITTED`` 2
     - 2,431
     - 0 s
     - raised by 3
   * - coalescer-raise-costed
     - ``RAISE_COSTED`` 1
     - 2,431
     - 0 s
     - raised by 2
   * - messages-window-slot
     - window matched on line address alone (``MATCH_SLOT`` false)
     - 705
     - 0 s
     - wrong barrier
   * - messages-staged-count
     - bytes counted when staged (``COUNT_AT_TRANSFER`` false)
     - 1,363
     - 0 s
     - early post
   * - messages-zero-starved
     - no hold for a waiting zero beat (``ZERO_HOLD`` false)
     - 782,943
     - 14 s
     - starved

Defaults not in the table: 3 tags, 2 lines, 2 window entries, 2 slots, 2 rows, 3 queue entries, a
staging buffer of 2 words, a count threshold of 2 bytes, a zero-beat limit of 2 beats, caps of 4
segments and 4 writes. Each check run reaches all of its ``cover`` statements (a merge compared in the
cycle after a first beat's capture, a line requested again before its first beat, a half at the write
cap, a line at the segment cap, a zero beat that admission holds the L1 for, a beat held at the count
threshold or for buffer space, a post with ``bar_err``, two descriptors in flight), except those that
its size rules out.

What the models leave out
-------------------------

* Sizes are scaled: 3 or 4 tags instead of 256, 1 to 3 lines, 2 window entries instead of
  ``WINDOW_LINES``, a staging buffer of 2 words instead of 128, a count threshold of 2 instead of
  32,768 bytes and a zero-beat limit of 2 instead of 16 cycles. A byte count is one unit per
  segment half.
* The coalescer model keeps one descriptor, so the slot match and coalescing off are checked only in
  the message model.
* The coalescer model has no L1 request back-pressure, no shared-memory write side and no zero beats,
  and its admission is a stand-in with a budget of 4 writes. The 8-cycle rule is checked by the
  testbench, not by the models.
* The message model walks a half and reserves its buffer space in one step, and it has no cycle
  timing, no reset, no index fetch and no ``error_report_enable`` (errors are always reported).
* Rumur's liveness check is not used. It took longer than the search itself, so progress rests on
  deadlock detection and on the invariants that keep a message in flight for every pending half.

Decisions taken in the models
-----------------------------

* A segment that passes a cap takes over the window entry that it matched as the leader of a new
  request, so one line never has two open entries.
* The cost of a half is the larger of its writes and its passes, and a half without bytes costs one,
  because its beat still takes the leader's pass.
* A half leaves the count of the cost that the table held before the edge of its cost read, and a
  merge in that cycle does not move it.
* A merge compared in the cycle after a first beat's capture is linked at edge 1, and the walk reads
  its first link in the cycle after edge 1.
* An entry that is replaced at the edge at which the close of its old leader registers stays open for
  the new line, because the close matches on the leader tag.
* A follower's tag is freed after the walks of all its halves with bytes, a leader's after both of
  its walks.
* A zero beat is made only for a half in which the out-of-bounds segment has bytes.
* One wait counter belongs to the oldest waiting zero beat and restarts when a zero beat is injected.
* Zero beats, like L1 beats, are not taken while any count is at the threshold.
* A post carries the whole count of one slot, from any slot with a count, one post at a time.
* Admission must be able to take a beat at the cap of 4 writes into an empty return path. With a
  budget of 3 writes the first sizing of the coalescer model deadlocked on such a beat.

Counterexamples
---------------

Edges are counted from the capture of the line's first beat (edge 0), as in the return path. The
traces vary with thread timing, and the full trace of each run is in its log. Each fault names the
testbench run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - trace
     - bench test
   * - coalescer-late-close
     - A leader with bytes in one half is requested and its first beat is captured at edge 0. The
       walk starts at edge 1, and in the next cycle it reads an empty link while a segment of the
       same line with bytes in that half still sees the entry open. The segment is linked at edge 2
       and its bytes in that half are never written.
     - ``close_race``: a follower compared in each cycle from two before to two after the first
       beat's capture edge, both half orders, bytes and requests counted
   * - coalescer-moved-half
     - A leader has both halves outstanding at cost 1. Its first beat is captured at edge 0, and a
       one-write segment in the same half merges in the cost-read cycle. The half leaves count 1 and
       is also moved from count 1 to 2, so at edge 1 count 1 reads 0 with the other half outstanding,
       and count 2 never drains.
     - ``close_race`` followed by aligned traffic, which must run at one beat per cycle
   * - coalescer-raise-costed and raise-admitted
     - A leader with one write in half 1. A segment with bytes in both halves merges in the cycle in
       which admission decides the first beat's handshake cycle, the beat is captured at edge 0 at
       the admitted cost 1, and a segment with two words in half 1 merges in the cost-read cycle.
       The beat costs 4: two writes above the last decision and three above the one that admitted
       it.
     - ``close_race`` with a follower whose bytes cross a 64-byte tile word, checked against the
       8-cycle rule
   * - messages-window-slot
     - Two descriptors in two slots, one row each in one line. The second row merges into the first
       descriptor's line and is counted to its barrier.
     - ``merge``: two descriptors on one line with their own barriers
   * - messages-staged-count
     - A descriptor with one out-of-bounds row. Its zero beat is staged, counted and posted before
       the write transfer.
     - a bench monitor that never lets the posted bytes of a barrier exceed its transferred bytes,
       with ``smem_wr_ready`` low
   * - messages-zero-starved
     - Two descriptors. One waits on a zero beat while the other's L1 beats take every admission
       cycle, and after its slot is released a third descriptor's beats do the same, so the zero beat
       passes its limit.
     - ``zero_starve``

Findings for the specification
------------------------------

* A same-cycle merge can raise a first beat's cost by two writes after the last decision that
  counted it, when the follower's bytes in that half cross a tile word. Admission must allow two
  writes, not one, for each undecided first beat, or hold such a merge in the coalescer.
* Against the decision that admitted a beat, merges compared in the decision cycle, the handshake
  cycle and the cost-read cycle raise its cost, by up to three writes (from 1 to the cap of 4). An
  admission rule that books a beat only once must allow for this.
* A merge compared in the cycle after the first beat's capture edge is served by the request, and one
  compared a cycle later takes a new request. The close must register at edge 1 and the walk must
  read its first link after that edge.
* The half whose beat is in its cost-read cycle must not be moved between counts by a merge of that
  cycle, and it leaves the count of the cost that the table held before the edge.
* Bytes are counted for the barrier at the write transfer, never when staged.
* A zero beat must take an admission cycle after a bounded wait even under full-rate traffic. Since
  the counter restarts for each injected beat, a second waiting zero beat can wait up to twice the
  limit.
