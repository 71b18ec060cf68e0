Valencia-PFA specification
==========================

Valencia-PFA is the payload frame allocator of one shader core. Callable and
hit shaders push and pop payload frames on per-wave stacks, and the frames
live in a banked SRAM arena that the SIMD lanes read and write over eight read
ports and eight write ports. Each of the 64 waves has a region of the arena
that acts as a circular window onto the top of its stack. When a wave's region
fills, its deepest 64-byte blocks are written to the L1 over a 512-bit link,
and they are read back when pops expose them again. The traversal unit writes
hit records straight into the top frame, and an AXI4-Lite slave holds the
watermarks, the spill area and the counters.

The block is closed flat on ASAP7 with seven metals (M1 to M7) at a
``core_clk`` period of 0.869 ns. It has about 133,000 cells and 40 macros: 32
arena banks, four frame-link table macros and four spill/fill staging macros.
What is seen at the ports and registers is fixed in the Valencia-PFA
interface, and this document does not repeat it. Here we describe how the
block is built, the rules that order its work, its clocks, resets and scan,
the floorplan, and the sizes and margins behind them.

Units and data flow
-------------------

A frame request enters at the south, where the request unit decodes it and
the stack table updates the wave's top. The new top frame is sent to a copy
kept beside the ports on the west edge, where the payload ports turn a wave
and an offset into a bank and a row. Accesses travel east along a horizontal
spine through the arena to their banks, and read data comes back west along
the same spine. The spill/fill engine sits on the north edge between the
arena and the L1 link.

=====================  ==========  ===========================================================
Unit                   Band        Job
=====================  ==========  ===========================================================
``pfa_request``        South       request queue, numbering, wait and apply stages, probes
``pfa_stack_table``    South       64 entries in flops, one-cycle update, sequence numbers
``pfa_link_table``     South       frame records in four ``fakeram7_128x64``, tagged reads
``pfa_hit_writer``     South       hit records, two words into the top frame
``pfa_frame_copy``     West        copy of each wave's top frame, generations of each wave
``pfa_port_rd`` (8)    West        port queue, lookup, address, response FIFO with credits
``pfa_port_wr`` (8)    West        port queue, lookup, address
arbiter copy           West        copy of every bank's arbiter, grants to the ports
``pfa_xbar_wr``        Spine       write and address scatter, registered at each end
``pfa_bank`` (BANKS)   Centre      arbiter, bank register, ``fakeram_256x64``, local gather,
                                   clock gate
``pfa_xbar_rd``        Spine       chained read gather into the port output registers
``pfa_spill_fill``     North       block and record spill and fill, four ``fakeram7_64x256``
``pfa_axi_regs``       East        AXI4-Lite slave on ``axi_clk``, configuration on ``core_clk``
``pfa_reset``          East/South  two-stage reset re-timing for each domain
=====================  ==========  ===========================================================

Every SRAM sits behind a ``pfa_sram_*`` wrapper with its own behavioural
model, and every clock gate behind ``pfa_clock_gate``.

Arena mapping
-------------

The arena holds BANKS banks of 256 words. It is cut into S regions of K rows
across all banks, so that a region holds R = K x BANKS words:

* K = ceil(128 / BANKS), so that R is at least 128 words and the largest
  frame always fits,
* R = K x BANKS,
* S = floor(256 / K).

Each wave's stack is a 16-bit virtual word address space, and its region
shows the top R words of it. A virtual address ``v`` sits at region position
``p = v mod R``, in bank ``p mod BANKS`` and row ``first_row + p div BANKS``,
where ``first_row = K x region``. The stack table keeps the region position of
the top beside the virtual top, so that an update adds and then subtracts R
once if needed, and never divides. The row comes from at most K - 1
comparisons of ``p`` with multiples of BANKS. Eight consecutive words always
fall in eight different banks, because BANKS is at least 8 and R is a
multiple of BANKS.

For example, at 32 banks K is 4 and R is 128. Wave 5 owns rows 20 to 23. Its
word at virtual address 300 has ``p = 44``, so it lies in bank 12, row 21.

From 32 banks up there are 64 regions and wave ``w`` owns region ``w``. Below
32 banks there are fewer regions than waves, so regions are assigned on
demand (see `Regions below 32 banks`_).

=====  ==  ===  ==  =========  =====  ==  ===  ==  =========
BANKS  K   R    S   Regions    BANKS  K   R    S   Regions
=====  ==  ===  ==  =========  =====  ==  ===  ==  =========
8      16  128  16  on demand  25     6   150  42  on demand
9      15  135  17  on demand  26     5   130  51  on demand
10     13  130  19  on demand  27     5   135  51  on demand
11     12  132  21  on demand  28     5   140  51  on demand
12     11  132  23  on demand  29     5   145  51  on demand
13     10  130  25  on demand  30     5   150  51  on demand
14     10  140  25  on demand  31     5   155  51  on demand
15     9   135  28  on demand  32     4   128  64  fixed
16     8   128  32  on demand  33     4   132  64  fixed
17     8   136  32  on demand  34     4   136  64  fixed
18     8   144  32  on demand  35     4   140  64  fixed
19     7   133  36  on demand  36     4   144  64  fixed
20     7   140  36  on demand  37     4   148  64  fixed
21     7   147  36  on demand  38     4   152  64  fixed
22     6   132  42  on demand  39     4   156  64  fixed
23     6   138  42  on demand  40     4   160  64  fixed
24     6   144  42  on demand
=====  ==  ===  ==  =========  =====  ==  ===  ==  =========

Frame sizes are rounded up to whole 8-word blocks on the stack, so every
frame base is block-aligned and every spilled block belongs to exactly one
frame. The resident part of a wave is the virtual range from its spill mark
up to its top, and it never exceeds R words.

Request pipeline
----------------

