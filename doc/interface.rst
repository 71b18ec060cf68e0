Valencia-PFA interface
======================

Valencia-PFA keeps the payload frames of 64 waves on per-wave stacks. The
wave dispatcher pushes, pops and resizes frames over the request port, the
SIMD lanes read and write words of each wave's top frame over eight read
ports and eight write ports, and the traversal unit writes hit records into
the top frame. When a wave's part of the arena is full, its deepest 64-byte
blocks are written to the L1 over the spill/fill link, and they are read back
when a pop exposes them again. This page gives everything that can be seen at
the ports and registers. The Valencia-PFA specification explains how it is
built.

Words are 64 bits. Sizes and offsets count words. A block is eight words
(64 bytes) of a wave's stack, aligned to eight words.

Clocks and resets
-----------------

Every input is sampled, and every output changes, on the rising edge of
``core_clk`` (0.869 ns), except the AXI4-Lite port, which is sampled and
driven on the rising edges of ``axi_clk``. ``axi_clk`` is made inside the
block by a clock gate on ``core_clk`` enabled by ``axi_clk_en``. The clock
controller drives ``axi_clk_en`` high in the ``core_clk`` cycle before each
rising edge of the AXI master's clock. At 575 MHz ``axi_clk_en`` alternates
high and low, so ``axi_clk`` rises on every second ``core_clk`` edge, in
phase with the master's clock. ``axi_clk_en`` is never high in two
consecutive cycles. Outside the resets it may stay low for any time, which
stops the AXI clock.

Both resets are synchronous and active low. ``core_rst_n`` is sampled on
``core_clk`` and ``axi_rst_n`` on ``axi_clk``. Each passes through two
register stages inside the block before it acts, so the logic is in reset from
the second edge after the reset is first sampled low until the second edge
after it is first sampled high. A reset must stay low for at least four
cycles of its clock (four ``axi_clk`` edges for ``axi_rst_n``, with
``axi_clk_en`` toggling). A transfer that is offered while the reset is
already sampled low but before the logic is in reset may be accepted and is
then lost. Resets are covered in full under `Reset`_.

Ports
-----

Multi-port signals are packed, port ``p`` in bits ``p*W +: W``. Every
``ready`` output is driven from registers and never depends on an input in the
same cycle.

Payload read ports (West, 8 ports)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =========  ====================================================
Signal                        Width  Direction  Meaning
============================  =====  =========  ====================================================
``pl_rd_req_valid``           8      in         request valid, one bit per port
``pl_rd_req_ready``           8      out        request accepted when valid and ready are both high
``pl_rd_req_wave``            8x6    in         wave number
``pl_rd_req_offset``          8x8    in         word offset in the wave's top frame
``pl_rd_req_tag``             8x8    in         opaque tag, returned with the response
``pl_rd_rsp_valid``           8      out        response valid
``pl_rd_rsp_ready``           8      in         response taken when valid and ready are both high
``pl_rd_rsp_data``            8x64   out        the word
``pl_rd_rsp_tag``             8x8    out        the request's tag
``pl_rd_rsp_error``           8      out        1 when the offset was past the frame (data is 0)
============================  =====  =========  ====================================================

Payload write ports (West, 8 ports)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =========  ====================================================
Signal                        Width  Direction  Meaning
============================  =====  =========  ====================================================
``pl_wr_valid``               8      in         write valid
``pl_wr_ready``               8      out        write accepted when valid and ready are both high
``pl_wr_wave``                8x6    in         wave number
``pl_wr_offset``              8x8    in         word offset in the wave's top frame
``pl_wr_tag``                 8x8    in         opaque tag, kept in ``ERROR_INFO`` when the write is dropped
``pl_wr_data``                8x64   in         the word
============================  =====  =========  ====================================================

Request port and hit records (South)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =========  ====================================================
Signal                        Width  Direction  Meaning
============================  =====  =========  ====================================================
``req_valid``                 1      in         frame request valid
``req_ready``                 1      out        request accepted when valid and ready are both high
``req_data``                  64     in         the request, see `Frame requests`_
``hit_valid``                 1      in         hit record valid
``hit_ready``                 1      out        record accepted when valid and ready are both high
``hit_wave``                  6      in         wave number
``hit_lane``                  5      in         lane number
``hit_data``                  128    in         the record, two words (bits 63:0 first)
``core_rst_n``                1      in         core reset, active low
============================  =====  =========  ====================================================

