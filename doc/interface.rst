Interface
=========

The gather copy unit copies tensor rows from the L1 side into a tile in shared memory. The rows are
picked by a list of 32-bit indices that the unit reads from shared memory. Work arrives as packets on a
credit-based command link, data arrives as 64-byte L1 response beats, and the unit writes shared memory
64 bytes at a time and reports the bytes it has written to a transaction barrier.

Every port is synchronous to ``clk``. Every output leaves from a register, ``l1_rsp_ready`` included,
which is a registered admission decision. Every input is captured in a register at its pin, except the
inputs below, which steer logic in the cycle in which they arrive. The ready inputs of the unit's own
requests do so because a registered ready would leave valid at 1 for a cycle after the transfer.
:doc:`plan` budgets these paths from the pins (Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - input
     - logic that it reaches directly
   * - ``smem_rd_req_ready``
     - the index read request register, and the index fetcher's address, row and queue counters
   * - ``smem_wr_ready``
     - the write port's output register, its clock gate and the skid's valid bit, and, with
       ``smem_wr_valid``, the registered stall flag that admission reads and the registered transfer
       flag that the barrier counts
   * - ``l1_req_ready``
     - the L1 request register, the shift of the four-entry L1 request queue, and the coalescer's
       request credits
   * - ``l1_rsp_valid``
     - with ``l1_rsp_ready``, the beat capture registers, their clock gate and the beat's valid flags
   * - ``bar_ready``
     - the post's valid register and the flag that completes a descriptor at its last post
   * - ``scan_en``
     - the test enable of every clock gate and the scan enable of every register (0 in functional
       mode)

All handshakes are valid/ready: a transfer happens at a rising edge of ``clk`` at which both are 1. A
sender holds valid and its payload stable until the transfer, and valid never waits for ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - a command flit is on ``cmd_data``; the sender holds a credit for it
   * - ``cmd_data``
     - in
     - 128
     - command flit
   * - ``cmd_credit``
     - out
     - 1
     - one credit returned in each cycle in which it is 1
   * - ``smem_rd_req_valid``
     - out
     - 1
     - index read request
   * - ``smem_rd_req_addr``
     - out
     - [17:4]
     - byte address of a 16-byte index group
   * - ``smem_rd_req_ready``
     - in
     - 1
     - shared memory accepts the read request
   * - ``smem_rd_rsp_valid``
     - in
     - 1
     - read data is on ``smem_rd_rsp_data``; always accepted
   * - ``smem_rd_rsp_data``
     - in
     - 128
     - four indices, the lowest address in bits [31:0]
   * - ``smem_wr_valid``
     - out
     - 1
     - write request
   * - ``smem_wr_addr``
     - out
     - [17:6]
     - byte address of the 64-byte word
   * - ``smem_wr_data``
     - out
     - 512
     - byte k of the word in bits [8k+7:8k]
   * - ``smem_wr_be``
     - out
     - 64
     - byte enables, bit k for byte k
   * - ``smem_wr_ready``
     - in
     - 1
     - shared memory accepts the write
   * - ``l1_req_valid``
     - out
     - 1
     - line request
   * - ``l1_req_addr``
     - out
     - [47:7]
     - byte address of the 128-byte line
   * - ``l1_req_tag``
     - out
     - 8
     - tag that both response beats return
   * - ``l1_req_ready``
     - in
     - 1
     - L1 accepts the request
   * - ``l1_rsp_valid``
     - in
     - 1
     - response beat
   * - ``l1_rsp_tag``
     - in
     - 8
     - tag of the request
   * - ``l1_rsp_half``
     - in
     - 1
     - 0 for line bytes 0 to 63, 1 for bytes 64 to 127
   * - ``l1_rsp_err``
     - in
     - 1
     - the half could not be read; its data is ignored
   * - ``l1_rsp_data``
     - in
     - 512
     - byte k of the half in bits [8k+7:8k]
   * - ``l1_rsp_ready``
     - out
     - 1
     - the unit accepts a beat at the next edge
   * - ``bar_valid``
     - out
     - 1
     - barrier post
   * - ``bar_addr``
     - out
     - [17:3]
     - byte address of the barrier in shared memory
   * - ``bar_bytes``
     - out
     - 16
     - bytes to decrement
   * - ``bar_err``
     - out
     - 1
     - an L1 error hit bytes of the descriptor (see Barrier posts)
   * - ``bar_ready``
     - in
     - 1
     - the barrier accepts the post
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

Command link
------------

The sender holds a count of credits, which is 0 after reset. It may send one flit in a cycle, with
``cmd_valid`` at 1, only while it holds a credit, and each flit uses one credit. The link has no ready.
The unit returns one credit in each cycle in which ``cmd_credit`` is 1. After reset it returns 32
credits, one a cycle, and then one credit for each queue entry that it frees and for each flit that it
drops. The 32 credits match the 32 entries of the descriptor queue, so a flit is never lost.

Bits [3:0] of a flit give its type. Bits [127:92] are reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - type
     - name
     - meaning
   * - 1
     - ``DESC0``
     - first flit of a descriptor
   * - 2
     - ``DESC1``
     - second flit of a descriptor
   * - 3
     - ``CONFIG``
     - configuration packet
   * - other
     - unknown
     - dropped, and its credit returned

A descriptor is a ``DESC0`` flit followed by a ``DESC1`` flit as the next flit on the link. A ``DESC0``
that is followed by any other flit, and a ``DESC1`` that does not follow a ``DESC0``, are dropped
without effect. Packets take effect in link order.

Descriptor
~~~~~~~~~~

.. list-table:: ``DESC0``
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - [17:4]
     - ``index_addr``
     - bits [17:4] of the byte address of index 0 in shared memory
   * - [29:18]
     - ``row_count``
     - number of rows, 0 to 4095
   * - [73:30]
     - ``src_base``
     - bits [47:4] of the source byte address of row 0's copy start before indexing
   * - [88:74]
     - ``bar_addr``
     - bits [17:3] of the barrier's byte address
   * - [90:89]
     - ``stride_select``
     - default stride used when ``stride_default`` is 1
   * - [91]
     - ``stride_default``
     - 1: take the stride from the configuration, 0: from ``DESC1``

.. list-table:: ``DESC1``
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - [31:4]
     - ``stride``
     - bits [31:4] of the row stride in bytes
   * - [37:32]
     - ``width``
     - bytes copied from each row, in 16-byte chunks; 0 means 64 chunks
   * - [48:38]
     - ``row_valid``
     - bytes of each row, from its copy start, that lie inside the tensor, 0 to 2047
   * - [68:49]
     - ``index_bound``
     - number of rows in the tensor; an index at or above it is out of bounds
   * - [82:69]
     - ``tile_base``
     - bits [17:4] of the destination byte address of row 0
   * - [89:83]
     - ``pitch``
     - bits [10:4] of the destination row pitch in bytes
   * - [91:90]
     - ``swizzle_select``
     - entry of the configuration's swizzle table

A descriptor with ``row_count`` 0 completes without traffic and posts nothing.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Bits [5:4] of a ``CONFIG`` flit select what it writes, and bits outside the fields of the select are
ignored. A configuration packet is applied when it leaves the descriptor queue, so it never changes a
queued descriptor, and every value that a descriptor takes from the configuration is copied into the
descriptor's context when the descriptor leaves the queue.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - [5:4]
     - fields
     - reset value
   * - 0
     - ``stride_index`` [7:6], ``stride`` [35:8] (bits [31:4] of default stride ``stride_index``)
     - all four default strides 0
   * - 1
     - ``swizzle_mode`` s in bits [7+2s:6+2s], for s = 0 to 3
     - all modes 0
   * - 2
     - ``coalesce_enable`` [6], ``error_report_enable`` [7]
     - both 1
   * - 3
     - none; the packet is dropped when it leaves the queue
     -

Transfer
--------

For row r of a descriptor (r = 0 to ``row_count`` - 1), the unit reads index i(r), the 32-bit
little-endian word at shared-memory byte address (16 x ``index_addr`` + 4r) modulo 2\ :sup:`18`. It
reads the list 16 bytes at a time and ignores indices past ``row_count``.

With W = 16 x ``width`` bytes, P = 16 x ``pitch`` and the stride S taken as the descriptor selects, row
r copies W bytes. Byte j of the row (0 <= j < W) has

* source address 16 x ``src_base`` + i(r) x S + j, modulo 2\ :sup:`48`,
* destination address ((16 x ``tile_base`` + r x P + j) XOR 16 x x(r)), modulo 2\ :sup:`18`,
  where x(r) = r AND (2\ :sup:`m` - 1) and m is the swizzle mode of the descriptor's
  ``swizzle_select``,
* value 0 if i(r) >= ``index_bound`` (unsigned), or j >= ``row_valid``, or the source half returned
  with ``l1_rsp_err``; otherwise the source byte.

All addresses, strides, pitches and tile bases are multiples of 16 bytes, so the swizzle moves 16-byte
chunks inside a 128-byte group of the destination. Every byte of the copy is written once, with its
byte enable set, zeros included. A descriptor's posts add up to exactly ``row_count`` x W bytes, zeros
included.

L1 requests and responses
-------------------------

The unit requests whole 128-byte lines. Each request is answered by exactly two beats, one for each
half, in either order, interleaved with beats of other tags, each at least one cycle after the request's
transfer. The unit does not reuse a tag until both beats of its request have been accepted. The L1 holds
a beat on its pins until ``l1_rsp_ready`` takes it. A beat with ``l1_rsp_err`` carries no data: the
bytes that it would have supplied are written as zeros and counted, and ``bar_err`` reports them
(Barrier posts).

A row whose index is out of bounds makes no L1 request. A line that holds only bytes at or past
``row_valid`` is still requested.

The rows of one descriptor that fall into one line while the line's request is open are served by that
one request, when the descriptor's ``coalesce_enable`` is 1. A line's request is open from its issue
until the edge after its first beat is accepted, or until ``WINDOW_LINES`` (8) later segments have taken
new entries in the window since its line took its entry (a leader that passes a cap keeps its line's
entry). A segment takes a new entry when no entry holds its line for its descriptor and the descriptor's
``coalesce_enable`` is 1. At most four row segments share a request, and at most four shared-memory
writes come from each half. A segment that would pass either cap is requested again. A merge that would
raise the cost that admission has counted with can be held back for a few cycles, and if its line closes
meanwhile it is requested again. These are the only cases in which a line still open is fetched twice.
The caps are applied in the order in which the coalescer takes the segments. A merge held back for
admission can be overtaken by the segments behind it, which then fill or pass the caps first, so a line
can take more requests than packing its segments in row order would give. Rows of different descriptors
never share a request.

Index reads
-----------

The unit has at most four index reads outstanding. Shared memory answers them in order, at least one
cycle after each request's transfer, and the unit always accepts a response.

Shared-memory writes
--------------------

Each write carries one 64-byte word and has at least one byte enable set. The order of writes is free,
and writes of different rows or descriptors to the same bytes land in an unspecified order. The
testbench keeps destinations apart. Index reads are not ordered against writes, so indices that a
descriptor in flight writes over are unspecified.

A write stalls at an edge at which ``smem_wr_valid`` is 1 and ``smem_wr_ready`` is 0. A
``smem_wr_ready`` at 0 with no write presented is no stall. While no write stalls at edge -2 or from
edge 0 to edge 9 around a beat's transfer at edge 0, every write that carries bytes of that beat has
``smem_wr_valid`` at 1 from edge 8 at the latest, so its transfer happens at edge 9 at the latest. The
zeros of the beat's segments past ``row_valid`` count as bytes of that beat. This is the 8-cycle rule.
Edge -2 is in the window because admission is registered and sees a stall through a registered flag,
so a beat taken just after a stall at edge -2 was admitted under the stall's rule. A stall at edge -1
alone does not release the beat from the rule, since admission keeps one edge for it. Admission
(``l1_rsp_ready``) keeps the rule for every mix of merged, split and aligned traffic. While writes
stall, the staging buffer takes words until fewer than 3c + 2 of its 128 entries are free, and only
then does admission stop. Here c is the highest cost of a half whose beat has not been accepted, and a
half's cost is the number of writes it makes plus 1 when the first row of its request has no bytes in
that half (1 to 5). When the stall ends, admission holds off new beats until the words buffered during
the stall have drained far enough for the rule to hold again.

With aligned traffic (rows of 128 bytes at 128-byte aligned sources and destinations, ``smem_wr_ready``
at 1 and one L1 beat offered in every cycle), the unit accepts one beat in every cycle, and a group of
four rows takes 8 cycles.

Barrier posts
-------------

The unit counts the bytes whose write transfer has completed, for each descriptor in flight, and posts
them to the descriptor's ``bar_addr``. A post carries all the bytes counted for one descriptor since its
last post, at most 65,535. Posts of one descriptor come in order, posts of different descriptors in any
order, and two descriptors with the same barrier post separately. No byte is posted before its write
transfer.

When a beat with ``l1_rsp_err`` would have supplied bytes of a descriptor whose ``error_report_enable``
is 1, ``bar_err`` is 1 on a post of that descriptor that is presented after the beat is accepted and no
later than the post that carries the first of the beat's zeros. Later posts with more of its zeros may
have ``bar_err`` at 0. A descriptor that takes no such beat, or whose ``error_report_enable`` is 0, has
``bar_err`` at 0 on every post.

While ``bar_ready`` is 0, counts grow, and the unit stops accepting L1 beats while any count is 32,768
bytes or more, so a count never overflows.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - rows of one descriptor in one line, line open
     - one L1 request serves them, up to four segments and four writes a half
   * - repeated index in one descriptor
     - each row is written to its own destination; the rows share the line's request as above
   * - the limits passed (for example a repeated 128-byte row into a pitch that is not a multiple of 64)
     - the line is requested again for the segment that passes them
   * - two descriptors on one line
     - separate requests, separate barriers, each with its own swizzle and bounds
   * - row arrives after its line closed or was replaced
     - a new request
   * - merge held back for admission while its line's first beat is taken
     - a new request for the row, as for a closed line
   * - configuration packet behind a queued descriptor
     - the descriptor uses the old values
   * - configuration packet ahead of a descriptor
     - the descriptor uses the new values, for all of its rows
   * - two writes to the same bytes
     - order free
   * - posts of two descriptors with one barrier address
     - separate posts, in any order
   * - ``l1_rsp_err`` on one half
     - that half's bytes are zeros, counted, and reported with ``bar_err`` (Barrier posts)

Reset
-----

``rst_n`` is synchronized by two registers and distributed by a third, so the unit enters reset at the
third rising edge of ``clk`` after ``rst_n`` falls and leaves it at the third rising edge after
``rst_n`` rises. ``rst_n`` must stay low for at least 8 cycles of ``clk``. While the unit is in reset,
and until it returns its first credit, every valid, ready and credit output is 0, so no port accepts a
transfer. The first credit is returned in the cycle after the unit leaves reset, and the sender may send
a flit in the cycle after it receives that credit.

A reset discards everything: queued packets, the configuration (back to its reset values), descriptors
in flight, outstanding index and L1 requests, buffered data and counts not yet posted. The SM resets the
command sender, shared memory and the L1 interface with the same ``rst_n``, so no response to a request
made before reset arrives after it. A transfer at the first, second or third edge after ``rst_n`` falls
is discarded with everything else.

Scan
----

Every register is on one of 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, balanced within one
register. ``scan_en`` at 1 shifts the chains at the scan clock (100 MHz) and holds the clock gates open.
In functional mode ``scan_en`` is 0, and ``scan_out`` is not defined.