The request port takes one request per cycle into a two-entry queue, and
``req_ready`` is high while the queue has room, which is known from registers
alone. Every accepted request is announced at once to the frame copy beside
the ports, which counts the requests of each wave modulo 8 and holds the new
count one edge after the acceptance. This count is the wave's generation.
A request then passes three stages.

Numbering
  The request gets the next sequence number of its wave. It sends a probe
  that asks every
  access slot of the ports and the hit writer whether an access of its wave
  that is older than the request is still on its way to a bank. Format
  errors are found here.
Wait
  The stage covers the probe's round trip and fetches the wave's stack table
  entry. The request stays here while any of the waits in the table below
  holds.
Apply
  The one-cycle stack update: the entry is rewritten with the size added or
  subtracted and the region position wrapped, spills and record transfers
  are started, and the new top frame is sent to the frame copy. Size, empty
  and overflow errors are found here.

A second request of the same wave can apply in the very next cycle, because
the apply stage works on the entry that it has just written. Push and pop of
one wave therefore run back to back when nothing holds the wave.

=========================  ====  ==============================================================
Stack table field          Bits  Use
=========================  ====  ==============================================================
virtual top                16    first free word
region position of top     8     ``top mod R``
depth                      8     frames on the stack
spill mark                 13    first resident block
records in the L1          8     frames whose record is in the L1, from the bottom
top frame base             16    with its region position (8), size (8), hit offset (8)
base valid                 1     top frame known and resident
sequence                   3     requests of the wave that have applied, modulo 8
region, region valid       7     below 32 banks only
idle age                   4     below 32 banks only
=========================  ====  ==============================================================

A push writes the new frame's record (base, size, hit-attribute offset and
region position of the base) into the frame-link table at slot ``depth mod 8``
of the wave, and the new top frame is known at once. A pop moves the top
down to the popped frame's base, clears base valid and reads the caller's
record, tagged with the wave's new sequence number. The restore is applied
only if the tag still equals the wave's sequence number. No request of the
wave applies while its restore is pending, so a restore never meets an
applying request of its wave and needs no decision from the apply stage.
The sequence number changes on every push, pop and resize, and on every
dropped request. The stack table keeps it twice, as the generation that the
frame copy and the hit writer compare and as the tag of record reads, and
the two are equal after every apply. A record read from the link table returns within four
cycles, and at most one request of a wave applies per cycle, so a 3-bit
number cannot come round again while a read is outstanding. A record read
from the L1 holds the whole wave until it returns.

After every apply and every restore the stack table sends the top frame
(region position of the base, size, hit offset, base valid and sequence
number) to the frame copy, which is written one edge later.

A request in the wait stage stays there while any of the following holds for
its wave. A dropped request waits like the others before it takes its turn,
so that no other writer of the stack table entry meets it in its apply
cycle.

=============================================  =================================================
Wait                                           Until
=============================================  =================================================
older accesses (Order, rule 3)                 the probe finds no older access of the wave
                                               on its way to a bank
any request                                    the caller's record of an earlier pop is
                                               restored and its blocks are filled
any request                                    no fill, block spill or record transfer of the
                                               wave is between the arena and the L1
push or growing resize                         the region has room, after spills the request
                                               starts itself (see Spill and fill)
push of a ninth on-chip frame                  the record spill it starts is accepted by the L1
=============================================  =================================================

A push right behind a pop of the same wave therefore waits for the caller's
restore, about four cycles from the link table, and for the fill of any of
the caller's blocks that are in the L1. The apply stage keeps the new top of
the request it applies, so a request of the same wave in the next cycle
takes that top without adding base and size again.

Payload accesses
----------------

Each port takes one access per cycle into a four-entry queue. The access is
looked up in the frame copy of its wave, its offset is checked against the
size, and its region position, bank and row are computed. It then competes
for its bank. The port offers it from an offer register that each edge loads
with the access of the next cycle: the same one, or the next one when the
bank grants this one, taken from the lookup of the cycle where that lookup
writes it. The request reaches the banks straight from registers. Each bank
has its own arbiter beside it, which gives the bank to the spill/fill
engine, then to hit records, then to the 16 ports in round-robin order, so
spill and fill always progress. The ports take their grants from a copy of
the bank arbiters in the west band. The copy sees the same registered
requests and keeps the same round-robin state, so it makes the same choice
as the banks, and a grant does not travel east along the spine and back in
the cycle of the decision. The grant then passes only a two-way select on
its way into the next offer. The word of a granted read comes back on the
gather a fixed time after the grant, into a response FIFO of five entries
whose credit is taken at the grant, so the gather never has to wait for
``pl_rd_rsp_ready``.
Five entries and the output register cover the six cycles from a grant to
the return of its credit, so a port with its response ready reads one word
every cycle.

The payload pins of a port reach only registers on the free-running clock.
A port's clock gate sits upstream in the tree, so its clock arrives well
before the registers' mean, from which the port budget counts, and a pin
must not reach its enable. The 64-entry generation select in the frame copy
is kept behind a register too.

=======================================  ============  ============================================
Register                                 Clock         Written
=======================================  ============  ============================================
queue slot: wave, offset, tag            free-running  at the accepting edge
acceptance register: wave, slot number,  free-running  at every edge, valid after an acceptance
and the data in a write port
queue slot: generation                   free-running  one edge after acceptance
queue slot: data (write port)            gated         one edge after acceptance, from the
                                                       acceptance register
response FIFO slot (read port)           gated         at every arriving word
output register (read port)              free-running  when ``pl_rd_rsp_ready`` is high or the
                                                       output holds no word
=======================================  ============  ============================================