Spill/fill link (North)
~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =========  ====================================================
Signal                        Width  Direction  Meaning
============================  =====  =========  ====================================================
``l1_req_valid``              1      out        request valid
``l1_req_ready``              1      in         request accepted when valid and ready are both high
``l1_req_write``              1      out        1 for a write (spill), 0 for a read (fill)
``l1_req_addr``               40     out        byte address of the 64-byte line
``l1_req_data``               512    out        write data, word ``j`` in bits ``64*j +: 64``
``l1_rsp_valid``              1      in         read data valid
``l1_rsp_ready``              1      out        read data taken when valid and ready are both high
``l1_rsp_data``               512    in         read data, laid out as the write data
``l1_rsp_error``              1      in         the L1 could not read the line
============================  =====  =========  ====================================================

AXI4-Lite, clock and scan (East)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  =========  ====================================================
Signal                        Width  Direction  Meaning
============================  =====  =========  ====================================================
``s_axi_aw*``                        in/out     ``awvalid``, ``awready``, ``awaddr[11:0]``
``s_axi_w*``                         in/out     ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``                         in/out     ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``                        in/out     ``arvalid``, ``arready``, ``araddr[11:0]``
``s_axi_r*``                         in/out     ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``core_clk``                  1      in         the only clock input
``axi_clk_en``                1      in         enable of the AXI clock gate, timed on ``core_clk``
``axi_rst_n``                 1      in         AXI reset, active low
``scan_en``                   1      in         scan shift enable, 0 in functional mode
``scan_in``                   32     in         scan chain inputs
``scan_out``                  32     out        scan chain outputs
============================  =====  =========  ====================================================

The AXI4-Lite port has no ``awprot`` or ``arprot``, since the registers do not
depend on them. The interconnect leaves them unconnected.

Frame requests
--------------

Each request acts on one wave. A frame has a base (the virtual word address
of its first word), a size of 0 to 128 words and a hit-attribute offset. Its
space on the stack is the size rounded up to whole blocks, so every base is
block-aligned. A wave's stack starts empty, with its top at virtual address 0,
and holds at most 255 frames and 65,536 words.

