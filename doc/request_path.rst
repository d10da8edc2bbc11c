Request path
============

The request path turns command flits into the stream of line segments that the coalescer takes, one
segment a cycle. ``gcu_cmd`` captures each flit at the pins, returns the command credits and writes
the flits it keeps into the descriptor queue (``gcu_desc_queue``). ``gcu_seq`` takes packets from the
head of the queue in link order. It applies configuration packets to ``gcu_config``, pairs the two
flits of each descriptor, and starts the descriptor in one of eight context slots. ``gcu_index_fetch``
reads the index list of each started descriptor from shared memory and hands the indices on in order.
``gcu_addr_gen`` turns each index into a row and splits the row into segments.

Command link and credits
------------------------

``cmd_valid`` and ``cmd_data[91:0]`` are captured in pin registers. The reserved bits [127:92] are not
captured. In the next cycle the type in bits [3:0] is decoded and the flit is either written into the
queue or dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - flit
     - action
   * - ``DESC0`` (1)
     - queued
   * - ``DESC1`` (2) straight after a ``DESC0`` on the link
     - queued
   * - ``DESC1`` after any other flit
     - dropped
   * - ``CONFIG`` (3)
     - queued
   * - any other type
     - dropped

Dropping an unpaired ``DESC1`` here keeps the pairing rule of the link even when an unknown flit sits
between the two flits of a descriptor, since unknown flits never reach the queue.

Credits leave from a pending count, which is 32 after reset. The count grows by one for each queue
entry that the sequencer pops and for each dropped flit, both taken from registers, and one credit is
returned in every cycle in which the count is not zero. The first 32 credits therefore leave one a
cycle after reset, starting in the cycle after the unit leaves reset. A later credit is returned in
the third cycle after its entry is popped or its flit is dropped, unless other credits are pending.

Descriptor queue
----------------

The queue holds 32 entries of 92 bits in two ``fakeregfile_32x46`` macros side by side. An entry is
the flit's bits [91:0], so its type is stored as it arrived.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - entry bits
     - macro
     - content
   * - [3:0]
     - ``u_ram_low``
     - flit type, 1, 2 or 3
   * - [45:4]
     - ``u_ram_low``
     - flit bits [45:4]
   * - [91:46]
     - ``u_ram_high``
     - flit bits [91:46]

A flit is written at the edge after its capture. The head entry is read into the macros' output
registers and stays there until the sequencer pops it. The next read starts in the cycle after the
pop, so an entry leaves the queue at most every second cycle. The read address, the read enable and
the write address are registers. The write data comes straight from the pin register, and the write
enable is decoded from it. The
credits bound the queue to 32 entries, so it has no full flag.

Configuration
-------------

A ``CONFIG`` packet is applied at the edge after it is popped. It can therefore change only
descriptors behind it in the queue.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - register
     - width
     - reset value
     - written by
   * - ``default_stride[0..3]``
     - 4 x 28
     - 0
     - select 0, entry ``stride_index``
   * - ``swizzle_mode[0..3]``
     - 4 x 2
     - 0
     - select 1
   * - ``coalesce_enable``
     - 1
     - 1
     - select 2
   * - ``error_report_enable``
     - 1
     - 1
     - select 2

A packet with select 3 is popped and has no effect.

Sequencer
---------

Pairing
~~~~~~~

Because the command unit queues a ``DESC1`` only when it directly followed a ``DESC0``, a ``DESC1`` at
the head of the queue always completes the ``DESC0`` popped just before it. The sequencer therefore
keeps no pairing state beyond the fields of the latest ``DESC0``.

A ``DESC0`` at the head takes the lowest free slot and writes its fields into that slot's context
entry. Its default stride is resolved at the same time, because no configuration packet can come
between the two flits. A ``DESC1`` completes the descriptor in the slot of the latest ``DESC0`` and
commits the slot. A ``DESC0`` that is followed by another ``DESC0`` or by a ``CONFIG`` packet is never
committed. Its slot stays free and is taken again by the next ``DESC0``. A descriptor with
``row_count`` 0 is popped like any other, but its slot is not committed and it causes no start and no
traffic.

A ``DESC0`` waits at the head while no slot is free, and while the start of the previous descriptor is
still being computed, since that start reads the fields held from the ``DESC0``. ``DESC1`` and
``CONFIG`` never wait. One descriptor can leave the queue every five cycles.

Context table
~~~~~~~~~~~~~

Each slot has one context entry. Every value that a descriptor takes from the configuration is copied
in at dequeue, so configuration packets behind it never reach its rows.

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 46

   * - field
     - width
     - written at
     - use
   * - ``index_addr``
     - 14
     - ``DESC0``
     - first index read
   * - ``row_count``
     - 12
     - ``DESC0``
     - index reads and delivery
   * - ``src_base``
     - 44
     - ``DESC0``
     - address generation, stage 2
   * - ``stride``
     - 28
     - ``DESC0`` (default) or ``DESC1``
     - address generation, stage 0
   * - ``width``
     - 6
     - ``DESC1``
     - address generation, stage 3
   * - ``row_valid``
     - 11
     - ``DESC1``
     - address generation, stage 3
   * - ``index_bound``
     - 20
     - ``DESC1``
     - address generation, stage 0
   * - ``tile_base``
     - 14
     - ``DESC1``
     - address generation, stage 1
   * - ``pitch``
     - 7
     - ``DESC1``
     - address generation, stage 1
   * - ``swizzle_mode``
     - 2
     - ``DESC1``, from the table entry ``swizzle_select``
     - address generation, stage 1
   * - ``coalesce``
     - 1
     - ``DESC1``
     - ``seg_merge``

