// Tests of the valencia_pfa testbench, one task per +test name

  //--------------------------------------------------------------------------
  // Common pieces
  //--------------------------------------------------------------------------

  task automatic set_register(bit [11:0] address, bit [31:0] value);
    bit [1:0] resp;
    bit completed;
    axi_write_checked(address, value, 4'hF, resp, completed);
    if (!completed || resp != RESP_OKAY)
      fail($sformatf("write of %08x to register 0x%03x answered %0d", value, address, resp));
  endtask

  task automatic background_spill(bit enable, int high = 12, int low = 8);
    set_register(REG_WATERMARK, {19'd0, 5'(low), 3'd0, 5'(high)});
    set_register(REG_CONTROL, {31'd0, enable});
  endtask

  // Push one frame on each wave and wait until all are accepted
  task automatic push_frames(int waves[$], int size, int hit = 0);
    longint number = 0;
    foreach (waves[i])
      number = issue_request(push_request(waves[i], size, hit));
    wait_accepted(number);
  endtask

  task automatic pop_frames(int waves[$]);
    longint number = 0;
    foreach (waves[i])
      number = issue_request(pop_request(waves[i]));
    wait_accepted(number);
  endtask

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  // Traffic before the first reset, so that reset starts from a state no test chose
  task automatic random_start();
    int cycles = $urandom_range(200, 40);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    configure_l1(50, 1, 20, 10);
    for (int i = 0; i < cycles; i++) begin
      if (chance(40))
        void'(issue_request(random64()));
      if (chance(40))
        void'(issue_request(push_request($urandom_range(63), $urandom_range(128), $urandom_range(255))));
      for (int p = 0; p < PORTS; p++) begin
        if (chance(50))
          queue_read(p, $urandom_range(63), $urandom_range(255));
        if (chance(50))
          queue_write(p, $urandom_range(63), $urandom_range(255), random64());
      end
      if (chance(50))
        queue_hit($urandom_range(63), $urandom_range(31), random128());
      response_ready_pct = $urandom_range(100);
      @(posedge core_clk);
    end
    flush_drivers();
    response_ready_pct = 100;
    configure_l1(100, 2, 6, 0);
    note($sformatf("random start: %0d cycles of traffic before the first reset", cycles));
  endtask

  //--------------------------------------------------------------------------
  // workload: sustained payload traffic, the payload and latency figures
  //--------------------------------------------------------------------------

  task automatic measure_payload(output int payload_cycles);
    bit [31:0] conflicts_before;
    bit [31:0] conflicts_after;
    int write_cycles;
    int read_cycles;

    push_frame(0, 64, 0);
    wait_quiet();
    read_conflicts(conflicts_before);

    // 64 words, eight consecutive words per cycle over the eight write ports
    first_offer = -1;
    last_accept = -1;
    payload_window = 1;
    queue_frame_writes(0, 0, 64);
    wait_drained();
    payload_window = 0;
    write_cycles = int'(last_accept - first_offer + 1);
    wait_cycles(SETTLE_CYCLES);

    first_offer = -1;
    last_accept = -1;
    payload_window = 1;
    queue_frame_reads(0, 0, 64, 1);
    wait_drained();
    payload_window = 0;
    read_cycles = int'(last_accept - first_offer + 1);

    // Single reads on an idle block
    for (int i = 0; i < 16; i++) begin
      queue_read(i % PORTS, 0, $urandom_range(63), 1);
      wait_drained();
      wait_cycles($urandom_range(5));
    end
    read_conflicts(conflicts_after);

    note($sformatf("payload of 64 words: writes %0d cycles, reads %0d cycles; read latency %0d to %0d over %0d reads",
                   write_cycles, read_cycles, latency_min, latency_max, latency_samples));
    payload_cycles = write_cycles > read_cycles ? write_cycles : read_cycles;
    if (payload_cycles > 8)
      fail($sformatf("a 64-word payload took %0d cycles over eight ports, expected 8", payload_cycles));
    if (conflicts_after != conflicts_before)
      fail($sformatf("CONFLICT_COUNT moved by %0d during conflict-free payload traffic",
                     conflicts_after - conflicts_before));
    pop_frame(0);
  endtask

  // Reads of word 0 accepted 1 to 6 edges after a push of 8 words, a resize
  // by 0 or a dropped push of 200 words of the same wave, each on an idle
  // block. A read behind a request waits for the frame copy to show that
  // request, so these reads are not held to the 6-cycle check of the idle
  // reads. They go into the latency figure, which sign-off judges.
  task automatic latency_behind_requests(int wave, output int worst);
    string kinds[3] = '{"push of 8", "resize by 0", "dropped push of 200"};
    string summary = "read latency behind a request of the same wave, d = 1 to 6:";
    bit [31:0] drops;
    bit [1:0] resp;
    worst = -1;
    push_frame(wave, 16, 0);
    write_top_frame(wave);
    wait_quiet();
    axi_read(REG_DROP_COUNT, drops, resp);

    for (int kind = 0; kind < 3; kind++) begin
      string row = "";
      for (int distance = 1; distance <= 6; distance++) begin
        bit [63:0] request = kind == 0 ? push_request(wave, 8, 0)
                           : kind == 1 ? resize_request(wave, 0) : push_request(wave, 200, 0);
        longint number;
        int mark;
        int latency;
        // Queued after edge waits only, so that the two are accepted the given edges apart
        @(posedge core_clk);
        number = issue_request(request);
        wait_cycles(distance);
        mark = new_mark();
        queue_read(distance % PORTS, wave, 0, 0, mark);
        wait_drained();
        if (!answered_cycles.exists(mark) || mark_cycle(mark) - request_cycles[number] != distance) begin
          fail($sformatf("latency behind a %s: read accepted at %0d and answered at %0d, request accepted at %0d, expected %0d edges apart",
                         kinds[kind], mark_cycle(mark), answered_cycles.exists(mark) ? answered_cycles[mark] : -1,
                         request_cycles[number], distance));
          latency = -1;
        end else begin
          latency = int'(answered_cycles[mark] - 1 - mark_cycle(mark));
        end
        if (latency > worst)
          worst = latency;
        row = {row, $sformatf(" %0d", latency)};
        if (kind == 0)
          pop_frame(wave);
        wait_cycles(16);
      end
      if (kind != 0)
        summary = {summary, ","};
      summary = {summary, " ", kinds[kind], row};
    end
    note(summary);

    // Registers and frames as they were
    wait_quiet();
    set_register(REG_ERROR_STATUS, 32'hFF);
    set_register(REG_DROP_COUNT, drops);
    pop_frame(wave);
    wait_quiet();
  endtask

  task automatic test_workload();
    int payload_cycles;
    int behind_requests;
    int rounds = 16;
    configure_l1(90, 8, 30, 0);
    measure_payload(payload_cycles);
    latency_behind_requests(2, behind_requests);
    $display("FIGURE wave_payload_cycles %0d", payload_cycles);
    $display("FIGURE read_latency_cycles %0d", behind_requests > latency_max ? behind_requests : latency_max);

    // Groups of eight waves: hit frames of 128 words, payload in the lower
    // half and one hit record per lane in the upper half, some waves calling
    // a shader that pushes a 64-word frame and spills the caller.
    for (int round = 0; round < rounds; round++) begin
      int group[$];
      int callers[$];
      for (int i = 0; i < 8; i++)
        group.push_back((round * 8 + i) % WAVES);
      for (int i = 0; i < 3; i++)
        callers.push_back(group[(round + 3 * i) % 8]);

      push_frames(group, 128, 64);
      foreach (group[i])
        queue_frame_writes(group[i], 0, 64);
      for (int lane = 0; lane < 32; lane++) begin
        queue_hit(group[round % 8], lane, random128());
        queue_hit(group[(round + 5) % 8], lane, random128());
      end
      wait_drained();
      foreach (group[i])
        queue_frame_reads(group[i], 0, 64);
      queue_frame_reads(group[round % 8], 64, 64);
      queue_frame_reads(group[(round + 5) % 8], 64, 64);
      wait_drained();

      push_frames(callers, 64, 0);
      foreach (callers[i])
        queue_frame_writes(callers[i], 0, 64);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      foreach (callers[i])
        queue_frame_reads(callers[i], 0, 64);
      wait_drained();
      pop_frames(callers);
      foreach (callers[i])
        queue_frame_reads(callers[i], 0, 128);
      wait_drained();
      pop_frames(group);
    end
  endtask

  //--------------------------------------------------------------------------
  // mixed: random traffic with bank conflicts, back-pressure and errors
  //--------------------------------------------------------------------------

  task automatic random_request(int waves[$]);
    int wave = waves[$urandom_range(waves.size() - 1)];
    int depth = model.depth(wave);
    int choice = $urandom_range(99);
    if (depth == 0 || (choice < 40 && depth < 10)) begin
      int size = chance(30) ? 128 : $urandom_range(128);
      void'(issue_request(push_request(wave, size, $urandom_range(size))));
    end else if (choice < 75) begin
      void'(issue_request(pop_request(wave)));
    end else begin
      frame_t frame = model.top_frame(wave);
      int change = $urandom_range(128) - frame.size;
      if (chance(5))
        change = 129 - frame.size;
      void'(issue_request(resize_request(wave, change)));
    end
  endtask

  task automatic random_access(int waves[$], int port, bit write);
    int wave = waves[$urandom_range(waves.size() - 1)];
    frame_t frame = model.top_frame(wave);
    int offset;
    if (frame.size == 0 || chance(6))
      offset = $urandom_range(255);
    else
      offset = $urandom_range(frame.size - 1);
    if (write)
      queue_write(port, wave, offset, random64());
    else
      queue_read(port, wave, offset);
  endtask

  task automatic test_mixed();
    int waves[$];
    int steps = 5000;
    bit [31:0] conflicts;
    for (int i = 0; i < 12; i++)
      waves.push_back((i * 5 + seed) % WAVES);
    configure_l1(70, 2, 40, 2);
    background_spill(1, $urandom_range(14, 6), $urandom_range(5, 1));
    response_ready_pct = 75;
    read_issue_pct = 70;
    write_issue_pct = 70;
    request_issue_pct = 80;
    hit_issue_pct = 60;
    scan_noise = 1;
    perturb_inputs = 1;

    for (int step = 0; step < steps; step++) begin
      if (request_queue.size() < 2 && chance(12))
        random_request(waves);
      for (int p = 0; p < PORTS; p++) begin
        if (read_queue[p].size() < 3 && chance(60))
          random_access(waves, p, 0);
        if (write_queue[p].size() < 3 && chance(60))
          random_access(waves, p, 1);
      end
      if (hit_queue.size() < 3 && chance(30)) begin
        int wave = waves[$urandom_range(waves.size() - 1)];
        queue_hit(wave, $urandom_range(31), random128());
      end
      if (step % 1000 == 999)
        background_spill(chance(50), $urandom_range(14, 6), $urandom_range(5, 1));
      @(posedge core_clk);
    end

    perturb_inputs = 0;
    response_ready_pct = 100;
    read_issue_pct = 100;
    write_issue_pct = 100;
    request_issue_pct = 100;
    hit_issue_pct = 100;
    wait_quiet();
    check_registers("mixed traffic");
    read_conflicts(conflicts);
    note($sformatf("mixed: %0d requests, %0d reads, %0d writes, %0d hit records, %0d conflict cycles",
                   requests_accepted, reads_accepted, writes_accepted, hits_accepted, conflicts));
    if (conflicts == 0)
      fail("mixed traffic saw no bank conflict, so the conflict paths went untested");

    // Every live frame read back, then every stack popped with checks
    foreach (waves[i])
      check_top_frame(waves[i]);
    wait_drained();
    foreach (waves[i])
      pop_all(waves[i]);
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------
  // spill: deep stacks, odd frame sizes, L1 back-pressure and read errors
  //--------------------------------------------------------------------------

  task automatic test_spill();
    int waves[$] = '{3, 17, 42, 60};
    int sizes[$] = '{1, 7, 9, 15, 17, 33, 63, 65, 100, 127, 128, 0, 8, 120, 5, 128, 31, 96, 3, 128};
    int levels = 20;
    longint first;
    longint last;
    real rate;

    configure_l1(50, 10, 60, 5);
    for (int level = 0; level < levels; level++) begin
      longint number = 0;
      foreach (waves[i]) begin
        int size = sizes[(level + 5 * i) % sizes.size()];
        number = issue_request(push_request(waves[i], size, $urandom_range(size)));
      end
      wait_accepted(number);
      foreach (waves[i])
        write_top_frame(waves[i]);
      wait_drained();
      if (level % 4 == 3) begin
        foreach (waves[i]) begin
          frame_t frame = model.top_frame(waves[i]);
          number = issue_request(resize_request(waves[i], $urandom_range(128) - frame.size));
        end
        wait_accepted(number);
        foreach (waves[i])
          write_top_frame(waves[i]);
        wait_drained();
      end
      if (level % 3 == 2) begin
        wait_cycles(SETTLE_CYCLES);
        foreach (waves[i])
          check_top_frame(waves[i]);
        wait_drained();
      end
    end

    // Pop back down, checking each caller as it is filled back
    for (int level = 0; level < levels; level++) begin
      pop_frames(waves);
      wait_cycles(SETTLE_CYCLES);
      foreach (waves[i])
        check_top_frame(waves[i]);
      wait_drained();
    end
    wait_quiet();
    check_registers("deep stacks");
    note($sformatf("spill: %0d lines written to the L1, %0d read, %0d read errors sent, %0d pops needing a record",
                   l1_spills, l1_fills, l1_errors_sent, record_pops));

    // Spill rate: a 128-word push over a full 128-word frame spills the
    // blocks that do not fit the region, 16 of them at 32 banks
    configure_l1(100, 4, 4, 0);
    push_frame(9, 128, 0);
    write_top_frame(9);
    wait_quiet();
    spill_accept_cycles.delete();
    push_frame(9, 128, 0);
    write_top_frame(9);
    wait_quiet();
    begin
      int needed = (2 * MAX_FRAME_WORDS - model.region_words + BLOCK_WORDS - 1) / BLOCK_WORDS;
      if (spill_accept_cycles.size() < needed) begin
        fail($sformatf("a 128-word push over a full region spilled %0d blocks, expected %0d",
                       spill_accept_cycles.size(), needed));
      end else if (needed > 1) begin
        first = spill_accept_cycles[0];
        last = spill_accept_cycles[needed - 1];
        rate = real'(needed) / real'(last - first + 1);
        note($sformatf("%0d blocks spilled in %0d cycles", needed, last - first + 1));
        $display("FIGURE spill_blocks_per_cycle %.2f", rate);
      end
    end
    pop_all(9);

    // Background spill down to the low watermark, never into the top frame
    configure_l1(60, 5, 30, 0);
    background_spill(1, 4, 2);
    push_frame(20, 40, 0);
    write_top_frame(20);
    push_frame(20, 24, 0);
    write_top_frame(20);
    push_frame(20, 48, 7);
    for (int i = 0; i < 4; i++) begin
      write_top_frame(20);
      for (int lane = 0; lane < 20; lane++)
        queue_hit(20, lane, random128());
      wait_drained();
    end
    wait_quiet();
    check_top_frame(20);
    wait_drained();
    pop_all(20);
    background_spill(0);
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------
  // hits: hit records in and past the frame, with pushes in the same cycle
  //--------------------------------------------------------------------------

  task automatic test_hits();
    configure_l1(80, 2, 12, 0);

    // Every lane fits
    push_frame(5, 80, 10);
    for (int lane = 0; lane < 32; lane++)
      queue_hit(5, lane, random128());
    // Lanes from 10 up are past the frame
    push_frame(6, 40, 20);
    for (int lane = 0; lane < 32; lane++)
      queue_hit(6, lane, random128());
    // No frame at all
    queue_hit(7, 0, random128());
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    check_top_frame(5);
    check_top_frame(6);
    wait_drained();
    check_registers("hit ranges");

    // Push and record for one wave in one cycle: the record goes to the frame below
    push_frame(8, 64, 0);
    write_top_frame(8);
    wait_drained();
    for (int i = 0; i < 12; i++) begin
      longint number;
      queue_hit(8, $urandom_range(31), random128());
      number = issue_request(push_request(8, 32, $urandom_range(30)));
      wait_accepted(number);
      wait_drained();
      queue_hit(8, $urandom_range(15), random128());
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(8);
      wait_drained();
      pop_frame(8);
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(8);
      wait_drained();
    end
    if (same_cycle_hits == 0)
      fail("no hit record was accepted in the same cycle as a push of its wave");
    note($sformatf("hits: %0d records accepted in the cycle of a push of their wave", same_cycle_hits));

    // Records and port writes on the same words, order free
    push_frame(9, 96, 32);
    for (int i = 0; i < 6; i++) begin
      for (int lane = 0; lane < 32; lane++) begin
        queue_hit(9, lane, random128());
        queue_write((32 + 2 * lane) % PORTS, 9, 32 + 2 * lane, random64());
      end
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(9);
      wait_drained();
    end

    // Resize moves the range of lanes that fit
    resize_frame(6, 40);
    for (int lane = 0; lane < 32; lane++)
      queue_hit(6, lane, random128());
    wait_drained();
    resize_frame(6, -70);
    for (int lane = 0; lane < 32; lane++)
      queue_hit(6, lane, random128());
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    check_top_frame(6);
    wait_drained();

    // Back-to-back records on many waves beside payload writes, with spills
    for (int w = 20; w < 36; w++)
      push_frame(w, 128, 64);
    for (int round = 0; round < 4; round++) begin
      for (int w = 20; w < 36; w++) begin
        queue_hit(w, $urandom_range(31), random128());
        queue_write($urandom_range(PORTS - 1), w, $urandom_range(127), random64());
      end
      if (round == 2)
        for (int w = 20; w < 24; w++)
          void'(issue_request(push_request(w, 64, 0)));
    end
    wait_drained();
    wait_quiet();
    for (int w = 20; w < 36; w++)
      check_top_frame(w);
    wait_drained();
    for (int w = 20; w < 36; w++)
      pop_all(w);
    pop_all(5);
    pop_all(6);
    pop_all(9);
    wait_quiet();
    check_registers("hit records");
  endtask

  //--------------------------------------------------------------------------
  // registers: AXI4-Lite map, counters, SLVERR and the master's clock
  //--------------------------------------------------------------------------

  task automatic register_write_expect(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, string where);
    bit [1:0] resp;
    bit completed;
    axi_write_checked(address, data, strobe, resp, completed);
    if (!completed)
      fail($sformatf("%s: write of 0x%03x did not complete", where, address));
    expect_register(address, where);
  endtask

  // Pushes and pops on eight waves, one request per cycle
  task automatic request_stream(int count);
    for (int i = 0; i < count; i++) begin
      int wave = 40 + i % 8;
      if ((i / 8) % 2 == 0)
        void'(issue_request(push_request(wave, 8, 0)));
      else
        void'(issue_request(pop_request(wave)));
    end
  endtask

  task automatic counter_writes();
    bit [31:0] value;
    bit [1:0] resp;
    longint write_edge;
    bit [31:0] model_count;

    // Writes that change no byte leave the count exact, events of the write cycle included
    request_stream(400);
    for (int i = 0; i < 10; i++) begin
      axi_write(REG_PUSH_COUNT, 32'hFFFF_FFFF, 4'b0000);
      axi_write(REG_POP_COUNT, 32'h0000_0000, 4'b1000);
      wait_cycles($urandom_range(7));
    end
    wait_quiet();
    expect_register(REG_PUSH_COUNT, "counter written with no byte during pushes");
    expect_register(REG_POP_COUNT, "counter top byte written during pops");

    // A new value while requests flow: the written value plus what came after
    request_stream(200);
    wait_cycles(60);
    value = 32'h0100_0000;
    axi_write(REG_POP_COUNT, value);
    write_edge = axi_write_accepted;
    model_count = model.counters[COUNT_POP];
    wait_quiet();
    begin
      bit [31:0] seen;
      axi_read(REG_POP_COUNT, seen, resp);
      model_count = model.counters[COUNT_POP];
      if (seen < model_count || seen > model_count + 16)
        fail($sformatf("POP_COUNT written to %08x during pops reads %08x, expected %08x to %08x", value, seen,
                       model_count, model_count + 16));
      model.counters[COUNT_POP] = seen;
    end

    // Every counter written and read back on a quiet block
    for (bit [11:0] address = REG_PUSH_COUNT; address <= REG_CONFLICT_COUNT; address += 4)
      register_write_expect(address, $urandom(), 4'hF, "counter write");
    for (bit [11:0] address = REG_PUSH_COUNT; address <= REG_CONFLICT_COUNT; address += 4)
      register_write_expect(address, $urandom(), 4'($urandom()), "counter byte write");
    for (bit [11:0] address = REG_PUSH_COUNT; address <= REG_CONFLICT_COUNT; address += 4)
      register_write_expect(address, 32'h0, 4'hF, "counter clear");

    // Counter wrap
    register_write_expect(REG_HIT_COUNT, 32'hFFFF_FFFE, 4'hF, "counter near wrap");
    push_frame(1, 16, 0);
    for (int lane = 0; lane < 4; lane++)
      queue_hit(1, lane, random128());
    wait_quiet();
    expect_register(REG_HIT_COUNT, "counter after wrap");
    pop_frame(1);
  endtask

  task automatic error_status_writes();
    bit [31:0] seen;
    bit [1:0] resp;

    // Flags set, then cleared one at a time and through byte strobes
    push_frame(2, 8, 0);
    void'(issue_request(pop_request(3)));
    queue_read(0, 2, 9);
    queue_write(1, 2, 200, random64());
    queue_hit(2, 31, random128());
    void'(issue_request(push_request(2, 300, 0)));
    void'(issue_request({32'd0, 24'd0, 6'd2, 2'd3}));
    wait_quiet();
    expect_register(REG_ERROR_STATUS, "flags raised");
    register_write_expect(REG_ERROR_STATUS, 32'h0000_0010, 4'hF, "RD_RANGE cleared");
    register_write_expect(REG_ERROR_STATUS, 32'h0000_00FF, 4'b1110, "strobe without byte 0");
    register_write_expect(REG_ERROR_STATUS, 32'hFFFF_FF05, 4'b0001, "REQ_FORMAT and REQ_EMPTY cleared");
    register_write_expect(REG_ERROR_STATUS, 32'hFFFF_FFFF, 4'hF, "all cleared");

    // A clear while reads past the frame arrive every cycle leaves the flag set
    for (int i = 0; i < 60 * PORTS; i++)
      queue_read(i % PORTS, 2, 100);
    wait_cycles(3);
    axi_write(REG_ERROR_STATUS, 32'h0000_0010);
    wait_quiet();
    axi_read(REG_ERROR_STATUS, seen, resp);
    if (!seen[FLAG_RD_RANGE])
      fail("RD_RANGE was cleared although reads past the frame kept arriving after the write");
    register_write_expect(REG_ERROR_STATUS, 32'hFF, 4'hF, "cleared after the stream");
    pop_frame(2);
  endtask

  task automatic spill_area_writes();
    bit [1:0] resp;
    bit completed;

    // Spill area near the top of the address space, so wave areas wrap at 40 bits
    set_register(REG_SPILL_BASE_HI, 32'h0000_00FF);
    set_register(REG_SPILL_BASE_LO, 32'hFFC0_0000);
    set_register(REG_SPILL_STRIDE, 32'h0010_0000);
    configure_l1(70, 3, 20, 0);
    for (int w = 0; w < 64; w += 21) begin
      push_frame(w, 128, 0);
      write_top_frame(w);
      push_frame(w, 100, 0);
      write_top_frame(w);
    end
    wait_quiet();
    expect_register(REG_STATUS, "blocks in the L1");

    // Refused while anything is in the L1
    register_write_expect(REG_SPILL_BASE_LO, 32'h1234_5600, 4'hF, "spill base while spilled");
    register_write_expect(REG_SPILL_BASE_HI, 32'h0000_0012, 4'hF, "spill base high while spilled");
    register_write_expect(REG_SPILL_STRIDE, 32'h0020_0000, 4'hF, "stride while spilled");

    for (int w = 0; w < 64; w += 21)
      pop_all(w);
    wait_quiet();
    expect_register(REG_STATUS, "nothing in the L1");
    register_write_expect(REG_SPILL_BASE_LO, 32'h0001_0040, 4'hF, "spill base when empty");
    register_write_expect(REG_SPILL_BASE_HI, 32'h0000_0003, 4'hF, "spill base high when empty");
    register_write_expect(REG_SPILL_STRIDE, 32'h0008_4040, 4'hF, "stride when empty");

    // Spills at the new place
    push_frame(63, 128, 0);
    write_top_frame(63);
    push_frame(63, 128, 0);
    write_top_frame(63);
    wait_quiet();
    pop_all(63);
    wait_quiet();

    // Refused while the engine offers a line that the L1 has not taken yet
    push_frame(63, 128, 0);
    write_top_frame(63);
    wait_quiet();
    configure_l1(0, 3, 20, 0);
    begin
      longint number = issue_request(push_request(63, 128, 0));
      int waited = 0;
      while (!l1_req_valid && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!l1_req_valid)
        fail("a push over a full region offered no spill");
      register_write_expect(REG_SPILL_BASE_LO, 32'h0002_0000, 4'hF, "spill base while a spill is offered");
      register_write_expect(REG_SPILL_STRIDE, 32'h0010_0000, 4'hF, "stride while a spill is offered");
      configure_l1(70, 3, 20, 0);
      wait_accepted(number);
    end
    write_top_frame(63);
    wait_quiet();
    pop_all(63);
    wait_quiet();
    set_register(REG_SPILL_BASE_LO, 32'h0);
    set_register(REG_SPILL_BASE_HI, 32'h0);
    set_register(REG_SPILL_STRIDE, STRIDE_RESET);
  endtask

  task automatic test_registers();
    bit [11:0] read_only[$] = '{REG_ID, REG_GEOMETRY, REG_STATUS, REG_ERROR_INFO};
    bit [11:0] unmapped[$] = '{12'h028, 12'h02C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC};
    bit [11:0] writable[$] = '{REG_CONTROL, REG_WATERMARK, REG_SPILL_BASE_LO, REG_SPILL_BASE_HI,
                               REG_SPILL_STRIDE};
    bit [31:0] geometry;
    bit [1:0] resp;

    axi_read(REG_GEOMETRY, geometry, resp);
    if (geometry[7:0] != banks_expected)
      fail($sformatf("GEOMETRY reports %0d banks, expected %0d", geometry[7:0], banks_expected));

    // Configuration registers: all ones, random values with random strobes, reset values back
    foreach (writable[i]) begin
      register_write_expect(writable[i], 32'hFFFF_FFFF, 4'hF, "all ones");
      register_write_expect(writable[i], $urandom(), 4'($urandom()), "random strobes");
      register_write_expect(writable[i], $urandom(), 4'hF, "random value");
    end
    register_write_expect(REG_WATERMARK, 32'h0000_1F1F, 4'b0001, "watermark high byte kept");
    register_write_expect(REG_WATERMARK, 32'h0000_0101, 4'b0010, "watermark low byte kept");
    set_register(REG_CONTROL, 0);
    set_register(REG_WATERMARK, WATERMARK_RESET);
    set_register(REG_SPILL_BASE_LO, 0);
    set_register(REG_SPILL_BASE_HI, 0);
    set_register(REG_SPILL_STRIDE, STRIDE_RESET);

    // Read-only and unmapped addresses answer SLVERR and change nothing
    foreach (read_only[i])
      register_write_expect(read_only[i], $urandom(), 4'hF, "write to a read-only register");
    foreach (unmapped[i]) begin
      register_write_expect(unmapped[i], $urandom(), 4'hF, "write to an unmapped address");
      expect_register(unmapped[i], "read of an unmapped address");
    end

    counter_writes();
    error_status_writes();
    spill_area_writes();

    // The master's clock at a third of core_clk, then with random gaps
    for (int mode = 1; mode <= 2; mode++) begin
      axi_clock_mode = mode;
      wait_cycles(4);
      request_stream(64);
      foreach (writable[i])
        if (writable[i] != REG_SPILL_BASE_LO && writable[i] != REG_SPILL_BASE_HI && writable[i] != REG_SPILL_STRIDE)
          register_write_expect(writable[i], $urandom(), 4'($urandom()), "slow master clock");
      wait_quiet();
      check_registers("slow master clock");
    end
    axi_clock_mode = 0;
    set_register(REG_CONTROL, 0);
    set_register(REG_WATERMARK, WATERMARK_RESET);
    for (int w = 40; w < 48; w++)
      pop_all(w, 0);
  endtask

  //--------------------------------------------------------------------------
  // errors: requests and accesses that can never succeed
  //--------------------------------------------------------------------------

  task automatic expect_error(string what);
    wait_quiet();
    check_registers(what);
    set_register(REG_ERROR_STATUS, 32'hFF);
  endtask

  // Every wave: a frame at each size boundary, then its caller restored under it
  task automatic frame_edges();
    int waves[$];
    configure_l1(100, 3, 12, 0);
    for (int w = 0; w < WAVES; w++)
      waves.push_back(w);
    push_frames(waves, 64, 3);
    foreach (waves[i])
      write_top_frame(waves[i]);
    wait_drained();
    push_frames(waves, 127, 125);
    foreach (waves[i]) begin
      queue_read(i % PORTS, waves[i], 126);
      queue_read((i + 1) % PORTS, waves[i], 127);
      queue_hit(waves[i], 0, random128());
      queue_hit(waves[i], 1, random128());
    end
    wait_drained();
    foreach (waves[i])
      void'(issue_request(resize_request(waves[i], 1)));
    foreach (waves[i]) begin
      queue_read(i % PORTS, waves[i], 127);
      queue_read((i + 1) % PORTS, waves[i], 128);
    end
    wait_drained();
    pop_frames(waves);
    foreach (waves[i]) begin
      queue_hit(waves[i], 0, random128());
      queue_read(i % PORTS, waves[i], 63);
      queue_read((i + 1) % PORTS, waves[i], 64);
    end
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    foreach (waves[i])
      check_top_frame(waves[i]);
    wait_drained();
    pop_frames(waves);
    expect_error("size boundaries on every wave");
  endtask

  // A resize right behind a pop is judged on the restored caller, with its
  // record on chip and from the L1
  task automatic resize_behind_pop(int wave);
    for (int record = 0; record < 2; record++) begin
      push_frame(wave, 120, 0);
      write_top_frame(wave);
      push_frame(wave, 10, 0);
      if (record == 1)
        for (int i = 0; i < 8; i++)
          push_frame(wave, 0, 0);
      for (int i = 0; i < 8 * record; i++)
        void'(issue_request(pop_request(wave)));
      void'(issue_request(pop_request(wave)));
      void'(issue_request(resize_request(wave, -100)));
      expect_error("resize right behind a pop");
      queue_read(0, wave, 19);
      queue_read(1, wave, 20);
      expect_error("reads of the resized caller");
      push_frame(wave, 10, 0);
      void'(issue_request(pop_request(wave)));
      void'(issue_request(resize_request(wave, 120)));
      expect_error("resize too far right behind a pop");
      pop_all(wave);
      expect_error("frames of the resize case popped");
    end
  endtask

  task automatic test_errors();
    int kept = 30;

    frame_edges();
    resize_behind_pop(13);

    // A frame that must survive every dropped request
    push_frame(kept, 77, 20);
    write_top_frame(kept);
    wait_drained();

    void'(issue_request(push_request(4, 129, 0)));
    expect_error("push of 129 words");
    void'(issue_request(push_request(4, 16'hFFFF, 0)));
    expect_error("push of 65535 words");
    void'(issue_request(resize_request(4, 8)));
    expect_error("resize with no frame");
    void'(issue_request(resize_request(kept, -78)));
    expect_error("resize below 0");
    void'(issue_request(resize_request(kept, 52)));
    expect_error("resize above 128");
    void'(issue_request(pop_request(4)));
    expect_error("pop of an empty stack");
    void'(issue_request({32'd0, 24'd0, 6'd4, 2'd3}));
    expect_error("operation 3");
    void'(issue_request({32'h0000_0001, 8'd0, 16'd8, 6'd4, OP_PUSH}));
    expect_error("push with reserved bits");
    void'(issue_request({32'd0, 8'd0, 16'd4, 6'(kept), OP_POP}));
    expect_error("pop with a size");
    void'(issue_request({32'd0, 8'd3, 16'd0, 6'(kept), OP_POP}));
    expect_error("pop with a hit offset");
    void'(issue_request({32'd0, 8'd3, 16'd1, 6'(kept), OP_RESIZE}));
    expect_error("resize with a hit offset");

    queue_read(3, kept, 77);
    expect_error("read past the frame");
    queue_read(6, 4, 0);
    expect_error("read of a wave with no frame");
    queue_write(5, kept, 255, random64());
    expect_error("write past the frame");
    queue_write(2, 4, 0, random64());
    expect_error("write to a wave with no frame");
    queue_hit(kept, 28, random128());
    expect_error("hit record past the frame");
    queue_hit(4, 0, random128());
    expect_error("hit record with no frame");

    // Several at once: the flags gather, ERROR_INFO keeps the last
    void'(issue_request(pop_request(5)));
    void'(issue_request(push_request(5, 200, 0)));
    wait_drained();
    queue_write(7, 5, 1, random64());
    expect_error("several errors");

    check_top_frame(kept);
    wait_drained();

    // Nine zero-size frames: the first record goes to the L1 on its own
    configure_l1(60, 5, 30, 0);
    for (int i = 0; i < 9; i++)
      push_frame(11, 0, 0);
    push_frame(11, 24, 2);
    write_top_frame(11);
    wait_quiet();
    check_registers("nine zero-size frames");
    pop_all(11);
    wait_quiet();

    // 255 frames is the limit
    for (int i = 0; i < 255; i++)
      void'(issue_request(push_request(12, i % 7 == 0 ? 8 : 0, 0)));
    wait_drained(60000);
    void'(issue_request(push_request(12, 8, 0)));
    expect_error("push of a 256th frame");
    write_top_frame(12);
    wait_drained();
    for (int i = 0; i < 255; i++)
      void'(issue_request(pop_request(12)));
    wait_drained(60000);
    void'(issue_request(pop_request(12)));
    expect_error("pop below the bottom");

    check_top_frame(kept);
    wait_drained();
    pop_frame(kept);
    void'(issue_request(pop_request(kept)));
    expect_error("pop of the kept frame and one more");
  endtask

  //--------------------------------------------------------------------------
  // resets: each reset alone, both, minimum lengths, first cycle after
  //--------------------------------------------------------------------------

  // Deep stacks with spills, left running in the background
  task automatic deep_traffic(int waves[$], int levels);
    for (int level = 0; level < levels; level++) begin
      foreach (waves[i])
        void'(issue_request(push_request(waves[i], level % 2 ? 128 : 72, 3)));
      foreach (waves[i])
        for (int offset = 0; offset < 72; offset += 3)
          queue_write(offset % PORTS, waves[i], offset, random64());
    end
  endtask

  task automatic all_waves_empty(string where);
    for (int w = 0; w < WAVES; w++)
      void'(issue_request(pop_request(w)));
    for (int p = 0; p < PORTS; p++)
      queue_read(p, $urandom_range(63), 0);
    wait_quiet();
    check_registers(where);
    set_register(REG_ERROR_STATUS, 32'hFF);
  endtask

  // Offers on every port in the cycle after a reset ends must be taken within three cycles
  task automatic first_cycle_offers(longint release_edge);
    longint requests_before = requests_accepted;
    longint reads_before = reads_accepted;
    longint writes_before = writes_accepted;
    longint hits_before = hits_accepted;
    void'(issue_request(push_request(50, 16, 2)));
    for (int p = 0; p < PORTS; p++) begin
      queue_read(p, 50, p);
      queue_write(p, 50, p, random64());
    end
    queue_hit(50, 1, random128());
    wait_cycles(7);
    if (requests_accepted == requests_before || reads_accepted < reads_before + PORTS
        || writes_accepted < writes_before + PORTS || hits_accepted == hits_before)
      fail($sformatf("offers made as the reset ended (edge %0d) were not all taken within three cycles",
                     release_edge));
  endtask

  task automatic core_reset_in_traffic(string label, bit with_axi);
    int waves[$] = '{21, 22, 23, 24};
    longint dropped_before = l1_reads_dropped;
    configure_l1(40, 40, 90, 0);
    set_register(REG_WATERMARK, 32'h0000_0306);
    set_register(REG_SPILL_BASE_LO, 32'h0040_0000);
    deep_traffic(waves, 6);
    wait_drained();

    // Pops with slow fills, and the reset while the L1 holds reads
    for (int i = 0; i < 3; i++)
      foreach (waves[w])
        void'(issue_request(pop_request(waves[w])));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 12; i++)
        queue_read(p, waves[p], i);
    begin
      int waited = 0;
      while (l1_reads.size() == 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_cycles($urandom_range(9));
    if (with_axi)
      both_resets(4);
    else
      core_reset(4);
    flush_drivers();
    wait (core_reset_high_edge > core_reset_low_edge);
    if (with_axi)
      fork
        first_cycle_offers(core_reset_high_edge);
        axi_master_wait_after_reset();
      join
    else
      first_cycle_offers(core_reset_high_edge);
    note({label, ": offers after the reset taken"});
    if (l1_reads_dropped == dropped_before && !with_axi)
      fail({label, ": the L1 held no fill read at the reset, so dropping them went untested"});
    else if (l1_reads_dropped == dropped_before)
      note({label, ": the L1 held no read at the reset"});
    configure_l1(80, 3, 20, 0);
    wait_quiet();
    check_registers({label, ": after the reset"});
    pop_all(50, 0);
    all_waves_empty({label, ": stacks empty"});

    // Business as usual afterwards, fills reading only lines written since the reset
    deep_traffic(waves, 3);
    wait_drained();
    foreach (waves[i])
      pop_all(waves[i]);
    wait_quiet();
  endtask

  task automatic axi_reset_in_spill();
    int waves[$] = '{31, 32};
    bit [31:0] value;
    bit [1:0] resp;

    // Spill area away from zero, so that a configuration lost to the AXI reset would show
    configure_l1(50, 10, 40, 0);
    set_register(REG_SPILL_BASE_LO, 32'h0080_0000);
    set_register(REG_SPILL_STRIDE, 32'h0009_0000);
    set_register(REG_WATERMARK, 32'h0000_0205);
    set_register(REG_PUSH_COUNT, 32'h0000_1000);
    begin
      longint spills_before = l1_spills;
      deep_traffic(waves, 8);
      wait (l1_spills > spills_before + 4);
    end
    fork
      axi_reset(4);
      begin
        bit completed;
        axi_read_checked(REG_SPILL_BASE_LO, value, resp, completed);
      end
    join
    axi_master_wait_after_reset();
    wait_drained();
    wait_quiet();
    check_registers("AXI reset alone in mid-spill");
    foreach (waves[i])
      pop_all(waves[i]);
    wait_quiet();
    check_registers("fills after the AXI reset");
    set_register(REG_SPILL_BASE_LO, 0);
    set_register(REG_SPILL_STRIDE, STRIDE_RESET);
    set_register(REG_WATERMARK, WATERMARK_RESET);
  endtask

  // The first AXI transfer after the AXI reset ends is accepted within three axi_clk cycles
  task automatic axi_master_wait_after_reset();
    bit [31:0] value;
    bit [1:0] resp;
    bit completed;
    longint started = cycle;
    axi_read_checked(REG_ID, value, resp, completed);
    if (!completed || axi_read_accepted - axi_reset_high_edge > 12)
      fail($sformatf("AXI read offered as the AXI reset ended was taken at edge %0d, reset released at edge %0d",
                     axi_read_accepted, axi_reset_high_edge));
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08x after the AXI reset", value));
  endtask

  // A reset in every cycle of a register write and of a register read
  task automatic resets_across_transfers();
    bit [31:0] value;
    bit [1:0] resp;
    bit completed;
    bit [31:0] written;
    bit [31:0] old_value;

    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        bit use_core = kind < 2;
        bit is_write = kind % 2 == 0;
        old_value = 32'h0000_0203;
        set_register(REG_WATERMARK, old_value);
        written = {19'd0, 5'(offset + 1), 3'd0, 5'(offset + 9)};
        axi_write_took = 0;
        axi_read_took = 0;
        wait_cycles($urandom_range(1));
        fork
          begin
            if (is_write)
              axi_write_checked(REG_WATERMARK, written, 4'hF, resp, completed);
            else
              axi_read_checked(REG_WATERMARK, value, resp, completed);
          end
          begin
            if (use_core) begin
              wait_cycles(offset);
              core_reset(4);
            end else begin
              repeat (offset / 2) axi_edge();
              axi_reset(4);
            end
          end
        join
        wait_cycles(12);
        if (!completed && use_core)
          fail($sformatf("register %s cut short by a core reset at offset %0d", is_write ? "write" : "read",
                         offset));

        // Outcome against the reset window, on edges where the logic was in reset from E+2
        if (use_core) begin
          longint in_reset_from = core_reset_low_edge + 2;
          longint in_reset_until = core_reset_high_edge + 2;
          bit [31:0] expected;
          if (is_write) begin
            expected = axi_write_accepted <= in_reset_from ? WATERMARK_RESET : written;
            if (axi_write_accepted > in_reset_from && axi_write_accepted <= in_reset_until)
              fail($sformatf("register write accepted at edge %0d while the core was in reset (%0d to %0d)",
                             axi_write_accepted, in_reset_from, in_reset_until));
          end else begin
            if (axi_read_accepted > in_reset_from && axi_read_accepted <= in_reset_until)
              fail($sformatf("register read accepted at edge %0d while the core was in reset (%0d to %0d)",
                             axi_read_accepted, in_reset_from, in_reset_until));
            if (completed && axi_read_accepted < in_reset_from && value != old_value)
              fail($sformatf("register read accepted before the core reset returned %08x, expected %08x", value,
                             old_value));
            if (completed && axi_read_accepted > in_reset_until && value != WATERMARK_RESET)
              fail($sformatf("register read accepted after the core reset returned %08x, expected %08x", value,
                             WATERMARK_RESET));
            expected = WATERMARK_RESET;
          end
          axi_read(REG_WATERMARK, value, resp);
          if (value != expected)
            fail($sformatf("core reset at offset %0d of a register %s: WATERMARK %08x, expected %08x", offset,
                           is_write ? "write" : "read", value, expected));
        end else begin
          longint low_edge = axi_reset_low_edge;
          axi_read(REG_WATERMARK, value, resp);
          if (is_write) begin
            bit taken_before = axi_write_took && axi_write_accepted < low_edge;
            bit maybe_taken = axi_write_took && axi_write_accepted >= low_edge;
            if (taken_before && value != written)
              fail($sformatf("write accepted before the AXI reset was lost: WATERMARK %08x, expected %08x", value,
                             written));
            if (!axi_write_took && value != old_value)
              fail($sformatf("write never accepted changed WATERMARK to %08x", value));
            if (maybe_taken && value != written && value != old_value)
              fail($sformatf("write during the AXI reset left WATERMARK %08x", value));
          end else if (completed && value != old_value) begin
            fail($sformatf("read across the AXI reset returned %08x, expected %08x", value, old_value));
          end
          model.watermark_high = value[4:0];
          model.watermark_low = value[12:8];
        end
        check_registers($sformatf("after a reset at offset %0d of a transfer", offset));
      end
    end
  endtask

  task automatic test_resets();
    all_waves_empty("after a minimum reset from a random start");

    note("resets: core reset alone in traffic");
    core_reset_in_traffic("core reset alone", 0);
    note("resets: AXI reset alone in mid-spill");
    axi_reset_in_spill();
    note("resets: both resets in traffic");
    core_reset_in_traffic("both resets", 1);
    note("resets: a reset in each cycle of a register transfer");
    resets_across_transfers();

    // AXI reset alone at its minimum, with core traffic running across it
    push_frame(33, 64, 0);
    write_top_frame(33);
    axi_reset(4);
    axi_master_wait_after_reset();
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    check_top_frame(33);
    pop_all(33);
    if (l1_reads_dropped == 0)
      fail("no core reset came while the L1 held reads, so dropping them went untested");
    note($sformatf("resets: %0d core resets, %0d L1 reads dropped", core_reset_entries, l1_reads_dropped));
  endtask

  //--------------------------------------------------------------------------
  // ordering: requests meeting accesses, records and spills
  //--------------------------------------------------------------------------

  // Pop, pop and push of one wave back to back with late records, then the new top checked
  task automatic back_to_back_pops(int wave);
    int sizes[$] = '{24, 40, 8, 56, 16, 72, 32, 128, 48, 64, 96, 80};
    configure_l1(60, 50, 90, 0);
    foreach (sizes[i]) begin
      push_frame(wave, sizes[i], i);
      write_top_frame(wave);
    end
    wait_drained();

    while (model.depth(wave) >= 3) begin
      longint number;
      frame_t frame;
      void'(issue_request(pop_request(wave)));
      void'(issue_request(pop_request(wave)));
      number = issue_request(push_request(wave, 40 + model.depth(wave), 5 + model.depth(wave)));
      wait_accepted(number);

      // The records come after the port writes have settled, so each must
      // win its words, at the new frame's hit-attribute offset
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      for (int lane = 0; lane < 16; lane++)
        queue_hit(wave, lane, random128());
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();

      // Pop then push at once, then the caller underneath
      void'(issue_request(pop_request(wave)));
      number = issue_request(push_request(wave, 20, 3));
      wait_accepted(number);
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      queue_hit(wave, 2, random128());
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_frame(wave);
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
    end
    pop_all(wave);
  endtask

  // A pop then a push while the caller is spilled
  task automatic spilled_caller(int wave);
    configure_l1(50, 20, 60, 0);
    for (int i = 0; i < 4; i++) begin
      longint number;
      push_frame(wave, 128, 64);
      write_top_frame(wave);
      push_frame(wave, 64, 0);
      write_top_frame(wave);
      wait_drained();
      void'(issue_request(pop_request(wave)));
      number = issue_request(push_request(wave, 48 - 8 * i, 0));
      wait_accepted(number);
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();

      // Accesses and hit records right behind the pop wait inside the block
      // until the caller is filled back, and then see its data
      pop_frame(wave);
      check_top_frame(wave);
      for (int lane = 0; lane < 4; lane++)
        queue_hit(wave, 8 * i + lane, random128());
      queue_frame_writes(wave, 8 * i, 16);
      queue_frame_reads(wave, 8 * i, 16);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_frame(wave);
    end
  endtask

  // Writes held at a busy bank while a push of their wave spills the block they write
  task automatic writes_held_at_spill(int wave);
    int others[$];
    configure_l1(100, 3, 10, 0);
    for (int w = 0; w < 15; w++)
      others.push_back(40 + w);
    foreach (others[i]) begin
      push_frame(others[i], 128, 0);
      write_top_frame(others[i]);
    end
    for (int round = 0; round < 6; round++) begin
      int offset = $urandom_range(7) + 8 * round;
      longint number;
      push_frame(wave, 128, 0);
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);

      // All sixteen ports on one bank, the write of this wave among them,
      // and in the same cycle a push that must spill that word's block
      queue_write(0, wave, offset, random64());
      for (int p = 1; p < PORTS; p++)
        queue_write(p, others[p], (offset + 32 * (p % 4)) % 128, random64());
      for (int p = 0; p < PORTS; p++)
        queue_read(p, others[PORTS + p - 1], (offset + 32 * (p % 4)) % 128);
      number = issue_request(push_request(wave, 128, 0));
      wait_accepted(number);
      write_top_frame(wave);
      wait_drained();
      wait_quiet();
      pop_frame(wave);
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_frame(wave);
    end
    foreach (others[i])
      pop_all(others[i]);
  endtask

  // Accesses offered with a push, a stalled push and a resize of their wave
  task automatic accesses_around_requests(int wave);
    configure_l1(30, 20, 60, 0);
    for (int round = 0; round < 8; round++) begin
      longint number;
      push_frame(wave, 128, 0);
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);

      // Writes and reads of offsets valid in both frames, offered each cycle
      // from before the push until well after it is taken
      number = issue_request(round % 2 ? resize_request(wave, -64) : push_request(wave, 64, 0));
      for (int i = 0; i < 24; i++) begin
        for (int p = 0; p < 4; p++) begin
          queue_write(p, wave, (i * 4 + p) % 64, random64());
          queue_read(p + 4, wave, (i * 4 + p + 7) % 64);
        end
        @(posedge core_clk);
      end
      wait_accepted(number);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_frame(wave);
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_all(wave, 0);
    end
    if (same_cycle_accesses == 0)
      fail("no access was accepted in the same cycle as a request of its wave");
    note($sformatf("ordering: %0d accesses accepted in the cycle of a request of their wave", same_cycle_accesses));
  endtask

  // A pop waits for reads held behind a response port that is not ready
  task automatic pop_after_held_reads(int wave);
    configure_l1(100, 3, 10, 0);
    for (int round = 0; round < 4; round++) begin
      longint number;
      push_frame(wave, 32, 0);
      write_top_frame(wave);
      push_frame(wave, 32, 0);
      write_top_frame(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      response_hold[round] = 1'b1;
      for (int i = 0; i < 4 + 2 * round; i++)
        queue_read(round, wave, i);
      wait_cycles(10);
      void'(issue_request(pop_request(wave)));
      number = issue_request(push_request(wave, 32, 0));
      for (int i = 0; i < 12; i++)
        queue_write(4 + i % 4, wave, i, random64());
      wait_cycles(60);
      response_hold[round] = 1'b0;
      wait_accepted(number);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      check_top_frame(wave);
      wait_drained();
      pop_all(wave);
    end
  endtask

  // Background spill leaves the top frame alone, so its writes stay put
  task automatic background_spill_top(int wave);
    configure_l1(60, 5, 30, 0);
    background_spill(1, 2, 1);
    push_frame(wave, 64, 0);
    write_top_frame(wave);
    push_frame(wave, 128, 0);
    for (int i = 0; i < 5; i++) begin
      write_top_frame(wave);
      wait_drained();
    end
    wait_quiet();
    check_top_frame(wave);
    wait_drained();
    push_frame(wave, 16, 0);
    push_frame(wave, 16, 0);
    push_frame(wave, 16, 0);
    for (int i = 0; i < 5; i++) begin
      write_top_frame(wave);
      wait_drained();
    end
    wait_quiet();
    check_top_frame(wave);
    wait_drained();
    pop_all(wave);
    background_spill(0);
  endtask

  task automatic test_ordering();
    back_to_back_pops(11);
    if (record_pops == 0)
      fail("no pop found its caller's record in the L1, so late records went untested");
    note($sformatf("ordering: %0d pops needed a record from the L1", record_pops));
    spilled_caller(12);
    writes_held_at_spill(13);
    accesses_around_requests(14);
    pop_after_held_reads(16);
    background_spill_top(17);
    wait_quiet();
    check_registers("ordering");
  endtask

  //--------------------------------------------------------------------------
  // banks: 128-word frames, spill and fill, and regions taken back
  //--------------------------------------------------------------------------

  // Below 32 banks: the region of an idle wave goes to another wave, whose
  // words then fill those rows. The idle wave's reads wait for a region and
  // the fill of its top frame, and return its own words.
  task automatic directed_region_taken();
    int owner = 0;
    int taker = model.regions;
    int fillers[$];
    longint checked = directed_checked;
    longint spills_before;
    configure_l1(100, 3, 20, 0);
    push_frame(owner, 128, 0);
    write_top_marked(owner);
    wait_quiet();

    // The owner idles for two 256-cycle periods, then every other region gets a wave
    wait_cycles(600);
    for (int w = 1; w < taker; w++)
      fillers.push_back(w);
    push_frames(fillers, 128, 0);
    wait_quiet();
    spills_before = top_spills_of.exists(owner) ? top_spills_of[owner] : 0;
    push_frame(taker, 128, 0);
    write_top_marked(taker);
    read_top_marked(owner);
    wait_drained();
    wait_quiet();
    if ((top_spills_of.exists(owner) ? top_spills_of[owner] : 0) == spills_before)
      fail($sformatf("directed region: wave %0d kept its region when wave %0d pushed", owner, taker));

    // Either those reads or these find the owner without a region
    read_top_marked(owner);
    read_top_marked(taker);
    wait_drained();
    expect_checked(checked, 3 * 128, "directed region");
    pop_frame(owner);
    pop_frame(taker);
    pop_frames(fillers);
    wait_quiet();
  endtask

  task automatic test_banks();
    int waves[$];
    int used = model.regions + 8;
    bit [31:0] geometry;
    bit [1:0] resp;

    axi_read(REG_GEOMETRY, geometry, resp);
    if (geometry != model.geometry())
      fail($sformatf("GEOMETRY reads %08x, expected %08x for %0d banks", geometry, model.geometry(),
                     banks_expected));
    top_may_spill = model.regions < WAVES;
    if (model.regions < WAVES)
      directed_region_taken();
    if (used > WAVES)
      used = WAVES;
    configure_l1(70, 3, 30, 0);

    // More waves than regions: each push takes a region back from an idle wave
    for (int w = 0; w < used; w++)
      waves.push_back(w);
    foreach (waves[i]) begin
      push_frame(waves[i], 128, 0);
      write_top_frame(waves[i]);
    end
    wait_drained();
    wait_quiet();

    // Each wave reads its own data back, even where its region went to another wave
    foreach (waves[i]) begin
      check_top_frame(waves[i]);
      wait_drained();
    end
    for (int i = waves.size() - 1; i >= 0; i -= 3) begin
      check_top_frame(waves[i]);
      wait_drained();
    end

    // Deep stacks of full frames
    for (int level = 0; level < 4; level++)
      foreach (waves[i])
        if (i < 3) begin
          push_frame(waves[i], 128 - 8 * level + (level % 2), 2);
          write_top_frame(waves[i]);
          wait_drained();
        end
    foreach (waves[i])
      pop_all(waves[i]);
    wait_quiet();
    check_registers("banks");
  endtask

  //--------------------------------------------------------------------------
  // directed: order, spill and reset cases checked word for word
  //--------------------------------------------------------------------------

  int next_mark = 1;

  function automatic int new_mark();
    return next_mark++;
  endfunction

  function automatic void write_marked(int wave, int first, int count);
    for (int offset = first; offset < first + count; offset++)
      queue_write(offset % PORTS, wave, offset, random64(), new_mark());
  endfunction

  function automatic void read_marked(int wave, int first, int count);
    for (int offset = first; offset < first + count; offset++)
      queue_read(offset % PORTS, wave, offset, 0, new_mark());
  endfunction

  function automatic void write_top_marked(int wave);
    write_marked(wave, 0, model.top_frame(wave).size);
  endfunction

  function automatic void read_top_marked(int wave);
    read_marked(wave, 0, model.top_frame(wave).size);
  endfunction

  function automatic longint mark_cycle(int mark);
    return marked_cycles.exists(mark) ? marked_cycles[mark] : -1;
  endfunction

  function automatic void expect_checked(longint start, int count, string what);
    if (directed_checked - start < count)
      fail($sformatf("%s: %0d reads checked word for word, expected %0d", what, directed_checked - start, count));
  endfunction

  // Writes to a frame that is being filled back, while part of it is in the
  // L1, must survive a second spill over the same region positions
  task automatic directed_spilled_top(int wave);
    longint checked = directed_checked;
    int first_write;
    configure_l1(80, 20, 50, 0);
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_drained();

    // The callee spills the lower half of the caller
    push_frame(wave, 64, 0);
    write_top_marked(wave);
    wait_quiet();
    if (model.link[wave].spill_mark == 0)
      fail("directed spill: the callee spilled no block of its caller");

    // Writes right behind the pop wait for the fill of the lower half
    pop_frame(wave);
    first_write = next_mark;
    for (int offset = 0; offset < 128; offset++)
      if (offset % 3 != 0)
        queue_write(offset % PORTS, wave, offset, random64(), new_mark());
    wait_drained();
    if (mark_cycle(first_write) < 0 || !last_block_return.exists(wave)
        || mark_cycle(first_write) > last_block_return[wave])
      fail("directed spill: no write was accepted while the caller was filled back");
    wait_cycles(SETTLE_CYCLES);

    // A full callee reuses every position of the caller, then the caller comes back
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_quiet();
    pop_frame(wave);
    read_top_marked(wave);
    wait_drained();
    expect_checked(checked, 128, "directed spill");
    pop_frame(wave);
  endtask

  // Accesses around a push and a pop act on the frame that was on top when
  // they were accepted, even when a bank conflict holds them
  task automatic directed_access_order(int wave);
    int others[$];
    longint checked = directed_checked;
    bit [31:0] conflicts_start;
    bit [31:0] conflicts_end;
    longint number;
    longint request_cycle;
    int ahead_of_push, with_push, after_push, after_push_high;
    int read_with_pop, read_after_pop, write_with_pop, write_after_pop;
    configure_l1(100, 3, 10, 0);
    for (int i = 0; i < 15; i++)
      others.push_back(40 + i);
    push_frames(others, 128, 0);
    push_frame(wave, 64, 0);
    write_top_marked(wave);
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    read_conflicts(conflicts_start);

    // Hit records and fifteen ports keep the bank of words 5 and 37 busy
    for (int i = 0; i < 8; i++)
      queue_hit(others[i], i % 2 ? 18 : 2, random128());
    for (int round = 0; round < 3; round++) begin
      for (int p = 1; p < PORTS; p++)
        queue_write(p, others[p], 5 + 32 * ((round + p) % 4), random64());
      for (int p = 0; p < PORTS; p++)
        queue_read(p, others[8 + p % 7], 5 + 32 * ((round + p) % 4));
    end
    @(posedge core_clk);
    ahead_of_push = new_mark();
    queue_write(0, wave, 5, random64(), ahead_of_push);
    @(posedge core_clk);
    number = issue_request(push_request(wave, 64, 0));
    with_push = new_mark();
    queue_write(0, wave, 37, random64(), with_push);
    after_push = new_mark();
    queue_write(0, wave, 5, random64(), after_push);
    after_push_high = new_mark();
    queue_write(0, wave, 37, random64(), after_push_high);
    wait_accepted(number);
    wait_drained();
    request_cycle = request_cycles[number];
    read_conflicts(conflicts_end);
    if (!(mark_cycle(ahead_of_push) < request_cycle && mark_cycle(with_push) == request_cycle
          && mark_cycle(after_push) > request_cycle && mark_cycle(after_push_high) > request_cycle))
      fail($sformatf("directed order: writes accepted at %0d, %0d, %0d and %0d around a push at %0d",
                     mark_cycle(ahead_of_push), mark_cycle(with_push), mark_cycle(after_push),
                     mark_cycle(after_push_high), request_cycle));
    if (conflicts_end == conflicts_start)
      fail("directed order: no bank conflict held the writes around the push");
    wait_cycles(SETTLE_CYCLES);
    queue_read(0, wave, 5, 0, new_mark());
    queue_read(1, wave, 37, 0, new_mark());
    wait_drained();

    // Reads and writes offered with a pop and one cycle after it
    write_top_marked(wave);
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    number = issue_request(pop_request(wave));
    read_with_pop = new_mark();
    queue_read(2, wave, 10, 0, read_with_pop);
    read_after_pop = new_mark();
    queue_read(2, wave, 10, 0, read_after_pop);
    write_with_pop = new_mark();
    queue_write(3, wave, 11, random64(), write_with_pop);
    write_after_pop = new_mark();
    queue_write(3, wave, 12, random64(), write_after_pop);
    wait_accepted(number);
    wait_drained();
    request_cycle = request_cycles[number];
    if (!(mark_cycle(read_with_pop) == request_cycle && mark_cycle(write_with_pop) == request_cycle
          && mark_cycle(read_after_pop) > request_cycle && mark_cycle(write_after_pop) > request_cycle))
      fail($sformatf("directed order: accesses accepted at %0d, %0d, %0d and %0d around a pop at %0d",
                     mark_cycle(read_with_pop), mark_cycle(write_with_pop), mark_cycle(read_after_pop),
                     mark_cycle(write_after_pop), request_cycle));
    wait_cycles(SETTLE_CYCLES);
    read_marked(wave, 0, 64);
    wait_drained();
    expect_checked(checked, 2 + 2 + 64, "directed order");
    pop_frame(wave);
    pop_frames(others);
  endtask

  // Reads accepted before a pop return the popped frame's words although
  // their responses are held back while the pop and a new push go on. Every
  // read port takes two rounds, four requests apart.
  task automatic directed_held_reads(int wave);
    configure_l1(100, 3, 10, 0);
    for (int round = 0; round < 2 * PORTS; round++) begin
      longint checked = directed_checked;
      int first_read = next_mark;
      int port = round / 2;
      int accepted = 0;
      longint number;
      longint release_cycle;
      push_frame(wave, 32, 0);
      write_top_marked(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);

      response_hold[port] = 1'b1;
      for (int i = 0; i < 6; i++)
        queue_read(port, wave, i, 0, new_mark());
      wait_cycles(20);
      for (int i = 0; i < 6; i++)
        if (mark_cycle(first_read + i) >= 0)
          accepted++;
      if (accepted < 5)
        fail($sformatf("directed held reads: only %0d reads accepted on port %0d with the responses held", accepted,
                       port));
      void'(issue_request(pop_request(wave)));
      number = issue_request(push_request(wave, 32, 0));
      wait_accepted(number);
      write_marked(wave, 0, 32);
      wait_cycles(80);
      release_cycle = cycle;
      response_hold[port] = 1'b0;
      if (request_cycles[number] >= release_cycle)
        fail("directed held reads: the pop and push were not accepted while the responses were held");
      wait_drained();
      expect_checked(checked, 6, "directed held reads");
      wait_cycles(SETTLE_CYCLES);
      read_top_marked(wave);
      wait_drained();
      pop_frame(wave);
    end
  endtask

  // Pop, pop and push while the callers' records come back late from the L1
  task automatic directed_late_record(int wave);
    int sizes[$] = '{40, 24, 56, 16, 72, 32, 48, 8, 64, 24, 40, 16};
    longint checked = directed_checked;
    longint records_before;
    longint number;
    longint push_cycle;
    configure_l1(100, 100, 140, 0);
    foreach (sizes[i]) begin
      push_frame(wave, sizes[i], 2 * i + 1);
      write_top_marked(wave);
      wait_drained();
    end
    for (int i = 0; i < 7; i++)
      pop_frame(wave);
    wait_quiet();
    if (model.link[wave].record_mark < model.depth(wave) - 1)
      fail($sformatf("directed late record: %0d records in the L1 at depth %0d", model.link[wave].record_mark,
                     model.depth(wave)));

    records_before = record_reads_of.exists(wave) ? record_reads_of[wave] : 0;
    void'(issue_request(pop_request(wave)));
    void'(issue_request(pop_request(wave)));
    number = issue_request(push_request(wave, 64, 29));
    wait_accepted(number);
    push_cycle = request_cycles[number];

    // Hit records at offset 29 and writes around them, into the pushed frame
    for (int lane = 0; lane < 16; lane++)
      queue_hit(wave, lane, random128(), new_mark());
    write_marked(wave, 0, 29);
    write_marked(wave, 61, 3);
    wait_drained();
    wait_quiet();
    if ((record_reads_of.exists(wave) ? record_reads_of[wave] : 0) - records_before < 2)
      fail("directed late record: the two pops read fewer than two records from the L1");
    if (!last_record_return.exists(wave) || last_record_return[wave] <= push_cycle)
      fail("directed late record: no record came back after the push was accepted");
    wait_cycles(SETTLE_CYCLES);
    read_top_marked(wave);
    wait_drained();
    expect_checked(checked, 64, "directed late record");

    // The callers underneath come back as they were written
    while (model.depth(wave) != 0) begin
      pop_frame(wave);
      if (model.depth(wave) != 0) begin
        read_top_marked(wave);
        wait_drained();
      end
    end
    expect_checked(checked, 64 + 56 + 24 + 40, "directed late record callers");
  endtask

  // Fill reads outstanding at a core reset, the L1 answering during the
  // reset: the next fills after it get their own lines
  task automatic directed_reset_late_answers(int wave);
    longint checked;
    longint answers_before = late_answers_offered;
    int waited = 0;
    int reader = wave + 1;
    push_frame(reader, 128, 0);
    write_top_frame(reader);
    wait_drained();
    // A fixed latency, so that the answers come on consecutive cycles
    configure_l1(100, 60, 60, 0);
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_drained();
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_quiet();

    // Reads on every bank right up to the reset, none of which may answer after it
    for (int i = 0; i < 8 * 128; i++)
      queue_read(i % PORTS, reader, i % 128);
    void'(issue_request(pop_request(wave)));
    // The reset starts as the first answer is due
    while ((l1_reads.size() < 4 || l1_reads[0].due > cycle + 1) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (l1_reads.size() < 4)
      fail("directed reset: the fill had fewer than four reads in the L1");
    l1_discard_delay = 3;
    core_reset(4);
    flush_drivers();
    wait (core_reset_high_edge > core_reset_low_edge);
    l1_discard_delay = 0;
    if (late_answers_offered == answers_before)
      fail("directed reset: the L1 offered no answer while the core reset was low");
    wait_cycles(4);

    // Right away a frame spilled and filled back
    checked = directed_checked;
    configure_l1(100, 2, 6, 0);
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_drained();
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    pop_frame(wave);
    read_top_marked(wave);
    wait_drained();
    expect_checked(checked, 128, "directed reset");
    pop_frame(wave);
    wait_quiet();
    check_registers("directed reset");
  endtask

  // One read port and one write port at a time take an access with each of
  // 32 requests and one right behind it. The one behind is younger than the
  // request and must not hold it.
  task automatic directed_younger_accesses(int wave);
    longint number;
    configure_l1(100, 3, 10, 0);
    push_frame(wave, 64, 0);
    write_top_marked(wave);
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    for (int round = 0; round < 32; round++) begin
      int read_port = (round / 2) % PORTS;
      int write_port = (round / 2 + 3) % PORTS;
      if (round % 2 == 0)
        number = issue_request(push_request(wave, 16, 0));
      else
        number = issue_request(pop_request(wave));
      queue_read(read_port, wave, round % 16, 0, new_mark());
      queue_read(read_port, wave, round % 16, 0, new_mark());
      queue_write(write_port, wave, 15 - round % 16, random64(), new_mark());
      queue_write(write_port, wave, 15 - round % 16, random64(), new_mark());
      wait_accepted(number);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
    end
    pop_frame(wave);

    // A push that waits for its spills, with a read and a write accepted in
    // its cycle, a read and a write right behind it, and a pop right behind
    // those. The pop must wait for the accesses that wait for the push.
    configure_l1(20, 20, 40, 0);
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_drained();
    wait_cycles(SETTLE_CYCLES);
    for (int round = 0; round < 4 * PORTS; round++) begin
      int port = round / 4;
      int offset = (5 * round) % 128;
      number = issue_request(push_request(wave, 128, 0));
      queue_read(port, wave, offset, 0, new_mark());
      queue_read(port, wave, offset);
      queue_write((port + 3) % PORTS, wave, (offset + 1) % 128, random64(), new_mark());
      queue_write((port + 3) % PORTS, wave, (offset + 1) % 128, random64());
      number = issue_request(pop_request(wave));
      wait_accepted(number);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      queue_read(port, wave, offset, 0, new_mark());
      queue_read(port, wave, (offset + 1) % 128, 0, new_mark());
      wait_drained();
    end
    pop_frame(wave);
  endtask

  // A pop whose caller has blocks in the L1, and a push right behind it that
  // needs room. Writes into the pushed frame wait for the fill and for the
  // spill, and a hit record on the same words comes long after them but before
  // the push applies. The push releases both, so either may land last.
  task automatic directed_writes_behind_fill(int wave);
    longint checked = directed_checked;
    longint number;
    longint last_write;
    longint hit_cycle;
    longint fill_end;
    configure_l1(100, 3, 10, 0);
    push_frame(wave, 128, 0);
    write_top_marked(wave);
    wait_drained();
    push_frame(wave, 64, 0);
    write_top_marked(wave);
    wait_quiet();
    if (model.link[wave].spill_mark == 0)
      fail("directed fill and hit: the callee spilled no block of its caller");

    // The fill takes longer than a write needs to settle
    configure_l1(100, 300, 300, 0);
    void'(issue_request(pop_request(wave)));
    number = issue_request(push_request(wave, 32, 6));
    wait_accepted(number);
    for (int offset = 0; offset < 32; offset++)
      if (offset >= 6 && offset < 10)
        queue_write(offset % PORTS, wave, offset, random64());
      else
        queue_write(offset % PORTS, wave, offset, random64(), new_mark());
    wait_drained();
    last_write = mark_cycle(next_mark - 1);
    wait_cycles(SETTLE_CYCLES + 8);
    queue_hit(wave, 0, random128());
    queue_hit(wave, 1, random128());
    wait_drained();
    hit_cycle = last_hit_accept;
    wait_quiet();
    fill_end = last_block_return.exists(wave) ? last_block_return[wave] : -1;
    if (last_write < 0 || hit_cycle < last_write + SETTLE_CYCLES || hit_cycle >= fill_end)
      fail($sformatf("directed fill and hit: writes at %0d and hit records at %0d, the caller filled back by %0d",
                     last_write, hit_cycle, fill_end));
    note($sformatf("directed fill and hit: writes at %0d, hit records at %0d, caller filled back by %0d", last_write,
                   hit_cycle, fill_end));

    // Words 6 to 9 may hold the write or the hit record, the others their write
    configure_l1(100, 3, 10, 0);
    wait_cycles(SETTLE_CYCLES);
    for (int offset = 0; offset < 32; offset++)
      if (offset >= 6 && offset < 10)
        queue_read(offset % PORTS, wave, offset);
      else
        queue_read(offset % PORTS, wave, offset, 0, new_mark());
    wait_drained();
    expect_checked(checked, 28, "directed fill and hit");

    // The caller, spilled twice over the same region positions, comes back whole
    pop_frame(wave);
    read_top_marked(wave);
    wait_drained();
    expect_checked(checked, 28 + 128, "directed fill and hit caller");
    pop_frame(wave);
  endtask

  // Dropped requests between a push and a pop of one wave. Each takes a
  // sequence number, so a read accepted right behind each drop is released,
  // and the caller's record comes back under the tag that the pop gave it.
  task automatic directed_drop_sequence(int wave);
    longint checked = directed_checked;
    bit [63:0] dropped[$];
    longint number;
    dropped.push_back(push_request(wave, 200, 0));
    dropped.push_back(resize_request(wave, 120));
    dropped.push_back((64'(wave) << 2) | 64'h3);
    dropped.push_back(pop_request(wave) | (64'h1 << 40));
    configure_l1(100, 3, 10, 0);
    push_frame(wave, 40, 3);
    write_top_marked(wave);
    wait_drained();
    for (int round = 0; round < 3; round++) begin
      push_frame(wave, 16 + 8 * round, 0);
      write_top_marked(wave);
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      foreach (dropped[i]) begin
        number = issue_request(dropped[i]);
        wait_accepted(number);
        queue_read(i % PORTS, wave, i, 0, new_mark());
      end
      pop_frame(wave);
      queue_hit(wave, round, random128(), new_mark());
      wait_drained();
      wait_cycles(SETTLE_CYCLES);
      read_top_marked(wave);
      wait_drained();
    end
    expect_checked(checked, 3 * (4 + 40), "directed drop sequence");
    pop_frame(wave);
  endtask

  task automatic test_directed();
    directed_drop_sequence(24);
    directed_writes_behind_fill(23);
    directed_spilled_top(21);
    directed_younger_accesses(22);
    directed_access_order(5);
    directed_held_reads(6);
    directed_late_record(7);
    wait_quiet();
    check_registers("directed");
    directed_reset_late_answers(8);
    note($sformatf("directed: %0d reads checked word for word, %0d reads of unwritten words", directed_checked,
                   directed_unknown));
  endtask
