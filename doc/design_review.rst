Valencia-PFA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it, working from the requirements and the plan alone. A first review worked
through ordinary operation, limits, errors and mode changes, and the budgets
(rows 1 to 13). A second review worked concrete cases through the ordering of
accesses, requests, spills and resets (rows 14 to 19). Every fix is now part
of the Valencia-PFA specification, whose Order of accesses and requests
section gives the rules that rows 14 to 19 refer to. Row 20 was added with
the port pipeline of run 12, which moved the generation select behind a
register. Row 23 came with release 1.2, from the hand-off model
comparison.

The last column names the test or run that covers each row. "Passed" marks a
run that has been done, "planned" one that has not run yet. The table is
updated as those runs land.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Pop B then pop A of one wave back to back. A's record returns after
       the second pop and installs base 40 over the top frame Z (base 0), so
       reads at offset 0 return A's dead word. Pop then push loses the
       pushed base the same way.
     - high
     - Record reads are tagged and restore only on a match (now the sequence
       number, row 17). The top frame's base and hit offset live in the
       stack table.
     - Murphi pipeline model, passed. Bench runs test=ordering and
       test=directed (pop-pop-push and pop-push with late records, then the
       new top read and given hit records), passed.
   * - 2
     - Pop F3 then push F3' (48 words). F2's base returns after the push and
       starts a fill of v 0 to 39 over F3'.
     - high
     - A fill is decided only on a matching restore.
     - Murphi pipeline model, passed. Bench run test=ordering (a pop then a
       push over a spilled caller), passed.
   * - 3
     - A 128-word hit frame at base 12. The spill mark moves in blocks to
       16, so offsets 0 to 3 count as spilled while lanes still write them,
       and the refill returns old data.
     - high
     - Frame sizes are rounded up to whole blocks, so bases are aligned.
     - Bench runs test=spill, seeds 4 and 11 (sizes 0 to 128 with 1, 7, 65
       and 127, spilled and filled back), passed.
   * - 4
     - Read gather of 4 column pairs x 8 ports x 64 bits (2,048 wires) plus
       about 750 others through a 40 um spine of about 1,800 usable tracks.
     - high
     - Chained gather, one 512-bit bus along the spine, about 1,300 wires.
     - Global-route congestion of the first placed runs (runs 03), then every
       routed run since with no router violation (runs 05 and 06).
   * - 5
     - At 8 banks R was 32 words, below a 64-word payload, and the push
       stalled the shared request port for good.
     - high
     - Regions of K = ceil(128 / BANKS) rows, at least 128 words. Below 32
       banks regions are assigned on demand and taken back from the longest
       idle wave.
     - Bench at BANKS 8, 20 and 40 (make bench-banks, runs banks, spill and
       mixed with 128-word frames), passed.
   * - 6
     - A push or resize past the region, or a ninth zero-size frame with no
       record spill, waited forever on the shared request port.
     - high
     - Such requests are dropped, counted and flagged. Records spill on
       their own.
     - Bench run test=errors (oversize push and resize, pop of an empty
       stack, offsets past the frame, nine zero-size frames, 255 frames),
       passed.
   * - 7
     - A write to wave 5 waits at a busy bank while a push of wave 5 spills
       that block. The spill wins the bank, copies the old word, and the
       refill loses the write.
     - high
     - A spill read waits until the wave's earlier writes and hit records
       have reached their banks (Order, rule 6).
     - Murphi link model, passed, and fails with the rule switched off. Bench
       runs test=mixed and test=ordering (writes held at a bank where all 16
       ports meet while a push spills their block), passed.
   * - 8
     - ``axi_rst_n`` during traffic returned spill base and stride to their
       reset values, so fills read the wrong lines.
     - medium
     - The core copies of the configuration reset only with ``core_rst_n``.
       Base and stride writes are refused with SLVERR while anything is
       spilled.
     - Bench run test=resets (AXI reset alone in mid-spill, then fills
       checked), passed.
   * - 9
     - An ICG passes the pulse after the cycle in which its enable is high,
       so an enable in phase with the master's clock put ``axi_clk`` on the
       master's falling edge.
     - medium
     - ``axi_clk_en`` is high in the cycle before each master rising edge,
       and ``axi_clk`` is generated on the gate output with edges 1, 2 and
       5. ``axi_rst_n`` is counted in ``axi_clk`` cycles.
     - Bench run test=registers with the master's clock modelled, passed.
       Timing of axi_clk in the whole sign-off runs (runs 04 and 09).
   * - 10
     - A port at the north-west corner fetching its base from the stack
       table at the south needs about 690 um of wire, about 1.23 ns against
       869 ps.
     - medium
     - A copy of each wave's top frame beside the ports. ``pl_rd_rsp_valid``
       comes straight from the output register, with the FIFO bypassed.
     - Bench figure read_latency_cycles, 6 against the limit of 6, passed.
       Routed timing at the slow corner, -42.8 ps in sign-off (run 08), open.
   * - 11
     - With one 1RW staging pair, each spilled block needs a write and a
       read of the same pair, so 8 blocks take 16 cycles.
     - medium
     - Blocks alternate between the two pairs and bypass staging when the
       far side is ready.
     - Bench figure spill_blocks_per_cycle in test=spill, printed by every
       run of it.
   * - 12
     - 48 mW of arena SRAMs with M7 feed points on a 50 um array gave about
       19 mV of mesh drop against 21 mV.
     - high
     - Feed points on a 30 um array for each rail, each on a crossing of two
       0.544 um straps of its own net, with M6 and M7 straps every 6 um. The
       specification's budget counts every layer down to the rails and pins.
     - Sign-off static IR with the M7 feed points as sources (run 13):
       2.80% on VDD and 2.82% on VSS, met. Setup on that layout is open.
   * - 13
     - The bands added up with no clearance, and two stacked banks in one
       orientation put a VDD pin 48 nm from a VSS pin on M4 (72 nm needed).
     - medium
     - Stacked banks alternate R0 and MX, so facing pins share a net. The
       first floorplan recomputes the bands from the LEF sizes.
     - Router DRC, 0 on every routed run. Own floorplan check of macro
       orientation, passes in CI.
   * - 14
     - A background spill copies a block of the top frame to the L1 while
       the lanes go on writing it in the arena. The next fill of that block
       brings back the old words.
     - high
     - Background spill never takes a top frame block. A push that spills
       the old top frame waits first for the wave's earlier writes. A pop
       waits for spills of its wave in flight (Order, rules 6 and 7).
     - Murphi link model, passed, and fails with each rule switched off.
       Bench runs test=spill (background spill with writes to the top frame)
       and test=directed (writes behind a pop while the caller is filled
       back), passed.
   * - 15
     - A write of wave 3 accepted in the cycle after a push of wave 3 takes
       its address from the frame copy before the push reaches it, finds no
       frame, and is dropped with ``WR_RANGE``.
     - high
     - Order by acceptance. Each access takes its wave's generation and
       waits until the frame copy shows it. A request waits only for older
       accesses, since waiting for younger ones deadlocks (Order, rules 1
       to 3).
     - Murphi pipeline model, passed, and fails with either rule switched
       off. Bench runs test=ordering and test=directed (writes before, with
       and after a push, some held at a busy bank), passed.
   * - 16
     - A read of frame F has its address but waits for a busy bank. Pop F,
       push G over the same space, and a write to G all complete first, so
       the read returns G's word.
     - high
     - Pops and any reuse of arena space wait until the wave's earlier
       reads, writes and hit records have reached their banks (Order, rule
       4).
     - Murphi pipeline model, passed, and fails with the rule switched off.
       Bench run test=directed (reads held by pl_rd_rsp_ready across a pop
       and a push, twice on each read port), passed.
   * - 17
     - Pop, pop, push of one wave with the first pop's record read still
       outstanding. The push brings the depth back to the read's tag, and
       the old record is installed over the pushed frame.
     - high
     - Record reads carry a 3-bit per-wave sequence number that changes on
       every push, pop, resize and dropped request and cannot repeat while a
       read is outstanding (Order, rule 5).
     - Murphi pipeline model, passed with either tag, because a pop also
       waits for the previous restore. Bench run test=directed (pop, pop,
       push with both records read back from a slow L1), passed.
   * - 18
     - A core reset with a fill read outstanding. The L1 answers after the
       reset, and the engine takes the old line as the answer to its next
       fill read.
     - high
     - The L1 must discard outstanding fill reads before ``core_rst_n`` is
       released, and the reset's minimum length covers that.
       ``l1_rsp_ready`` is low while no read is outstanding.
     - Murphi link model, passed, and fails with the rule switched off. Bench
       runs test=resets (fill reads held across a core reset) and
       test=directed (the L1 answers in the first reset cycles), passed.
   * - 19
     - Below 32 banks the region of wave 7 is given to wave 9 while wave 7's
       frame copy still shows it, so wave 7's next read returns wave 9's
       data.
     - high
     - Clear the victim's base valid at the ports and wait for its accesses
       before taking its region. Its next access, hit record or request
       first gets a region and fills its top frame.
     - Bench at BANKS 8 (make bench-banks, run banks: a wave idle long enough
       loses its region and then reads back its own words), passed. Not in
       the Murphi models.
   * - 20
     - A dropped request advanced the wave's generation but not the sequence
       number that tags record reads, so after a drop the two counts of one
       wave differed. No port showed it, because every request, a dropped one
       too, waits for a pending restore.
     - low
     - Every applied request advances the sequence number, as Order rule 5
       and row 17 give. The request unit asserts that each apply writes the
       same sequence number and generation.
     - Bench run test=directed (four kinds of drop between a push and a pop,
       three rounds, reads behind each drop and hit records after the pop),
       passed, and fails at the assertion on the RTL before the change
       (run 11). Runs test=errors seed 7 and test=mixed seed 3 fail there
       too.
   * - 21
     - Ordering seed 9 from one random start, and on the final netlist (run
       09). Writes accepted right behind a pop and a push wait for the
       caller's fill and the push's room spill. A hit record of the same
       words, accepted 130 cycles later, waits for the same push, reaches the
       bank one cycle before the writes and is overwritten. The bench had
       taken the writes as landed.
     - low
     - No RTL change, since the interface leaves the order of a write and a
       hit record of one word free. The bench's model now holds a write while
       any request ahead of it still has to pass a busy state.
     - Bench run test=directed (writes behind a fill and a room spill, hit
       records on the same words 139 cycles later), passed, and fails with
       the model before the change (run 11). Every run from 20 random starts,
       passed.
   * - 22
     - A payload port takes its generation one edge after acceptance, from
       its registered wave. A write of wave 3 accepted at the same edge as a
       push of wave 3 then reads a count that may already hold the push, and
       lands in the pushed frame. In the same cycle its queue slot does not
       yet hold the generation, so a lookup or probe there reads a stale one.
     - high
     - The count takes a request at the edge after its announcement, so in
       the cycle after an access's acceptance it holds exactly the requests
       accepted at earlier edges. The lookup reads that cycle's generation
       straight from the frame copy (Order, rule 1). The probe leaves the new
       slot out, since a probed request was accepted at least two edges
       before it. Read against the specification by a reader outside the
       change, who found no ordering fault.
     - Bench runs test=ordering, test=directed and test=mixed, passed. Each
       fails with the count one request ahead, and test=workload fails too
       with the slot read before it is written (run 12).
   * - 23
     - Release 1.1's timing models were optimistic against the flat block
       at three ports: ``pl_rd_rsp_ready[2]`` by 16.3 ps in rising setup at
       the slow corner, ``pl_rd_rsp_ready[1]`` by 3.9 ps, and
       ``pl_wr_valid[3]`` by 2.8 ps in rising hold. Each flat worst path
       passed a full adder's arc from its carry output to its sum output
       (``FAx1``, CON to SN), which the model writer leaves out.
     - medium
     - The read port finds its next outstanding count, credit and response
       queue count, and both ports their next request queue count, for each
       value of the late pin from registers, and the pin selects
       (``pfa_port_rd``, ``pfa_port_wr``). Behaviour is unchanged in every
       cycle. Read against the specification by a reader outside the
       change, who found no fault.
     - ``make port-equiv`` proves each unit equal to its release 1.1 RTL
       from any shared state and fails on two hand-made faults; bench runs,
       12 of 12, passed (run 26).