The barrier address and ``error_report_enable`` are not kept in the table. They are captured with the
``DESC0`` and handed to ``gcu_barrier`` with the start, which keeps them for the slot.

Start and completion
~~~~~~~~~~~~~~~~~~~~

When a ``DESC1`` commits a slot, ``start_bytes`` (``row_count`` x W) is computed in two stages, seven
partial products reduced to two rows and then added. ``start_valid`` is asserted at the third edge
after the ``DESC1`` is popped, and the slot enters the start order list at the same edge. Index fetch
sees a descriptor only through that list, so every start comes before the first segment of its slot.
``done_valid`` from ``gcu_barrier`` frees the slot. The order list holds eight slot numbers, and index
fetch keeps two pointers into it, one for reading index lists and one for delivering indices.

Index fetch
-----------

Reads
~~~~~

Each read fetches one 16-byte group of four indices, so a descriptor takes ``row_count`` / 4 reads,
rounded up. The index buffer (``fakeregfile_64x64``, instance ``u_ram``) holds two indices per entry.
Every read fills two buffer entries, except the last read of a descriptor, which fills one when it
carries one or two indices.

A read is presented on ``smem_rd_req_valid`` only when both of these hold:

* The response queue has a free entry. An entry is reserved when the read is presented and freed when
  its response has been written into the buffer, so at most four reads are outstanding or waiting.
* The buffer has room for the entries that the read will fill. A count of buffer entries that are
  neither filled nor reserved starts at 64, drops by one or two when a read is presented, and grows
  by one whenever an entry is read out of the buffer.

The request register holds its address until the transfer. ``smem_rd_req_ready`` steers the request
register and the read counters directly, since a registered ready would leave valid up for one cycle
after the transfer.

Responses
~~~~~~~~~

A response is captured in the pin registers and written at the next edge into its reserved entry of
the four-entry response queue. The queue drains into the buffer at one 64-bit entry a cycle, low half
first, so responses on consecutive cycles are never lost. A response is always accepted.

Delivery
~~~~~~~~

The buffer entry being delivered stays in the macro's output register. Its lower index is delivered
first, then its upper index. The next entry is read as soon as the lower index has been taken and the
spare register is empty. If the upper index is still waiting when the new entry arrives, it moves into
the 32-bit spare register and is delivered first. One index leaves every cycle while address
generation takes them. Delivery counts the rows of each descriptor, marks the first row, and skips the
unused upper index of a descriptor's last entry.

Address generation
------------------

Stages
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - index captured with the stride and ``index_bound`` of its slot
   * - 1
     - 28 partial products of index x ``stride[31:4]``, truncated to 44 bits and reduced to four rows
       in five carry-save levels; bounds compare; row destination and swizzle value
   * - 2
     - the four rows and ``src_base`` reduced to two in three carry-save levels
   * - 3
     - 44-bit add giving the source chunk address A = ``src_base`` + index x ``stride[31:4]`` (bits
       [47:4] of the byte address), the first segment's chunk range and the zero position
   * - out
     - segment register, which presents the segments of one row one a cycle

The four row stages move together. They stop only while the segment register still holds segments of
an earlier row, so a row that fits in one line leaves every cycle and a row of k segments takes k
cycles. The row destination is kept as a running sum, ``tile_base`` on a descriptor's first row and
the previous row's destination plus ``pitch`` after that. The swizzle value is the row number ANDed
with 2\ :sup:`m` - 1 for swizzle mode m.

Segment split
~~~~~~~~~~~~~

A row of n chunks (n = ``width``, with 0 meaning 64) covers source chunks A to A + n - 1. Segment k
of the row lies in line (A >> 3) + k. The first segment starts at chunk A[2:0] of its line, later ones
at chunk 0, and the last ends at chunk (A + n - 1) mod 8. A row has at most nine segments. The
destination of a segment's first chunk (``seg_dest``) is the row destination for the first segment
and grows by the chunk count of each segment after that.

``seg_zero_from`` of segment k is ``row_valid`` + 16 x A[2:0] - 128 x k, limited to 0 to 128. Bytes at
or past that line offset are written as zeros. A value past the segment's last byte leaves the whole
segment valid, and 128 always does.

A row whose index is at or above ``index_bound`` has ``seg_oob`` set and makes no L1 request. Such a
row is cut at the 128-byte groups of its destination instead of at source lines, so each of its
segments lies in one destination group and each half of it lands in one 64-byte word. For these
segments ``seg_first`` and ``seg_last`` are chunk positions within the destination group (the first
starts at the row destination's bits [6:4]), ``seg_zero_from`` is 0 and ``seg_line`` carries no
meaning.

``seg_merge`` is the slot's copy of ``coalesce_enable``.

Reset
-----

``rst_n`` passes two synchronizer registers. The second one asserts the internal reset, so the unit
is cleared at the third edge after ``rst_n`` falls. The distribution register holds the reset over
the third edge after ``rst_n`` rises, so the first normal edge is the fourth.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - edge after the change of ``rst_n``
     - event
   * - 1st after the fall
     - first synchronizer register takes the low level
   * - 2nd after the fall
     - second register low, internal reset asserted
   * - 3rd after the fall
     - every valid bit, counter and pointer cleared, every valid, ready and credit output 0
   * - 3rd after the rise
     - last edge in reset
   * - 4th after the rise
     - first credit register set, so ``cmd_credit`` is 1 in the following cycle

Every register of the request path that holds control state has a synchronous reset and is cleared in
one edge. The pending credit count loads 32. The macros and the data registers hold nothing that must
be cleared, because every valid bit that guards them is reset. The request path therefore needs
``rst_n`` low across two edges, one for the synchronizer and one of margin for a fall close to an
edge, and the specified minimum of 8 cycles covers it.
