Return path
===========

The return path takes the stream of line segments from the address generator and turns it into L1
line requests, shared-memory writes and barrier posts. ``gcu_coalescer`` compares each segment with a
window of recent lines and either links it behind the line's leader or makes it the leader of a new
request. ``gcu_tracker`` keeps one record per tag in two ``fakeregfile_128x64`` macros, and the links,
costs and free tags in registers. ``gcu_l1_req`` holds the requests for the L1 port. ``gcu_return``
captures the response beats, walks the segments of each half, decodes their records and permutes the
beat into tile words, and decides admission. ``gcu_stage_buf`` stages the words in eight
``fakeregfile_128x64`` lanes, ``gcu_smem_wr`` drives the write port, and ``gcu_barrier`` counts the
written bytes and posts them.

A segment is the part of one row inside one 128-byte source line. Every segment takes its own tag.
The first segment of a line is the leader, whose tag goes out with the L1 request. Later segments of
the same line and descriptor are followers. The walk of each half visits the leader and then the
followers that have bytes in that half, one segment a cycle. A segment that is visited is a pass, and a
pass writes one or two tile words.

Coalescer
---------

Segments enter a two-entry queue, so that ``seg_ready`` leaves a register. On the way from the queue to
the head register the record fields and the costs of the segment are prepared. The head register is
compared with every window entry in the cycle after it is loaded, and the outcome is committed at the
next edge. The head register moves on whenever a tag and a credit are available, without waiting for
the compare. A merge that must be held for admission (see `Merges and the cost guard`_) is parked in a
one-entry retry register and taken again before the queue, so it can swap places with the segment
behind it.

.. list-table:: Record of a segment (one tag, 64 bits)
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - content
   * - [2:0]
     - slot
     - context slot of the descriptor
   * - [5:3], [8:6]
     - first, last
     - first and last 16-byte chunk of the line covered by the segment
   * - [10:9]
     - swizzle
     - bits [1:0] of the swizzle value x(r)
   * - [12:11]
     - offset
     - bits [1:0] of d = dest - first, in chunks
   * - [24:13], [36:25], [48:37]
     - word 0, 1, 2
     - (d[13:2] + j) XOR x(r)[2] for j = 0, 1, 2: the tile word addresses [17:6] that the chunks can reach
   * - [55:49], [62:56]
     - keep 0, keep 1
     - number of bytes of half 0 and half 1 that keep their data, 0 to 64, from ``seg_zero_from``
   * - [63]
     - both
     - the segment has bytes in both halves

Chunk c of a half h goes to tile word ``word[h + carry]`` at chunk position ``p = ((d + c) mod 4) XOR
x(r)[1:0]``, where carry is 1 when ``d[1:0] + c[1:0]`` reaches 4. The chunk positions of one half are
distinct, so the two words of a pass use disjoint lanes.

.. list-table:: Window entry (``WINDOW_LINES`` entries, default 8)
   :header-rows: 1
   :widths: 18 10 72

   * - field
     - bits
     - content
   * - valid
     - 1
     - the line's request is open
   * - slot, line
     - 3, 41
     - match key: descriptor slot and line address [47:7]
   * - leader
     - 8
     - tag of the leader, also the L1 tag
   * - tail 0, tail 1
     - 8, 8
     - last tag of each half's list, the leader while the list is empty
   * - empty
     - 2
     - each half's list holds only the leader
   * - writes 0, writes 1
     - 3, 3
     - tile words made so far in each half, 0 to 4
   * - lack
     - 2
     - the leader has no bytes in that half
   * - count
     - 2
     - segments of the line minus one
   * - age
     - 2
     - cycles since the entry was written, up to 3

.. list-table:: Outcome of the compare
   :header-rows: 1
   :widths: 36 64

   * - case
     - action
   * - ``seg_oob``
     - new tag with a zero record, pushed to the zero queue, no request, no window entry
   * - ``seg_merge`` is 0
     - new leader and request, no window entry
   * - no entry matches slot and line
     - new leader and request, written into the entry after the last one written (FIFO replacement)
   * - entry matches, a cap would be passed
     - new leader and request, written into the matching entry in place
   * - entry matches, within the caps
     - follower: appended to the list of each half it has bytes in, and the line's writes raised

The caps are four segments a line and four tile words in each half. A segment's words in a half are
counted from its chunk range there: two when its first and last chunk of the half reach different tile
words, otherwise one.