In the cycle after acceptance the frame copy selects the generation with the
registered wave. A lookup or probe of the new slot in that cycle reads it
straight from the copy, so the slot behaves as if it had been written at
acceptance. A write's data is first read in the cycle after the earliest
grant, two edges after acceptance, so it can reach its gated slot one edge
late. The gates are enabled from registers only: a read port's by a waiting
lookup or an arriving word, and a write port's by a waiting lookup, which
also covers the write accepted at the last edge. An arriving word is
written into the next free FIFO slot whether or not the output register
takes it, because the credits keep it out of a full FIFO. The output
register loads a word chosen from registers, so ``pl_rd_rsp_ready`` only
enables that load and moves the FIFO pointers.

A payload read without a bank conflict, with its response ready, presents
``pl_rd_rsp_valid`` at edge 6 after the edge that accepted it:

====  ===========================  ==========================================================
Edge  Register                     Work in the cycle before it
====  ===========================  ==========================================================
0     port register (West)         request accepted into its queue slot and the acceptance
                                   register
1     address register (West)      generation selected by the registered wave, look up the
                                   frame copy, check generation, base valid and offset, add
                                   the offset, bank and row
2     bank register (channel)      scatter east along the spine, bank arbitration and its
                                   copy beside the ports
3     SRAM input register          bank register drives the SRAM pins
4     SRAM clock edge (macro)      SRAM read
5     gather register (West)       the column pair's OR of its selected word, chained gather
                                   west along the spine
6     port output register (West)  FIFO bypassed
====  ===========================  ==========================================================

The gather register takes the cycle that the interface's limit of six left
spare, so that the SRAM output reaches neither the port output registers nor
the staging macros in the cycle of the read. A spilled block leaves the same
register, one cycle later than a block read straight off the spine. A write
reaches its bank at edge 3. The ports that waited for their bank are
registered before they are counted, so ``CONFLICT_COUNT`` takes a conflict
two edges after the cycle in which the access waited.

The hit writer takes a record at edge 0, with its generation, and looks up
the stack table as a port looks up the frame copy. The lookup registers the
frame's hit offset, size, region position and region, and the next cycle
computes the two addresses from that register. It writes two words at
offsets ``h + 2 x lane`` and ``h + 2 x lane + 1`` of the top frame, which
always lie in two different banks, in the same cycle. A record counts for
the probe from acceptance until its words are granted, including the cycle
between lookup and address whatever its generation.

The stack table shows a new frame two edges before the frame copy does. So
when a hit record and a port write of the same word both wait for one
request, the record reaches the bank first and the write lands last, however
long before the record it was accepted. The interface leaves the order of the
two free.

Order of accesses and requests
------------------------------

These rules give every outcome that the Valencia-PFA interface lists under
"Order where requests meet". Each answers a case in the Valencia-PFA design
review.

1. **Order by acceptance.** An access or hit record belongs to the frame that
   was on top of its wave at the edge that accepted it, counting requests of
   the wave accepted at earlier edges only. Each access takes as its
   generation the wave's count of announced requests in the frame copy in
   the cycle after its acceptance, selected by its registered wave. A
   request is announced in the cycle after its acceptance and counted at the
   edge that ends that cycle, so in that cycle the count holds the requests
   accepted at earlier edges than the access, modulo 8, and not one accepted
   at the same edge. For example, take a write and a push of wave 3, both
   accepted at edge 10. The push is announced in the cycle after edge 10
   and counted at edge 11. The write reads the count in that same cycle,
   before edge 11, so it takes the old frame's generation.

2. **An access takes its address from its own frame.** An access waits at
   its port until the frame copy shows base valid and a sequence number
   equal to its generation. An access accepted after a push, pop or resize
   therefore waits for the copy to be updated, and one accepted in the same
   cycle as the request, or earlier, uses the old frame.

3. **A request waits for the accesses before it.** A frame request applies
   only when no access or hit record of its wave that is older than it
   (accepted at an earlier edge or at the same edge) is still on its way to
   a bank. The probe from the numbering stage reaches the access slots one
   edge after the request leaves it, when every such access is already in a
   slot, and the wait stage covers the answer. Younger accesses wait for the
   request (rule 2), so the probe must not count them, or the two would
   wait for each other.

4. **Pops and any reuse of arena space wait for the banks.** Reads, writes
   and hit records count as on their way until they have reached their bank
   (the SRAM edge), not only until they have their address. Space that a pop
   or a shrinking resize frees can be reused by the next push, so a read
   still queued at a bank would otherwise return the new frame's word.

5. **Record reads carry the sequence number.** A restore applies only if its
   tag equals the wave's sequence. Every request of the wave, a push too,
   waits for a pending restore, so a restore and a request of the same wave
   never apply together. A pop right after a pop of the same wave waits for
   the first restore, because it needs the caller's base.

6. **Spills never race the ports.** Background spill never takes a block of
   the top frame. A push that needs room may spill the old top frame, but it
   starts the spill only once rule 3 holds, so every write and hit record
   accepted before the push has reached the arena, and every later one waits
   for the push.

7. **Pops wait for spills in flight.** A pop waits until every block of its
   wave that has been read from the arena for a spill has been accepted by
   the L1. The fill is then decided on the restored base, and no background
   spill of the wave starts while a pop, restore or fill of it is pending.

8. **Fills hold the wave.** While blocks of a wave are filled, its base valid
   is low at the ports and its requests wait. A push of the same wave waits
   until the fill has written the arena, and other waves go on.

As an example of rules 1 to 3, a push of wave 3 and a write of wave 3
accepted at the same edge put the write into the old top frame, and the push
applies only after that write has reached its bank. A write accepted one edge
later takes a generation one higher and waits at its port until the frame
copy shows the pushed frame.

Spill and fill
--------------

Spill moves whole blocks from the bottom of a wave's resident part upwards,
and fill moves them back from the top of its spilled part downwards. A spill
reads the block's eight words from eight banks in one cycle. The spill mark
moves up one block when the L1 accepts the block's write, and until then the
block stays in the arena and its space is not reused. Spills start for three
reasons: a push or growing resize that needs room, the taking back of a
region (below 32 banks), and background spill.