=========  =====================================================================
Bits       Field
=========  =====================================================================
1:0        operation: 0 push, 1 pop, 2 resize, 3 reserved
7:2        wave
23:8       push: size in words. resize: signed change of size in words (two's complement). pop: 0
31:24      push: hit-attribute offset in words. Otherwise 0
63:32      reserved, 0
=========  =====================================================================

Push
  A new top frame of the given size starts at the old top, and the top moves
  up by the size rounded up to a block. The new frame's words are undefined
  until written.
Pop
  The top frame is removed and the top moves down to its base. The frame
  below becomes the top frame again with its size and hit-attribute offset.
Resize
  The top frame's size changes by the signed amount, and the top moves to the
  new size rounded up to a block. Words that stay in the frame keep their
  values. Words that join it are undefined until written.

A request that can never succeed is dropped. It is counted in ``DROP_COUNT``,
flagged in ``ERROR_STATUS`` and recorded in ``ERROR_INFO``, and the port goes
on with the next request. Nothing else changes. The cases are:

================================================================  ==================
Request                                                           Flag
================================================================  ==================
operation 3, or a field that must be 0 is not                     ``REQ_FORMAT``
push of more than 128 words                                       ``REQ_SIZE``
resize to a size below 0 or above 128 words, or with no frame     ``REQ_SIZE``
pop of an empty stack                                             ``REQ_EMPTY``
push beyond 255 frames, or push or resize to a top past 65,536    ``REQ_OVERFLOW``
================================================================  ==================

A request with several faults is counted once, with the flag of its first row
in the table.

Requests take effect one at a time in the order in which they are accepted.
Requests for different waves are accepted one per cycle. A request of a busy
wave is accepted and waits inside the block, and every later request waits
behind it. ``req_ready`` is low while the block's two-entry request queue is
full. A wave is busy while a pop of that wave waits for its caller's frame to
be restored, while blocks of the wave are filled, while a push or resize needs
blocks spilled first, while payload accesses or hit records accepted
before the request are still on their way to the arena, and, below 32 banks,
while the wave waits for a region. The same wave can be
pushed and popped in back-to-back cycles when none of these holds. A pop right
after a pop of the same wave waits until the first pop has restored its
caller's frame.

Payload accesses
----------------

A read or write names a wave and a word offset in that wave's top frame. The
offset must be below the frame's size. A read past the frame returns a
response with ``pl_rd_rsp_error`` high and data 0. A write past the frame is
dropped. Both are counted and flagged (``RD_RANGE``, ``WR_RANGE``), and both
are also the outcome for a wave with no frame.

Each port takes at most one access per cycle. An access whose wave's top
frame is not yet restored after a pop, or is being filled, is accepted and
waits inside its port, and later accesses of that port wait behind it. A
port's ready is low while its four-entry queue is full. Read responses of one
port come back in the order in which their requests were accepted, each with
its tag. With no bank conflict
and the response ready, ``pl_rd_rsp_valid`` rises on the sixth rising edge
after the edge that accepted the request, or earlier. A read accepted 1 to 5
edges after a frame request of its wave, a dropped one included, waits until
the request reaches the ports, and its response rises on the twelfth edge
after the request was accepted, 7 to 11 edges after the read. This misses
the requirement's 6 cycles by up to 5. Eight consecutive words
of a frame always lie in eight different banks, so eight ports that each take
one of eight consecutive words per cycle never conflict, and a 32-lane wave's
16-byte-per-lane payload (64 words) moves in 8 cycles. Read port ``p`` and
write port ``p`` share one lookup of the wave's frame, so when both take an
access in the same cycle they take turns, and each runs at half rate.

Hit records
-----------

A hit record for wave ``w`` and lane ``l`` writes ``hit_data[63:0]`` to the
word at offset ``h + 2*l`` of the wave's top frame and ``hit_data[127:64]`` to
offset ``h + 2*l + 1``, where ``h`` is the frame's hit-attribute offset. If
the second word would lie past the frame, the record is dropped, counted and
flagged (``HIT_RANGE``). Like a payload access, a record whose top frame is
not restored or is being filled is accepted and waits inside the block, and
later records wait behind it. Hit records take effect in acceptance order.

Order where requests meet
-------------------------

An access, a hit record or a frame request is ordered by the cycle in which
it is accepted. The rules below give the outcome wherever two of them meet on
one word, one frame or one resource.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - An access or hit record accepted in the same cycle as, or before, a push, pop or resize of its wave
     - It acts on the frame that was on top before the request.
   * - An access or hit record accepted after that request
     - It acts on the frame that is on top after the request.
   * - A read and a write of one word on different ports (read port ``p`` and write port ``p`` are different ports)
     - Order is free. The read returns the old or the new word. A read accepted after a frame request of the wave that was accepted with or after the write (a resize by 0 serves) returns the new word.
   * - Two writes of one word on different ports, or a write and a hit record
     - Order is free. The word ends with one of the two values.
   * - Writes of one word on one write port
     - They take effect in acceptance order, so the later write wins.
   * - A push and a hit record for one wave in one cycle
     - The record is written into the frame below the new one.
   * - A pop while a block of the caller's frame is being spilled
     - The pop waits until the L1 accepts that block, then fills it back.
   * - A fill of a wave and a new push of the same wave
     - The push waits until the fill has written the arena.
   * - A fill of a wave and pushes of other waves
     - They are independent.
   * - An AXI write of a counter in the cycle of an event
     - The counter takes the written value plus that cycle's events.
   * - An AXI write of ``ERROR_STATUS`` in the cycle of a new error
     - The new error's flag is set.
   * - An AXI write of ``SPILL_BASE_*`` or ``SPILL_STRIDE`` while ``STATUS[0]`` or ``STATUS[1]`` is 1
     - It is refused with SLVERR, and the register is unchanged.

A push or resize that needs room waits until the L1 has accepted the spill of
the blocks it needs, and before any block of a wave is read for a spill, every
write and hit record of that wave accepted before it has reached the arena. A
pop or a shrinking resize likewise waits until every read, write and hit
record of its wave accepted before it has reached the arena, so that no old
access lands in space that a later frame reuses.

Spill/fill link
---------------

The link carries 64-byte lines. Writes carry spilled blocks and frame
records. Reads fetch them back, and the L1 returns read data on
``l1_rsp_*`` in the order of the reads. ``l1_rsp_ready`` is low in reset and
while the block has no read outstanding. The L1 must return, for a read, the
data of the last write to that address that it accepted before the read. The
link has no write response.

=============================  ===============================================================
Line                           Address
=============================  ===============================================================
block at virtual word ``v``    ``SPILL_BASE + w * SPILL_STRIDE + 8 * v``
record of frame ``i``          ``SPILL_BASE + w * SPILL_STRIDE + 0x80000 + 64 * i``
=============================  ===============================================================

Here ``w`` is the wave and frames are numbered from 1 at the bottom of the
stack. Addresses wrap at 40 bits. Software must give each wave an area of at
least 0x84000 bytes, so ``SPILL_STRIDE`` is at least 0x84000.

A block line holds the block's word ``j`` in bits ``64*j +: 64``. A record
line holds the record in bits 63:0 and zeros above.

=========  =====================================================================
Bits       Record field
=========  =====================================================================
15:0       base (virtual word address)
23:16      size in words
31:24      hit-attribute offset
39:32      region position of the base (Valencia-PFA specification, Arena mapping)
63:40      0
=========  =====================================================================

Blocks are spilled from the bottom of a wave's resident part upwards and
filled back from the top of its spilled part downwards. Each wave keeps at
most eight frame records on chip. A push of a ninth frame first writes the
record of the deepest on-chip frame to the L1, and a pop that needs that
record reads it back. A read that returns ``l1_rsp_error`` still writes the
returned data into the arena or the record table, and sets ``L1_ERROR``.

Background spill
~~~~~~~~~~~~~~~~

With ``CONTROL.BG_SPILL`` set, a wave that holds more than ``WATERMARK.HIGH``
resident blocks has its deepest blocks spilled until it holds ``WATERMARK.LOW``
blocks or less. Background spill never takes a block of the wave's top frame.

Below 32 banks a region can be taken back from the wave that has been idle
longest. All of that wave's resident blocks, its top frame included, are then
spilled, and its next access, hit record or request waits until it has a
region again and its top frame has been filled back.

AXI4-Lite registers
-------------------

The registers are 32 bits wide at word addresses. A write takes effect on the
``core_clk`` edge after the ``axi_clk`` edge that accepts its address and data,
and ``wstrb`` selects the bytes written. Writes to read-only or unmapped
addresses, and reads of unmapped ones, answer SLVERR and change nothing (read
data 0). An address whose bits 1:0 are not 0 is unmapped. Bits outside the
listed fields read 0 and ignore writes. The slave takes one transfer at a time. The configuration, counters
and status are kept in ``core_clk`` registers that only ``core_rst_n`` resets.

=======  ==================  ======  ===========  =====================================================================
Address  Name                Access  Reset        Contents
=======  ==================  ======  ===========  =====================================================================
0x000    ``ID``              RO      0x50464131   identification
0x004    ``GEOMETRY``        RO      see text     [7:0] BANKS, [15:8] regions S, [23:16] rows per region K
0x008    ``CONTROL``         RW      0            [0] ``BG_SPILL``
0x00C    ``WATERMARK``       RW      0x0000080C   [4:0] ``HIGH`` blocks, [12:8] ``LOW`` blocks
0x010    ``SPILL_BASE_LO``   RW      0            [31:6] spill base address bits 31:6, [5:0] read 0
0x014    ``SPILL_BASE_HI``   RW      0            [7:0] spill base address bits 39:32
0x018    ``SPILL_STRIDE``    RW      0x00084000   [31:6] stride bits 31:6, [5:0] read 0
0x01C    ``STATUS``          RO      0            [0] a block or record of a frame on a stack is in the L1 and not yet read back, [1] spill/fill engine busy
0x020    ``ERROR_STATUS``    W1C     0            flags, see below
0x024    ``ERROR_INFO``      RO      0            last dropped item: [5:0] wave, [10:8] port, [13:12] source, [23:16] tag
0x030    ``PUSH_COUNT``      RW      0            pushes done
0x034    ``POP_COUNT``       RW      0            pops done
0x038    ``RESIZE_COUNT``    RW      0            resizes done
0x03C    ``SPILL_COUNT``     RW      0            blocks written to the L1
0x040    ``FILL_COUNT``      RW      0            blocks read back from the L1
0x044    ``RECORD_COUNT``    RW      0            frame records written to or read from the L1
0x048    ``HIT_COUNT``       RW      0            hit records written
0x04C    ``DROP_COUNT``      RW      0            requests, accesses and hit records dropped
0x050    ``CONFLICT_COUNT``  RW      0            cycles in which a payload access waited for its bank
=======  ==================  ======  ===========  =====================================================================

``ERROR_STATUS`` flags: [0] ``REQ_FORMAT``, [1] ``REQ_SIZE``, [2]
``REQ_EMPTY``, [3] ``REQ_OVERFLOW``, [4] ``RD_RANGE``, [5] ``WR_RANGE``, [6]
``HIT_RANGE``, [7] ``L1_ERROR``. ``ERROR_INFO`` source is 0 for a frame
request, 1 for a read, 2 for a write and 3 for a hit record. Port and tag are
0 where they do not apply. Of drops from different sources close together,
which one ``ERROR_INFO`` keeps is free.

Counters wrap at 2^32. A counter counts each event once, in the ``core_clk``
cycle in which it happens, and a write sets it to the written value (after
``wstrb``) plus the events of that cycle.

The AXI handshake is the usual one. ``awready`` and ``wready`` rise together
when both ``awvalid`` and ``wvalid`` are high and no write response is
pending, and ``bvalid`` follows on a later ``axi_clk`` edge. ``arready`` rises
when no read response is pending, and ``rvalid`` follows on a later edge with
the value that the register held when the address was accepted.

Reset
-----

A reset of one domain leaves the other running. No port accepts a transfer
while the logic behind it is in reset, so every ``ready`` of a port in reset
is low, and the AXI4-Lite slave also keeps its ``awready``, ``wready`` and
``arready`` low while the core is in reset.

``core_rst_n`` alone
  Every wave's stack becomes empty, and every payload access, hit record,
  frame request and L1 transfer in progress is lost. Read responses not yet
  taken are dropped and ``pl_rd_rsp_valid`` falls. ``l1_req_valid`` falls even
  if the L1 has not accepted the request. The configuration, counters and
  error registers return to their reset values. The arena and the record
  tables keep their contents, which no longer belong to any frame. The L1
  side of the link must be reset with the core: it must discard every fill
  read that it has accepted and not answered before ``core_rst_n`` is
  released, since the block keeps no record of earlier reads. An AXI
  transfer already accepted completes normally.
``axi_rst_n`` alone
  The AXI slave returns to idle and a response not yet taken is dropped. The
  AXI master must be reset with it. The configuration, counters, error flags
  and all core state are unchanged.
Both together
  Both of the above.

Minimum lengths: ``core_rst_n`` four ``core_clk`` cycles, or until the L1 has
discarded every fill read that it accepted and did not answer, whichever is
longer. ``axi_rst_n`` four ``axi_clk`` cycles. Two register stages re-time each
reset, and one more cycle clears the widest state, so four cycles leave at
least one cycle of margin. ``axi_clk_en`` must toggle at 575 MHz throughout
``core_rst_n``, power-up included, as throughout ``axi_rst_n``.

After the last cycle of a core reset, ``pl_rd_req_ready``, ``pl_wr_ready``,
``req_ready`` and ``hit_ready`` are each high in at least one of the next
three ``core_clk`` cycles, and a transfer accepted in them can lower one
again.

Scan
----

In functional mode ``scan_en`` is 0. In shift mode it is 1, every clock gate
passes the clock, and every register shifts on ``core_clk`` along one of 32
chains from ``scan_in[c]`` to ``scan_out[c]``. The chains invert, since the
scan flip-flop has only an inverted output. In the RTL ``scan_out`` is 0,
because the chains are stitched after placement.

Shift mode leaves every register with the value shifted into it, and some
pairs of registers must agree for the block to work (the bank arbiters and
their copies beside the ports, for example). After shift mode, both resets
must therefore be asserted for their minimum lengths before functional
traffic starts.