Every head segment writes its record into the tag at the head of the free-tag queue in every cycle in
which it is valid. A segment that does not commit has only written a free tag. The other effects of a
commit are registered in the update register and applied one edge later: the cost table row of the
owner (the new tag, or the leader for a follower), both link rows of the new tag, the link of each
tail it is appended to, the request, the zero-queue push and the outstanding-cost counts.

Requests and zero-queue entries are sent against credits, 5 for the request path (four queue entries
and the output register) and 4 for the zero queue. A credit returns when the request transfers on the
L1 port, or when the zero queue releases the entry.

A window entry closes at the edge after the first beat of its leader is captured. The coalescer compares
the captured tag (``beat_tag``) with each entry's leader while the beat is in the pin registers. A
follower compared in that same cycle is still committed and linked. When it is the first follower of
the captured half, ``link_forward`` hands its tag straight to the walker, and ``cost_raise`` adds its
words to the cost of the captured beat.

Tracker
-------

Records are banked by tag bit 0 (``u_ram_bank0``, ``u_ram_bank1``, address tag [7:1]). Each bank has one
read and one write a cycle. The bank of the last read is registered and selects the read data.

.. list-table:: Per-tag tables in registers
   :header-rows: 1
   :widths: 22 18 60

   * - table
     - size
     - content
   * - link 0, link 1
     - 256 x 8 each
     - next tag of the half's list; a tag that links to itself ends the list
   * - cost 0, cost 1
     - 256 x 3 each
     - cost of each half of a line, held at the leader's row
   * - done
     - 256 x 1
     - one of the segment's two passes is finished
   * - free
     - 256 x 1
     - the tag is free

When a tag is allocated, both of its link rows are written with the tag itself, in the same edge as the
tail links that point to it. The lookups read the tables through the update register, so a commit is
seen by the walker and by the cost lookup in the cycle after it.

Free tags are found in two registered levels. The first level registers, for each group of 16 tags,
whether a tag is free and the lowest free one. The second picks the lowest group and pushes its tag
into a four-entry queue, skipping the group picked in the cycle before, whose summary is one cycle
old. A tag is freed at the write edge of its last pass: the second pass of a leader or of a follower
with bytes in both halves, otherwise its only pass.

L1 request queue
----------------

``gcu_l1_req`` holds four requests behind the output register, which drives ``l1_req_valid``,
``l1_req_addr`` and ``l1_req_tag``. A request spends at least one cycle in the queue, so it reaches the
output register at the earliest three edges after its commit, and its first beat transfers at the
earliest five edges after the commit. Admission therefore counts the line's halves before any beat of the line can be
decided.

Return pipeline
---------------

Edges are counted from the handshake of a beat (edge 0), for a beat whose first pass starts at once.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - beat captured in the pin registers (tag, half, error, 512 data bits), tag seen by the coalescer
       and the cost lookup
   * - 1
     - tracker macro samples the leader's tag, the walker registers the next tag of the half, the
       beat's cost is registered, the window entry closes
   * - 2
     - decoded fields registered: valid chunk positions, chunk selects, lane entries, word addresses,
       keep mask
   * - 3
     - permuted word written to the lanes, and the first word of the pass loaded into the output
       register when no word waits (bypass)
   * - 4
     - a waiting word read from the lanes
   * - 5
     - output register loaded from the lanes' read data (buffer path)

.. list-table:: Pipeline registers
   :header-rows: 1
   :widths: 24 12 64

   * - register
     - bits
     - content
   * - beat (pin registers)
     - 8+1+1+512
     - tag, half, error, data of the beat waiting for its first pass
   * - walk data
     - 512
     - data of the beat being walked, loaded at its first pass
   * - walk tag
     - 8+1
     - tag of the next pass of the current beat and whether it exists
   * - pass
     - 8+1+1+1
     - tag, half, error and leader flag of the pass whose record is being read
   * - decode
     - 8+8+56+64+33+3
     - lane enables, chunk selects, lane entries, keep mask, the two words' addresses and chunks, slot
   * - permute data
     - 512
     - copy of the walk data for the permute cycle

The walker issues one pass a cycle. The first pass of a beat reads the leader's tag from the pin
registers. Later passes read the walk tag, which was looked up in the link table in the cycle before.
The beat's data moves to the walk data at its first pass, so the pin registers can take the next beat
at that same edge. A leader without bytes in the half makes an empty pass.