Frame records follow the same path. Each wave keeps eight records on chip. A
push of a ninth on-chip frame first writes the record of the deepest on-chip
frame to the L1, so a record can spill on its own and no push waits for a
block spill that frees no record. A pop whose caller's record is in the L1
reads it back before anything else, and the wave is busy until it arrives.

A pop decides on a fill when the caller's record is restored. If the
caller's base lies below the spill mark, its blocks are read back from the
L1, from the block just below the spill mark downwards, and base valid stays
low until the last of them has been written into the arena. The engine keeps
up to 16 reads outstanding and pairs each response with its oldest
outstanding read, since the link returns data in order and carries no tag.
``l1_rsp_ready`` is high only while a read is outstanding and staging can
take the data.

A response at the pins reaches only the staging pair, the staging write
pointer, the count of outstanding reads that drives ``l1_rsp_ready``, and two
event registers. The pair writes the pins whenever ``l1_rsp_ready`` is high,
so that no SRAM pin waits for ``l1_rsp_valid``, and a write without a
response lands in the free entry that the next response writes again. The
fill queue count, the read count and a returned frame record follow one edge
later from registers.

The L1 line address of a job's wave, ``SPILL_BASE + w * SPILL_STRIDE``, is
computed over two edges, the product first and the base added after it. A
fill or record job therefore sends its first request three edges after it
starts, and a spill job's first block reaches the link later than that in
any case.

Background spill
  With ``CONTROL.BG_SPILL`` set, a wave holding more than ``WATERMARK.HIGH``
  resident blocks has blocks spilled from its bottom until it holds
  ``WATERMARK.LOW`` or fewer, never a block of its top frame. It has the
  lowest priority in the engine. It is decided on the wave's entry read and
  started a cycle later, and only for a wave with no request accepted and
  not yet applied. A pending pop makes the caller the top frame in the order
  of acceptance, so a block of the caller must not be taken while the pop
  waits.

Staging and bypass
  The four ``fakeram7_64x256`` macros form two pairs, each pair 64 entries of
  512 bits. Spill uses entries 0 to 31 of both pairs and fill entries 32 to
  63, and consecutive blocks of one direction alternate between the pairs,
  so one pair is written while the other is read. A spilled block bypasses
  staging and goes straight to the L1 request register when that register
  is free and no spilled block is waiting in staging, so a bypassed block
  never overtakes a staged one. Fill data always passes through staging,
  which takes one block per cycle from the link.

Link order
  The engine sends the link's requests in one order: fill and record reads
  first, then spill writes and record writes. A fill read of a block is
  never sent before that block's spill write has been accepted, because the
  spill mark only moves at acceptance. With the L1 returning, for every
  read, the last write that it accepted before the read, every fill returns
  what was spilled.

Regions below 32 banks
----------------------

Below 32 banks a wave has no region until it needs one. A push, access or
hit record of a wave without a region asks the request unit for one. A free
region is given if there is one. Otherwise a region is taken back from the
wave with the largest idle age that has no request, restore or fill in
progress, the lowest wave number winning a tie. The idle age counts
256-cycle periods since the wave's last access or request and stops at 15.

Taking a region back runs in this order, so that no access of the victim can
reach the region after it changes hands:

1. The victim's base valid is cleared in the copy beside the ports, without
   a change of sequence number. Its new accesses and hit records now wait.
2. The request unit waits until the victim has no access on its way to a
   bank (rule 3 of Order of accesses and requests).
3. Every resident block of the victim, including its top frame, is spilled.
   This is the one case where a top frame is spilled, and it is safe because
   step 1 holds the victim's accesses.
4. The region is given to the new owner and the victim's region valid is
   cleared.

The victim's next access, hit record or request finds base valid low. The
waiting access raises a region request for its wave. The wave gets a region
as above, its top frame is filled back, and only then is base valid set
again. A wave keeps a region that it has just been given until its first
access or request after that has been served, so two waves cannot take a
region from each other without progress.

Errors
------

Requests that can never succeed are found in the numbering stage (operation 3,
a nonzero reserved field) or in the apply stage (push over 128 words, resize
out of range or with no frame, pop of an empty stack, a 256th frame or a top
past 65,536). A dropped request changes no stack state but still takes a
sequence number and sends the copy an update, so that accesses accepted
after it are released. Offsets past the frame are found in the lookup stage
of the port or the hit writer. Every drop updates ``DROP_COUNT``,
``ERROR_STATUS`` and ``ERROR_INFO`` in the cycle it is found. An
``l1_rsp_error`` response is written into the arena or the record table as
it came, and sets ``L1_ERROR``.

Clocks and modes
----------------

``core_clk``
  The only clock input, 0.869 ns (1.1507 GHz). Every register of the core
  runs on it, including the clock gates of the 32 banks and 16 ports, which
  are balanced with the ungated branches on one tree.

``axi_clk``
  The output of the ICG in ``pfa_clock_gate`` whose enable is
  ``axi_clk_en``. The clock controller drives ``axi_clk_en`` high in the
  ``core_clk`` cycle before each rising edge of the AXI master's clock. The
  ICG's latch is transparent while ``core_clk`` is low, so the next
  ``core_clk`` pulse passes and ``axi_clk`` rises with the master's clock.
  It is defined as a clock generated from ``core_clk`` on the gate's output
  with edges 1, 2 and 5: high for the first half of a ``core_clk`` period,
  with a 1.738 ns period. ``axi_clk_en`` is timed against ``core_clk``.
  The AXI registers move their values to the ``core_clk`` registers that
  use them on a ``core_clk`` edge that is also an ``axi_clk`` edge. Both
  clocks come from one source, so no synchronizer is needed.

``scan_clk``
  10 ns on the ``core_clk`` port, in shift mode only.

=====  =======  ====================================================
Mode   scan_en  Clocks timed
=====  =======  ====================================================
func   0        ``core_clk`` and ``axi_clk``
shift  1        ``scan_clk``, with every clock gate passing the clock
=====  =======  ====================================================

The clock tree starts at ``core_clk`` on the east edge, level with the
spine, and is built by the tree builder from ``BUFx4f`` and larger buffers
at most 70 um apart. The arena and staging SRAMs are clocked 120 ps ahead of
the registers, because their read data is late while their inputs have
setup slack to spare. Each port and bank clock gate drives registers spread
over much of the die, so it sits several levels above them, and its enable
is timed against a clock pin about 250 ps earlier than the registers at the
slow corner. The run record "Clock tree structure" gives these figures.
After routing, the repair puts a register whose data pin stays short of its
aim, while its outputs keep 100 ps of setup and its data pin 30 ps of hold,
behind one to three buffers on its own leaf net, so that it is clocked
later. A register on a port path takes such a buffer only while its clock
arrives at most 10 ps after the mean of the port registers at the slow
corner, because sign-off holds every port register within 43.45 ps (5% of
the period) of that mean. In release 1.5 the repair clocks 41 registers
later through 32 buffers, and the farthest port register stands 35.6 ps
from the mean in the flow's timing.

The flow can instead copy each port and bank gate for every group of 24 of
its registers, and build a trunk from the clock pin to a tap in the middle
of each half of the core, with the tree builder working below each tap.
Both are switched off, because at global route they left setup 17 to 31 ps
worse than the tree above (run record "Clock tree structure").

Resets
------

Both resets are synchronous and active low, because the scan flip-flop
(SDFH) has no reset pin. Each passes two register stages before it acts: one
at its entry and one near its loads, which the reset trees then reach in the
same cycle. The effect of each reset alone is given in the Valencia-PFA
interface. In short, ``core_rst_n`` empties every stack and drops every
transfer in progress, while the arena and the record tables keep their
contents and the AXI slave goes on. ``axi_rst_n`` returns only the AXI slave
to idle. No
``ready`` of a port is high while the logic behind it is in reset.

The minimum length of each reset covers what it must clear:

* two edges for the two stages of re-timing,
* one edge at which every register of the domain is in reset together,
  which clears every pipeline at once because the resets are synchronous,
* one edge of margin, in which ``l1_req_valid`` and every ``ready`` are
  already low, so that the far side of each handshake sees them low for a
  full cycle before the reset is released.

That gives four cycles of its own clock for each reset, four ``core_clk``
cycles for ``core_rst_n`` and four ``axi_clk`` edges for ``axi_rst_n``
(eight ``core_clk`` cycles at 575 MHz, with ``axi_clk_en`` toggling). The
L1 link has one more handshake to clear. The L1 must discard every fill read
that it has accepted and not answered before ``core_rst_n`` is released,
because the engine keeps no record of reads from before the reset and would
take a late answer as the answer to its next read. ``core_rst_n`` must
therefore stay low for four cycles or until the L1 has discarded its reads,
whichever is longer. The clock controller must keep ``core_clk`` running for
the whole length of either reset, and ``axi_clk_en`` must toggle at 575 MHz
throughout ``core_rst_n``, power-up included, as throughout ``axi_rst_n``.
The AXI slave hands each register write to the core through a toggle on
``axi_clk``, which the core reset clears only on an ``axi_clk`` edge, so a
core reset without one leaves the core's copy unequal and the core applies the
last write again as it leaves reset.

Scan
----

Full scan uses 32 chains of about equal length, about 700 flip-flops each at
the expected 22,000, from ``scan_in[c]`` to ``scan_out[c]`` on the east edge.
Every ``DFFHQN`` is swapped for ``SDFH`` after the floorplan, and the chains
are stitched by location after a first global placement, so ``scan_out`` is
0 in the RTL. Before the stitching, the six registers of the hit writer's
generation queue move beside the 64-way select of the generation table
that feeds them, with the cells that feed them alone. The placer puts them
beside the logic that reads them, about 120 um from the select, and the
wire back cost their setup from ``hit_wave`` about 50 ps at the slow
corner. SDFH has only an inverted output, so a chain with an odd
number of flip-flops inverts. In
shift mode ``scan_en`` reaches the SE pin of every clock gate, all registers
shift on one clock, and no lockup latch is needed. A chain shifts in about
7 us at 100 MHz. Macros are not scanned.

Floorplan
---------

The block is a rectangle with a height of 1.3 times its width. The outline
was sized for 56% utilization of the synthesized cells and the macros, and
would grow where the bands below need more than that gives. It is frozen
(see RTL freeze below) at a die of 260.874 x 338.580 um, 88,327 um2, and a
core of 258.714 x 336.420 um inside a 1.08 um margin.

===========  =================================================================
Band         Contents
===========  =================================================================
West         16 port units, the frame copy, the response FIFOs and the west
             end of the gather, at least 67 um wide
Centre       the arena: four column pairs around a 40 um horizontal spine
North        the four staging macros in two facing pairs with 24 um channels
             for the spill/fill logic, at least 62 um high
South        request unit, stack table, the four link-table macros in a row,
             hit writer, at least 60 um high
East         AXI registers, counters, clock entry, reset re-timing, scan
             ports, at least 12 um wide
===========  =================================================================

In the centre each column pair is two columns of banks facing a shared 10 um
channel, with the left column mirrored so that both columns' pins face the
channel. Each column holds four banks, two above and two below the spine.
Banks stacked in a column alternate between R0 and MX, so facing supply pins
on M4 belong to one net. Without that, two stacked banks put a VDD pin 48 nm
from the next VSS pin, where 72 nm is needed. The bank registers and the
local gather sit in the channels, and the spine carries the chained read
buses and the write scatter west. Column pair ``c`` holds banks ``8c`` to
``8c + 7``.