Decode computes, for each chunk position p, the source chunk ``k = (p XOR x) - d`` of the half and
whether chunk ``4h + k`` lies between first and last. The positions of the first word take the
decode pointer as lane entry, the positions of the second word the next entry. Bytes of the half at or
above the keep count, and every byte of a half with ``l1_rsp_err``, are zeros. The permute selects one
source chunk for each output chunk from the masked data.

Staging buffer and write port
-----------------------------

Each of the eight lane macros (``u_lane0`` to ``u_lane7``) holds 8 bytes of all 128 words and has its
own write address. The two words of a pass go to consecutive entries. Each entry's metadata (word
address, chunk enables, slot, 19 bits) is held in registers, in two banks of 64 by entry parity, since
a pass writes at most one entry of each bank. Byte enables and byte counts are whole chunks.

A word that is written while no earlier word waits in the buffer or in the read register is also
loaded into the write port at its write edge. Its entry is written as well and skipped by the read
pointer. Otherwise words are read in order, one a cycle, and the read data holds until the write port
takes it.

``gcu_smem_wr`` has an output register, which drives the port, and a skid register. Only the output
register and the skid's valid bit follow ``smem_wr_ready`` directly. Everything behind them sees the
registered ``in_ready``, which is 1 while the skid is empty. With ``smem_wr_ready`` at 1 the skid stays
empty. Each completed transfer is registered with its slot and byte count for the barrier.

Admission
---------

``l1_rsp_ready`` is decided in the cycle before edge E and lets a beat transfer at edge E+1. The same
decision also covers a zero beat that is injected at E+1.

Costs
~~~~~

The cost of a half is ``a = C + e``, where C is the number of tile words that the segments of the half
make, 0 to 4, and e is 1 when the leader has no bytes in the half. A half of cost a takes at most a
passes and makes C words. Costs run from 1 to 5.

The unit counts the outstanding halves of each cost in five 10-bit counters. A half is outstanding from
the commit of its leader until its beat is captured. The 256 tags hold up to 512 outstanding halves,
all of one cost in uniform traffic, and a count must hold 512 without reading 0, so a counter has 10
bits.

.. list-table:: Count updates
   :header-rows: 1
   :widths: 38 62

   * - event
     - change
   * - leader or zero tag committed
     - +1 at the cost of each of its two halves, one edge after the commit
   * - follower committed
     - each half it has bytes in moves from the old cost to the raised cost one edge after the
       commit, except the half of a beat captured in the compare cycle
   * - beat captured
     - -1 at the cost read from the cost table, two edges after the capture

The cost read at capture includes every merge committed before it. A merge compared in the capture
cycle is added through ``cost_raise`` to the captured beat only, so each beat leaves exactly the count
it was entered in. The assumed cost m is the highest cost with a nonzero count, registered, and raised
by the reservations of the last two cycles' merges.

Bound registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - register
     - bits
     - meaning, relative to the coming edge
   * - finish
     - 9
     - bound on the edge at which the last accepted word is loaded into the output register, before the
       stall seen at the last edge
   * - walk free
     - 5
     - bound on the edge of the last pass, plus 2, at least 0
   * - fill
     - 8
     - words in the staging buffer or still to be written by the beats folded in, and their passes
       still to come that make no word

In each cycle the cost k of the beat captured two edges before is folded in, and the registers step to
the next edge:

* ``G = max(finish, 2, walk_free + 2)``, ``f = G + k``, ``w = walk_free + k`` (with no captured beat,
  ``f = finish``, ``w = walk_free`` and k = 0),
* ``finish <- min(max(f + s - 1, 0), fill + k + 4)``, ``walk_free <- max(w - 1, 0)``,
* ``fill <- fill + k - z - r``,

where s is 1 when a word waited in the output register at the last edge (``smem_wr_valid`` at 1 and
``smem_wr_ready`` at 0), z is 1 for a pass that makes no word and r is 1 for a word read or bypassed out
of the staging buffer. A low ``smem_wr_ready`` with no word presented delays nothing and is no stall.
Since a half of cost a makes a - e words in a passes of which e are empty, once a beat's passes are
done only its words not yet read out are counted in fill.