A 40 x 40 um keep-out at the south-east corner holds the core's process
monitor and thermal sensor. It is a placement blockage with routing
blockages on M1 to M4, and no pin lies within 40 um of that corner.

Pins follow the data flow, one interface to an edge: the payload ports on the
west edge, the L1 link on the north edge, requests, hit records and
``core_rst_n`` on the south edge, and the AXI4-Lite port, ``axi_clk_en``,
``axi_rst_n``, ``core_clk`` and scan on the east edge. The order within each
edge is given in the Valencia-PFA integration notes.

RTL freeze
  The RTL is frozen with the outline above. The first placements showed
  that the West band needs 67 um rather than the first estimate of 45 um,
  and the East band only 12 um, so the bands were redrawn inside the same
  outline. After the freeze an RTL change needs a reason from a report, a
  review finding or a failing test, and it keeps the outline.
  ``flow/outline.tcl`` reports what a new netlist alone would need, but the
  core stays at 258.714 x 336.420 um and only the utilization moves.

Power grid
  Rails on M1 and M2 follow the rows. Straps run horizontally on M6, one of
  each net every 10 um, and vertically on M7, one of each net every 6 um, and
  take at most 20% of each layer's tracks. The parent feeds VDD and VSS at M7 feed points on a 30 um
  array for each rail, offset by 15 um between the two nets, and every feed
  point lies on a crossing of two 0.544 um straps of its own net. The south
  band has a second set of M6 straps up to y = 61.6 um, below the arena, so
  there M6 has one strap of each net every 5 um. Thin M5 straps join the
  rails to M6, and over each macro M5 straps join its M4 supply pins to M6,
  one of each net every 4.32 um, or every 2.16 um over the link-table
  macros. V6 cuts stand 78 nm apart. The sizes are derived in Static IR drop
  below.

Seven-metal set-up
  A set-up script writes a run-time copy of the kit's technology LEF and
  routing files (tracks, RC and the platform's grid files) without M8, M9,
  V7, V8 and the layers above them, and changes nothing else. Every flow step
  and the sign-off use that copy. Routing runs from M2 to M7.

Sizes and margins
-----------------

Figures that rest on the SRAMs' typical-only Liberty views are estimates.
The first synthesis and the first placed run replace the others.

Areas
~~~~~

The macro area comes from the LEF sizes. The cell area is an estimate from
the register count and the mean cell size of similar ASAP7 logic, to be
replaced by the first synthesis.

==============================  ===================================  ============
Item                            Count and size                       Area (um2)
==============================  ===================================  ============
arena banks                     32 x 16.72 x 42.0 um                 22,472
link-table macros               4 x 16.72 x 21.6 um                  1,445
staging macros                  4 x 33.25 x 46.8 um                  6,224
macros                                                               30,141
registers (estimate)            22,000 x 0.29 um2                    6,400
other cells (estimate)          63,000 x 0.13 um2                    8,100
cells after synthesis                                                14,500
cells after tree and repair     plus about 15%                       16,600
core at 56%                     (16,600 + 30,141) / 0.56             83,500
==============================  ===================================  ============

At a height of 1.3 times the width, 83,500 um2 gives a core of about 253 um
by 330 um. The bands without halos need 45 + 174 + 34 = 253 um of width and
60 + 208 + 62 = 330 um of height, so they fit with no spare. The 48 nm gaps
between stacked banks and any halo grow the outline, and the utilization
then falls below 56%.

The first synthesis gave 18,575 um2 of cell area, on this estimate, but in
132,604 cells rather than 85,000, because the crossbars, the 64-entry selects
of the port lookups and the stack table are built from many small cells (see
the run records). The planned size is therefore corrected to about 133,000
cells. Nothing was cut or added to reach either figure. At 56% the cell area
needs a core of 87,037 um2, which is the frozen outline.

Spine tracks
~~~~~~~~~~~~

Wires that cross the bank columns can use only M6 over the macros, because
M1 to M4 are blocked there and M5 and M7 run vertically. Inside the 40 um
spine the horizontal layers are M2, M4 and M6:

=====  ====================  ======  ========================
Layer  Pitch                 Tracks  Usable
=====  ====================  ======  ========================
M2     7 tracks per 0.27 um  1,037   726 (70%)
M4     0.048 um              833     583 (70%)
M6     0.064 um              625     350 (70% of the 80% left
                                     after the power grid)
total                                about 1,650
=====  ====================  ======  ========================

A gather that carried each column pair's eight port words west separately
would need 4 x 8 x 64 = 2,048 read wires, plus 512 write data wires and
about 250 address and control wires, about 2,800 in all. The chained gather
passes one 512-bit read bus along the spine, so the spine carries 512 + 512
+ 250, about 1,300 wires, or 79% of the usable tracks. The global-route
congestion report of the first placed run checks this.

Stage budget at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ======
Item                                                   ps
=====================================================  ======
period                                                 869
setup uncertainty                                      -26
clock to output, DFFHQNx1 at the slow corner           -85
setup of the capturing register                        -15
5% OCV on a 700 ps path and the clock branches          -40
left for logic and wire                                703
=====================================================  ======

=================================  ======================================================  =========
Path                               Make-up                                                 Estimate
=================================  ======================================================  =========
stack update                       64:1 select, 16-bit add, compare and subtract R,        580 ps
                                   write-back select, wires across the table
SRAM read to local gather          218 ps typical access (240 with the SRAM derate),       350 ps
                                   column OR, wire in the channel (estimate)
chained gather                     four ORs and about 150 um of spine                      300 ps
frame copy to address register     64:1 select, 8-bit add, wrap, K - 1 compares            450 ps
probe answer to the wait stage     up to 330 um from the ports to the request unit         250 ps
=================================  ======================================================  =========

Placed timing with scan flip-flops, clock gates, OCV and uncertainty must
come within about 5% of the period before the RTL is frozen.

Static IR drop
~~~~~~~~~~~~~~

Static drop is measured at the typical corner (0.70 V), where 3% is 21 mV per
rail. The limit is this block's share, from the feed points inward, and the
parent's drop to the feed points is its own.

The currents come from sign-off's power check on the workload, run on the
routed layout of commit ``aef704e`` (run 13, before the grid change). The
cells draw 53 mW and the 40 macros 130 mW, about 3.25 mW each, and the
layout with the new grid draws 3 mW more. The drop check adds the SRAM allowance of the integration notes (1.5 mW
per ``fakeram_256x64``, 2.5 mW per other macro) to each macro, so it feeds
252 mW, or 359 mA on each rail:

=======  =========  ==================  =======  ============
Band     Cells      Macros              Total    Mean density
=======  =========  ==================  =======  ============
South    19.0 mA    4 x 8.2 mA          51.7 mA  3.3 uA/um2
West     22.1 mA                        22.1 mA  1.5 uA/um2
Centre   18.1 mA    32 x 6.8 mA         236 mA   6.3 uA/um2
North    15.6 mA    4 x 8.2 mA          48.5 mA  2.9 uA/um2
East     1.1 mA                         1.1 mA   0.4 uA/um2
=======  =========  ==================  =======  ============

A link-table macro draws 8.2 mA on 361 um2 (23 uA/um2), the densest load in
the block, and an arena bank 6.8 mA on 702 um2. Each feed point serves 900
um2 of its rail, so a point in the arena carries about 5.7 mA and one in the
south band about 3 mA.

The drop check takes the kit's sheet resistances (M1 1.27, M2 0.83, M4 0.49,
M5 0.46, M6 0.38 and M7 0.40 ohm per square) and 17.2 ohm per cut on V1 to
V3, 11.8 on V4 and V5 and 8.2 on V6. The current of a cell or macro passes,
in turn, the M7 and M6 mesh around its feed point, V6, M6, V5, then either
the M5 straps of a macro, V4 and the macro's M4 pins, or the thin M5 straps,
the stack from M5 down to M2 and the M1 and M2 rails of a row. One net's
mesh has a 0.544 um strap through each feed point and four 0.288 um straps
every 30 um on each of M6 and M7, so its sheet resistance is 6.7 ohm per
square on M6 and 7.1 on M7, 6.9 taken together. For a point that feeds a
cell of pitch P with current I, the mesh drop from a radius r0 out to the
cell's edge is about I x Rs / (2 pi) x (ln(P / (1.77 r0)) - 1/2). We take r0
as 3 um, half the strap pitch, and count the four wide arms inside it
separately:

==========================  ===============================  ==================  ========
Part                        Built as                         Current             Drop
==========================  ===============================  ==================  ========
M6 and M7 mesh              6.9 ohm per square for one net   5.7 mA a point      7.7 mV
feed crossing, first 3 um   0.544 um arms on M6 and M7       a quarter of the    2.5 mV
                                                             point's each
V6 at a feed point          14 square cuts (0.59 ohm)        about 60% of the    2.0 mV
                                                             point's
V6 elsewhere                4 bar cuts (2.1 ohm)             up to 1.1 mA        in the
                                                                                 mesh
V5 over a macro             2 cuts (5.9 ohm) at each M5      0.6 mA a via over   3.5 mV
                            and M6 crossing, 14 over a       a link-table macro
                            link-table macro, 28 over a
                            bank
M5 over a macro             0.12 um every 4.32 um, fed       95 uA/um in a       1.6 mV
                            every 6 um                       link-table macro
V4 into the M4 pins         2 cuts at each M4 rail and M5    75 uA               0.4 mV
                            strap
cell rows                   0.12 um M5 every 5.4 um, stack   5 uA a stack, up    0.3 mV,
                            of 3, 2 and 2 cuts (20 ohm),     to 76 uA under      1.5 mV
                            M1 and M2 rails (28 ohm/um)      clock buffers
==========================  ===============================  ==================  ========

A bank in the arena adds up to about 14.5 mV (mesh 7.7, arms 2.5, V6 2.0,
V5 1.4, M5 0.7, V4 0.2), a link-table macro to about 12 mV at the south
band's mean current of 3 mA a point, and the rows of the arena to 12.5 mV,
so about 6.5 mV of the 21 mV are left for what the estimate leaves out.
These figures are for M6 every 6 um. With the final M6, one 0.544 um and two
0.288 um straps every 30 um, M6 has 10.2 ohm per square, the mesh 8.5, and
the mesh's share of a bank's drop grows to about 9.5 mV. The mesh
and the feed crossing take most of it, which is why every feed point sits on
the crossing of two wide straps of its own net. M6 was first raised from one
strap every 10.8 um to one every 6 um for each net (16.5% of the tracks,
against 20%), since the first grid's mesh had twice this sheet resistance.
That grid met the limit (run 13), but the signals that cross the arena have
only M6 over the macros, and with the port changes of the freeze they lost
about 60 ps of setup. M6 therefore carries one strap of each net every 10 um
(10.7% of its tracks), which keeps a strap of each net through every feed
point. M7 stays at 16.7%, because the next width in the kit's table would
take it past 20%.