The first term of finish follows the walk and the port edge by edge. It counts each pass that makes no
word as an edge, and keeps its value through a stalled edge, so after a stall it exceeds what is left
by the empty passes walked and the words moved into the buffer during the stall. The second term
bounds what is left directly. With no stall from the coming edge on, the words not yet loaded are at
most two that have left the staging buffer (its read register and the port's skid register), then
the words that fill counts. One of them is loaded at each edge while they are written in time, which
loads the n-th by the coming edge plus n. A word of the pass at edge p is written at p + 2 and loaded
by p + 4 through the buffer. The passes still to come run one an edge from the edge before the coming
one, and each of them holds at least one entry of fill, a word or a pass that makes no word. Either way
the last word is loaded by the coming edge plus ``fill + 2``. At the next edge fill is at most
``fill + k``, so ``fill + k + 2`` bounds finish there, and the cap of ``fill + k + 4`` keeps two edges
in hand. The cap also keeps finish at or below 130, since at most 126 entries are taken.

Decision
~~~~~~~~

The undecided beats are the beat captured at the last edge (its cost is being read) and the beat that
the last decision may have let in. n counts them. Both are taken at cost m, as is the candidate, with m
at least 1. With ``B = f + s``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - admit when
   * - every case
     - ``w <= 3 - n``, and no barrier count is at 32,768 bytes or more
   * - not stalled, m = 1
     - ``B <= 7 - n``
   * - not stalled, m >= 2
     - n = 0, and ``B <= 2``, or ``m <= 3`` and ``B + m <= 8``
   * - stalled (s = 1)
     - ``fill + k + 3m <= 126``, and n = 0 when m >= 2

The first row keeps the pin registers free: the beat ahead of the candidate starts its walk by edge
E+1. The stalled row fills the staging buffer: every word in the buffer or still to be written by a
folded beat is counted in ``fill + k``, and the undecided beats and the candidate make at most m words
each, so at most 126 entries are taken and the buffer cannot overflow. Admission therefore stops only
when fewer than 3m + 2 entries are free. The other rows keep the 8-cycle rule, derived below. After a
stall they hold admission off while B exceeds their limit. The cap keeps B within ``fill + k + 4`` once
the stall has ended, so for beats of cost 1 admission reopens at the latest when 3 - n words are left
in the buffer or still to be written, and for heavier beats within two edges of the buffer draining.

Why the 8-cycle rule holds
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is presented when it is loaded into the output register, and with ``smem_wr_ready`` at 1 it
transfers at the next edge. A word written to the lanes at edge w is presented at w by bypass when it
is the first word of its pass and every earlier word was presented before w, and otherwise at
``max(p + 1, w + 2)``, where p is the presentation of the word before it. Passes run one a cycle in beat
order. A beat Y captured at t starts at ``p1 = max(t + 1, W + 1)``, where W is the last pass of the beat
ahead, and its pass j writes at ``p1 + j + 1``. Since each pass but the empty one makes a word, the n-th
word of Y is written by ``p1 + n + e + 1``. This gives

* ``F(Y) <= max(F + C, p1 + 3 + a)`` for the last presentation, with F that of the beats ahead,
* ``W(Y) <= p1 + a - 1`` for the last pass,

which is what the fold computes with ``t = E - 2``. If the walker is free at t+1 and every earlier word
is presented by ``t + 2 + e``, the first word is bypassed and Y alone sets its latency.

.. list-table:: Latency of a beat alone
   :header-rows: 1
   :widths: 12 58 30

   * - cost a
     - worst pass structure
     - last word presented
   * - 1
     - one word
     - edge 3
   * - 2
     - one pass of two words
     - edge 5
   * - 3
     - two words, then one
     - edge 6
   * - 4
     - two passes of two words
     - edge 7
   * - 5
     - empty leader, then two followers of two words each
     - edge 8

The last row is the worst case at the cap of four writes. Its passes are at edges 1 (empty), 2 and 3.
Its words are written at edges 4, 4, 5 and 5, and presented at 4 (bypass), 6, 7 and 8. Edge 8 is the
limit of the rule, so such a beat must find the return path idle. For m >= 2 the decision admits only
with no undecided beat ahead. It then needs ``B <= 2``, where the words ahead are out before the beat's
first write even after a stall, or ``B + m <= 8``, where ``F <= max(B, 5) + m`` stays within the rule.

For m = 1, folding the undecided beats at edges E-1 and E and the candidate at E+1 gives ``F(X) - E
<= max(f + n + 1, 6)``. One edge is kept for a stall at edge E, between the decision and the transfer,
so ``F(X) <= E + 8`` holds when ``f + s <= 7 - n``. A stall before edge E is already in s and in
finish, so the rule holds for every beat with no write stalled from the second edge before its
transfer onwards. Only a stall delays a word, so an edge with ``smem_wr_ready`` at 0 and no word
presented counts for nothing.

Aligned traffic has cost 1 in every half. At one beat a cycle, the beat captured at E-2 folds to
``finish = 3`` and ``walk_free = 1`` (its word is presented at E+1 by bypass or at E+3 through the
buffer, and the bound assumes the buffer). With n = 2 the decision needs ``B <= 5`` and ``w <= 1``, so
admission stays open in every cycle on either path. The two edges between 3 and 5 are the admission
margin.

Merges and the cost guard
~~~~~~~~~~~~~~~~~~~~~~~~~

A merge raises an outstanding half after earlier decisions may have counted its beat at the old cost.
The line's first beat transfers at the earliest five edges after its leader's commit, so the first
decision that can count it falls in the cycle before edge leader + 4. A merge committed by edge
leader + 3 is seen by that decision, through the reservation of the merge's raised cost in m for two
cycles and through the counts after that. The coalescer therefore holds a merge only when its entry is
three or more cycles old and the raised cost exceeds the least m of the current and the two previous
decisions (``merge_guard``). The held merge reserves its raised cost, so after three cycles the guard
has caught up and the merge commits. If the line's first beat closes the entry in the meantime, the
segment becomes a new request.

Zero beats
----------

An out-of-bounds row takes one tag per 128 bytes of destination, with keep counts of 0 and no request.
Its tag waits in a four-entry zero queue and becomes eligible two cycles after it enters, once the
counts hold its halves. A zero beat is planned one cycle ahead when admission allows a beat and the L1
showed no beat on its pins at the last edge, or regardless of the L1 once the zero beat has waited 16
cycles. ``l1_rsp_ready`` is then 0 for the planned slot, and the zero beat is captured into the pin
registers in place of an L1 beat. Each tag yields its half 0 beat and then its half 1 beat, and the two
are never planned in consecutive cycles.

Errors
------

A beat with ``l1_rsp_err`` is walked like any other, with every keep bit cleared, so all of its bytes
are written as zeros and counted. Each of its passes that makes a word reports the record's slot to
the barrier. The barrier sets the slot's error flag when the descriptor's ``error_report_enable`` is
1, and the flag goes out with the slot's next post.

Barrier accumulators
--------------------

.. list-table:: Per context slot (8)
   :header-rows: 1
   :widths: 20 10 70

   * - register
     - bits
     - content
   * - count
     - 16
     - bytes written since the slot's last post
   * - remaining
     - 23
     - bytes of the descriptor not yet posted, from ``start_bytes``
   * - address
     - 15
     - ``bar_addr`` of the descriptor
   * - report, error
     - 1, 1
     - ``error_report_enable`` and the pending error flag

Bytes are added from the registered transfers of the write port, so no byte is counted before its
write transfer. When the post register is empty, the next slot with a nonzero count after the last
posted one is chosen. Its count, address and error flag go to ``bar_bytes``, ``bar_addr`` and
``bar_err``, and its count restarts with any bytes written in that cycle. At most one post leaves every
two cycles. The slot's remaining count is reduced in the next cycle, and when the post that brings it
to 0 is accepted, ``done_valid`` frees the slot. ``barrier_hold`` stops admission while any count is at
32,768 bytes or more. The bytes still in flight then are at most the staging buffer and the pipeline,
so a count stays below 65,536.

Reset
-----

``reset`` clears every valid bit, queue count, pointer, credit, bound register, outstanding count, the
free and done vectors and the window entries' valid bits. The link and cost rows of a tag are written
when it is allocated, and records and metadata before they are read, so they need no reset. While
``reset`` is 1, ``seg_ready``, ``l1_req_valid``, ``l1_rsp_ready``, ``smem_wr_valid``, ``bar_valid``
and ``done_valid`` are 0. ``l1_rsp_ready`` rises one cycle after the release.