With M6 every 6 um the drop check on the routed block (run 13) gave 19.6 mV
on VDD and 19.7 mV on VSS, within the limit. With M6 every 10 um everywhere,
the grid of release 1.0, it gives 25.5 mV (3.64%) on VDD and 27.3 mV (3.89%) on VSS (runs 16 and 17), over
the limit, and both worst points lie in the south band at the link-table
macros. The
feed points there carry up to 8.6 mA, because the four link-table macros and
the stack table sit within 15 um of one row of points, and the V6 cuts under
the busiest point carry 5.2 mA (3 mV). The estimate from the band's mean
current misses that. Release 1.0 had a V6 cut pitch of 0.34 um across the
M7 straps, which the bar cuts needed for V6 spacing, so a feed crossing got
two columns of seven square cuts. A bar never fits twice across a 0.544 um
strap, so the pitch is now 78 nm in both directions. That gives 49 square
cuts at a feed crossing with the same spacing, and a crossing with a
0.288 um strap keeps its one column of bars.

Drop at the link-table macros
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The drop check reports the current in every resistor of the grid but no
node voltages. ``scripts/ir_breakdown.py`` gives each resistor the kit's
resistance from the DEF's straps and vias, takes a node's drop as the least
sum of drops over a path from a feed point, and splits the drop at a macro
pin by layer along the branch that feeds it the most current. It counts a
bar cut as the eight cuts of its cut class, which brings it to the check's
figures (as one cut, it put g_link[1] 4.4 mV too high). At some 60,000 cell
pins it agrees with the check's voltages within 1.3 mV (4 mV at a few VSS
pins), and at the link-table macros it reads about 1 mV below the check.

==========  ==================  ==================  ==================  ==================
Part        VDD g_link[3],      VDD g_link[3],      VSS g_link[1],      VSS g_link[1],
            release 1.0 (mV)    run 20 (mV)         release 1.0 (mV)    run 20 (mV)
==========  ==================  ==================  ==================  ==================
M7          0                   0                   12.3                0
V6          2.4                 0.5                 2.3                 0.5
M6          17.2                8.7                 3.8                 1.6
V5          0.3                 0.1                 0.9                 0.3
M5          2.7                 0.7                 4.0                 9.8
V4          0.8                 0.5                 0.4                 0.5
M4          1.0                 3.7                 2.8                 2.6
V3 to M2    0                   0                   0                   2.9
total       24.3 (check 25.5)   14.2 (check 14.8)   26.4 (check 27.3)   18.2 (check 18.9)
==========  ==================  ==================  ==================  ==================

In release 1.0 the macros' own path (V5, M5, V4 and the M4 pins) took 4 to
8 mV, and the rest lay in the mesh beside the feed point. For VDD the
current ran 12 um west from the point at (169.08, 19.08) along the one
0.544 um M6 strap, because M6 is the mesh's only horizontal layer, and for
VSS it climbed 13 um north from the point at (94.08, 4.08) on the 0.544 um
M7 strap. The south band therefore gets a second set of M6 straps, and the
link-table macros M5 at half the pitch. A split follows one branch, and
the branch can change with the grid. After the change the largest branch
into g_link[1] comes from the row above it, down a thin M5 strap of the
channel and through the rails, and the one into g_link[3] reaches the
centre pin through more of its M4 rail. The totals compare, the parts
only roughly.

With this grid the drop check on the routed block (run 20) gives 16.3 mV
(2.33%) on VDD, at arena bank 15, and 18.9 mV (2.70%) on VSS, at g_link[1].
The release 1.1 layout (run 23) gives the same worst drops, with 374.5 mA
per rail.
The mean drop falls from 5.6 to 4.6 mV on VDD and from 5.2 to 4.3 mV on
VSS. The grid takes 12.3% of the M6 tracks and 16.7% of M7.

Model checking
--------------

The spill/fill link and the request pipeline were model-checked in Murphi
(rumur) before the spill engine's RTL. ``make model`` runs both, and each
counterexample they found is replayed by a bench run named in the
Valencia-PFA design review. Every rule in Order of accesses and requests
came out of them or was checked by them.

=====================  =====================================================  ================
Model                  Size                                                   Result
=====================  =====================================================  ================
spill/fill link        one wave, 4 blocks, region of 2 blocks, 2 records on   172,596 states,
                       chip, frames of 1 or 2 blocks, L1 holding 2 reads,     no error
                       core reset
request pipeline       one wave, one read and one write port, stack of 2      5,750,124 states,
                       frames of 0 or 1 block, region of 1 block, 3-bit       no error
                       sequence numbers, two-cycle record read
=====================  =====================================================  ================

Both check that a read returns the last word written to its frame (the
pipeline model by the frame that wrote the word, with no data value), that a
spilled block is in the L1 and a resident one in the arena, that responses
match the reads in order, and that the block cannot stop. The link model
checks deadlock with a liveness property, the pipeline model by letting the
inputs go quiet from any state and requiring the wave to settle.

The pipeline model has two request stages, decode and act, and computes the
probe of rule 3 from a status of the ports registered one edge after the
cycle it describes: no access of the wave at all, or the frame copy's
sequence equal to the wave's and no access of the wave left that has its
address or waits for that sequence. That is the same rule, kept a little
stricter so that the model stays small. Its record read takes two cycles.

Writing the models settled four points that the plan left open:

* A request waits only for older accesses. With every access of the wave
  counted, a younger access that waits for the request and the request that
  waits for it hold each other for good.
* A dropped request takes a sequence number and waits its turn like any
  other. Otherwise the frame copy could move past a generation before an
  access waiting for it has taken its address, and that access would wait
  for good.
* A restore loses to a request of the same wave that applies in the same
  cycle.
* A pop waits for every spill of its wave in flight, not only for the
  caller's blocks, because the caller's base is not known until the restore.

What the models leave out: more than one wave and regions taken back, resize
(a push or pop of the top frame's size stands in for it), the hit writer
(it uses the same probe as a write port), frames larger than two blocks,
bank conflicts between ports other than a lost arbitration, and the AXI
registers. A read that races a write of the same frame is not checked,
because the order between ports is free. With the depth as the record-read
tag instead of the sequence number, the pipeline model finds no failure,
because pops also wait for restores. The sequence number is kept so that the
restore does not rest on that.
