// Further cases, run after the main task of the runs named in added_cases()

  //--------------------------------------------------------------------------
  // A frame record corrupted in the L1
  //--------------------------------------------------------------------------

  // A record that comes back with l1_rsp_error is taken as it came. Here the
  // record of the deepest frame returns with base 8,190 blocks, so a resize of
  // that frame to 128 words runs past the top of 65,536 words and must be
  // dropped as an overflow. The model does not follow a stack restored from a
  // corrupted record, so a core reset ends the case.
  task automatic corrupted_record_base(int wave);
    bit [31:0] status;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [1:0] resp;
    longint spills_before;

    configure_l1(100, 2, 6, 0);
    for (int level = 0; level < 9; level++)
      push_frame(wave, 8, 0);
    wait_quiet();
    if (model.link[wave].record_mark == 0)
      fail("corrupted record: nine frames left no record in the L1");
    corrupt_record_wave = wave;
    corrupt_record_bits = 16'hFFF0;
    for (int level = 0; level < 8; level++)
      pop_frame(wave);
    wait_quiet();
    if (corrupt_record_wave >= 0)
      fail("corrupted record: the record of the deepest frame was not read from the L1");

    axi_read(REG_DROP_COUNT, drops_before, resp);
    spills_before = l1_spills;
    resize_frame(wave, 120);
    wait_cycles(64);
    axi_read(REG_ERROR_STATUS, status, resp);
    axi_read(REG_DROP_COUNT, drops_after, resp);
    if (!status[FLAG_REQ_OVERFLOW] || drops_after != drops_before + 1 || l1_spills != spills_before)
      fail($sformatf("corrupted record: resize past the top gave ERROR_STATUS %02x, DROP_COUNT %0d to %0d, %0d spills",
                     status, drops_before, drops_after, l1_spills - spills_before));

    core_reset(4);
    flush_drivers();
    wait (core_reset_high_edge > core_reset_low_edge);
    wait_cycles(8);
    wait_quiet();
    check_registers("core reset after a corrupted record");
  endtask

  //--------------------------------------------------------------------------
  // A pop behind an access that waits for a fill
  //--------------------------------------------------------------------------

  // Two callees are popped while their callers are in the L1, the first
  // wave's caller is filled back first. One access of the first wave's caller
  // waits in a port queue at the given place among three of the second wave,
  // which wait for the second fill. A pop of the first caller follows. It must
  // wait until that access has its address, because once it applies the frame
  // copy has left the access's generation and the access would wait for good.
  task automatic pop_behind_waiting_access(int wave, int other, int port, bit write, int place);
    longint number;
    longint taken_before;
    longint fills_before;
    int waited = 0;

    configure_l1(100, 2, 6, 0);
    push_frame(wave, 128, 0);
    push_frame(other, 128, 0);
    wait_quiet();
    configure_l1(100, 60, 80, 0);
    fills_before = l1_fills;
    pop_frame(wave);
    pop_frame(other);

    taken_before = write ? writes_accepted : reads_accepted;
    for (int i = 0; i < 4; i++) begin
      int target = i == place ? wave : other;
      if (write)
        queue_write(port, target, 32 * i + port, random64());
      else
        queue_read(port, target, 32 * i + port);
    end
    while ((write ? writes_accepted : reads_accepted) < taken_before + 4 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    number = issue_request(pop_request(wave));
    wait_accepted(number);
    if ((write ? writes_accepted : reads_accepted) < taken_before + 4)
      fail($sformatf("pop behind a waiting access: port %0d took fewer than four accesses before the pop", port));
    wait_quiet();
    if (l1_fills == fills_before || !last_block_return.exists(wave) || last_block_return[wave] <= request_cycles[number])
      fail($sformatf("pop behind a waiting access: the caller was filled back before the pop on port %0d came",
                     port));

    // The caller again, for the next round
    configure_l1(100, 2, 6, 0);
    push_frame(wave, 128, 0);
    write_top_frame(wave);
    wait_drained();
  endtask

  // Every place in the queue of every read and write port, twice. Every round
  // takes four requests of the wave, so the pop's generation modulo 8 differs
  // by four between the two rounds of a place.
  task automatic pops_behind_waiting_accesses(int wave, int other);
    configure_l1(100, 2, 6, 0);
    push_frame(wave, 8, 0);
    push_frame(wave, 128, 0);
    write_top_frame(wave);
    push_frame(other, 128, 0);
    write_top_frame(other);
    wait_drained();
    for (int port = 0; port < PORTS; port++)
      for (int write = 0; write < 2; write++)
        for (int place = 0; place < 4; place++)
          for (int round = 0; round < 2; round++)
            pop_behind_waiting_access(wave, other, port, write[0], place);
    wait_cycles(SETTLE_CYCLES);
    check_top_frame(wave);
    check_top_frame(other);
    wait_drained();
    pop_all(wave);
    pop_all(other);
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------
  // Resets from random traffic, and both resets across register transfers
  //--------------------------------------------------------------------------

  // Random traffic on twelve waves, then the core reset, the AXI reset or both
  // at their minimum length, offers as the reset ends, and every stack checked
  task automatic reset_from_random_traffic(int kind);
    string label = kind == 0 ? "core reset" : kind == 1 ? "AXI reset" : "both resets";
    int waves[$];
    int steps = $urandom_range(400, 100);
    bit [31:0] value;
    bit [1:0] resp;
    bit completed;

    for (int i = 0; i < 12; i++)
      waves.push_back((i * 5 + seed + kind) % 32);
    configure_l1(70, 2, 40, 2);
    response_ready_pct = 75;
    for (int step = 0; step < steps; step++) begin
      if (request_queue.size() < 2 && chance(12))
        random_request(waves);
      for (int p = 0; p < PORTS; p++) begin
        if (read_queue[p].size() < 3 && chance(60))
          random_access(waves, p, 0);
        if (write_queue[p].size() < 3 && chance(60))
          random_access(waves, p, 1);
      end
      if (hit_queue.size() < 3 && chance(30))
        queue_hit(waves[$urandom_range(waves.size() - 1)], $urandom_range(31), random128());
      @(posedge core_clk);
    end

    case (kind)
      0: core_reset(4);
      1: fork
        axi_reset(4);
        axi_read_checked(REG_WATERMARK, value, resp, completed);
      join
      default: both_resets(4);
    endcase
    if (kind != 1) begin
      flush_drivers();
      wait (core_reset_high_edge > core_reset_low_edge);
    end
    if (kind == 0)
      first_cycle_offers(core_reset_high_edge);
    else if (kind == 1)
      axi_master_wait_after_reset();
    else
      fork
        first_cycle_offers(core_reset_high_edge);
        axi_master_wait_after_reset();
      join
    note($sformatf("resets: %s at minimum length after %0d cycles of random traffic", label, steps));

    response_ready_pct = 100;
    configure_l1(100, 2, 6, 0);
    wait_quiet();
    check_registers({label, " from random traffic"});
    foreach (waves[i])
      check_top_frame(waves[i]);
    wait_drained();
    foreach (waves[i])
      pop_all(waves[i]);
    pop_all(50, 0);
    all_waves_empty({label, " from random traffic: stacks empty"});
  endtask

  // Both resets asserted together in each of 12 core_clk cycles of a register
  // write and of a register read, and held for four axi_clk edges. The core
  // registers leave reset on the core's own edges, so a transfer accepted just
  // before the AXI reset may still see the reset value.
  task automatic both_resets_across_transfers();
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit is_write = kind == 0;
        bit [31:0] old_value = 32'h0000_0203;
        bit [31:0] written = {19'd0, 5'(offset + 1), 3'd0, 5'(offset + 9)};
        bit [31:0] expected;
        bit [31:0] value;
        bit [1:0] resp;
        bit completed;
        longint in_reset_from;
        longint in_reset_until;

        set_register(REG_WATERMARK, old_value);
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
            wait_cycles(offset);
            core_rst_n <= 1'b0;
            axi_rst_n <= 1'b0;
            repeat (4) axi_edge();
            core_rst_n <= 1'b1;
            axi_rst_n <= 1'b1;
          end
        join
        wait_cycles(12);

        // Edges at which the core registers were held in reset
        in_reset_from = core_reset_low_edge + 2;
        in_reset_until = core_reset_high_edge + 2;
        if (is_write) begin
          expected = axi_write_took && axi_write_accepted > in_reset_until ? written : WATERMARK_RESET;
          if (axi_write_took && axi_write_accepted > in_reset_from && axi_write_accepted <= in_reset_until)
            fail($sformatf("register write accepted at edge %0d while the core was in reset (%0d to %0d)",
                           axi_write_accepted, in_reset_from, in_reset_until));
        end else begin
          expected = WATERMARK_RESET;
          if (axi_read_took && axi_read_accepted > in_reset_from && axi_read_accepted <= in_reset_until)
            fail($sformatf("register read accepted at edge %0d while the core was in reset (%0d to %0d)",
                           axi_read_accepted, in_reset_from, in_reset_until));
          if (completed && axi_read_accepted < in_reset_from && value != old_value)
            fail($sformatf("read accepted before both resets at offset %0d returned %08x, expected %08x", offset,
                           value, old_value));
          if (completed && axi_read_accepted > in_reset_until && value != WATERMARK_RESET)
            fail($sformatf("read accepted after both resets at offset %0d returned %08x, expected %08x", offset,
                           value, WATERMARK_RESET));
        end
        axi_read(REG_WATERMARK, value, resp);
        if (value != expected)
          fail($sformatf("both resets at offset %0d of a register %s: WATERMARK %08x, expected %08x", offset,
                         is_write ? "write" : "read", value, expected));
        check_registers($sformatf("after both resets at offset %0d of a transfer", offset));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Sixteen ports on one bank over many rounds
  //--------------------------------------------------------------------------

  // The ports take their grants from a copy of each bank arbiter, which keeps
  // its own round-robin state. We keep eight writes and eight reads of
  // different words of one bank offered in every cycle, so that a bank whose
  // state drifts from its copy's serves another port than the granted one.
  // The granted read then returns a wrong word, or the granted write is lost
  // and the read-back at the end shows it. Four 128-word frames hold 16 words
  // of every bank at 32 banks.
  task automatic ports_meet_at_bank(int bank, int waves[$], int rounds);
    int word_wave[$];
    int word_offset[$];
    int target = bank % model.banks;
    longint reads_before;
    longint writes_before;

    configure_l1(100, 2, 6, 0);
    foreach (waves[i]) begin
      frame_t frame;
      push_frame(waves[i], 128, 0);
      write_top_frame(waves[i]);
      frame = model.top_frame(waves[i]);
      for (int offset = 0; offset < frame.size; offset++)
        if ((frame.base + offset) % model.region_words % model.banks == target) begin
          word_wave.push_back(waves[i]);
          word_offset.push_back(offset);
        end
    end
    if (word_wave.size() < 2 * PORTS)
      fail($sformatf("ports at bank %0d: only %0d words of the bank in the frames", target, word_wave.size()));
    wait_drained();
    wait_cycles(SETTLE_CYCLES);

    // Each round writes one half of the words and reads the other, and the
    // halves swap every round. The ports move over the words from round to round.
    reads_before = reads_accepted;
    writes_before = writes_accepted;
    for (int round = 0; round < rounds && word_wave.size() >= 2 * PORTS; round++) begin
      int written = (round % 2) * PORTS;
      int read = PORTS - written;
      for (int p = 0; p < PORTS; p++) begin
        int write_word = written + (p + round) % PORTS;
        int read_word = read + (p + 3 * round) % PORTS;
        queue_write(p, word_wave[write_word], word_offset[write_word], random64());
        queue_read(p, word_wave[read_word], word_offset[read_word]);
      end
    end
    wait_drained();
    if (reads_accepted - reads_before != rounds * PORTS || writes_accepted - writes_before != rounds * PORTS)
      fail($sformatf("ports at bank %0d: %0d reads and %0d writes accepted, expected %0d each", target,
                     reads_accepted - reads_before, writes_accepted - writes_before, rounds * PORTS));

    // Every word read back, then the frames go
    wait_cycles(SETTLE_CYCLES);
    foreach (waves[i])
      check_top_frame(waves[i]);
    wait_drained();
    foreach (waves[i])
      pop_frame(waves[i]);
    wait_quiet();
    note($sformatf("ports at bank %0d: %0d rounds of eight reads and eight writes", target, rounds));
  endtask

  //--------------------------------------------------------------------------
  // Frame-copy updates owed after a restore, at every distance of the search
  //--------------------------------------------------------------------------

  // A restore from the link table leaves the wave's frame copy to an update
  // that the background reader sends later. The reader looks for owed waves
  // from the one after the last wave it sent, and in quiet traffic nothing
  // else moves that start, so one wave whose update the search misses waits
  // for good. We send one update of wave first, which leaves the search
  // starting at first + 1, then let wave second alone owe one at
  // distance second - first - 1. A distance of 63 means the same wave twice.

  // The reads answer within about 20 cycles. The limit stays far below
  // READ_AGE_LIMIT, so that a missed update is reported here first.
  localparam int OWED_ANSWER_LIMIT = 200;

  longint owed_answer_max = 0;
  int owed_start = -1;

  // A pop, then a marked read of the caller's word accepted behind it. The
  // read waits at its port until the caller's update reaches the frame copy.
  // The distance in the message holds for quiet traffic only, where the last
  // update that the search sent was our own.
  task automatic read_behind_pop(int wave, int offset, string label, output bit answered);
    longint checked = directed_checked;
    longint popped;
    longint waited;
    string distance = owed_start < 0 ? "unknown" : $sformatf("%0d", (wave - owed_start + WAVES) % WAVES);
    pop_frame(wave);
    popped = cycle;
    queue_read(offset % PORTS, wave, offset, 0, new_mark());
    while (directed_checked == checked && cycle - popped < OWED_ANSWER_LIMIT)
      @(posedge core_clk);
    waited = cycle - popped;
    answered = directed_checked > checked;
    if (!answered)
      fail($sformatf("%s: read of wave %0d word %0d accepted behind its pop got no answer within %0d cycles, so the update owed at distance %s from the start of the search was never sent",
                     label, wave, offset, OWED_ANSWER_LIMIT, distance));
    else if (waited > owed_answer_max)
      owed_answer_max = waited;
    owed_start = (wave + 1) % WAVES;
  endtask

  task automatic owed_update_at(int first, int second, int distance, output bit answered);
    string label = $sformatf("owed updates, step %0d", distance);
    int first_offset = distance % 8;
    int second_offset = (distance + 4) % 8;

    if (model.depth(first) != 0 || model.depth(second) != 0)
      fail($sformatf("%s: waves %0d and %0d not empty at the start", label, first, second));

    // Callers with one marked word each, and a callee on each
    push_frame(second, 8, 0);
    write_marked(second, second_offset, 1);
    wait_drained();
    push_frame(first, 8, 0);
    write_marked(first, first_offset, 1);
    wait_drained();
    push_frame(first, 8, 0);
    if (second != first)
      push_frame(second, 8, 0);
    wait_cycles(16);

    read_behind_pop(first, first_offset, label, answered);
    if (answered)
      read_behind_pop(second, second_offset, label, answered);
    if (!answered)
      return;

    pop_all(first, 0);
    pop_all(second, 0);
  endtask

  task automatic owed_updates_every_distance();
    longint checked = directed_checked;
    bit answered;
    configure_l1(100, 2, 6, 0);
    wait_quiet();
    for (int distance = 0; distance < WAVES; distance++) begin
      int first = distance < 32 ? 40 : 8;
      int second = (first + 1 + distance) % WAVES;
      owed_update_at(first, second, distance, answered);
      if (!answered)
        return;
    end
    wait_quiet();
    expect_checked(checked, 2 * WAVES, "owed updates");
    note($sformatf("owed updates: 64 distances, reads behind the pops answered within %0d cycles", owed_answer_max));
  endtask

  //--------------------------------------------------------------------------
  // Background spill with WATERMARK.LOW above HIGH
  //--------------------------------------------------------------------------

  // Time for the background reader, which visits every wave each 64 cycles
  localparam int BACKGROUND_WINDOW = 1000;

  // Six resident blocks are more than HIGH 4 but no more than LOW 10, so
  // nothing may be spilled. HIGH 4 and LOW 2 then spill the four blocks
  // under the top frame in the same window, which shows that the reader
  // had its turn.
  task automatic low_watermark_above_high(int wave);
    longint checked = directed_checked;
    longint lines_before;
    bit [31:0] spills_before;
    bit [31:0] spills_after;
    bit [31:0] first_count;
    bit [1:0] resp;

    configure_l1(100, 3, 10, 0);
    set_register(REG_WATERMARK, 32'h0000_0A04);
    for (int i = 0; i < 3; i++) begin
      push_frame(wave, 16, 0);
      write_top_marked(wave);
      wait_drained();
    end
    wait_quiet();
    axi_read(REG_SPILL_COUNT, spills_before, resp);
    first_count = spills_before;
    lines_before = l1_spills;
    set_register(REG_CONTROL, 32'h0000_0001);
    wait_cycles(BACKGROUND_WINDOW);
    wait_quiet();
    axi_read(REG_SPILL_COUNT, spills_after, resp);
    if (spills_after != spills_before || l1_spills != lines_before)
      fail($sformatf("LOW above HIGH: wave %0d with 6 resident blocks, HIGH 4 and LOW 10 spilled %0d blocks (SPILL_COUNT %0d to %0d) and wrote %0d L1 lines, expected none",
                     wave, spills_after - spills_before, spills_before, spills_after, l1_spills - lines_before));

    set_register(REG_WATERMARK, 32'h0000_0204);
    wait_cycles(BACKGROUND_WINDOW);
    wait_quiet();
    spills_before = spills_after;
    axi_read(REG_SPILL_COUNT, spills_after, resp);
    if (spills_after - spills_before != 4)
      fail($sformatf("LOW below HIGH: wave %0d with 6 resident blocks, HIGH 4 and LOW 2 spilled %0d blocks, expected the 4 under its top frame",
                     wave, spills_after - spills_before));

    note($sformatf("LOW above HIGH: wave %0d spilled %0d blocks at HIGH 4 and LOW 10, then %0d at HIGH 4 and LOW 2",
                   wave, spills_before - first_count, spills_after - spills_before));
    set_register(REG_CONTROL, 32'h0);
    set_register(REG_WATERMARK, WATERMARK_RESET);
    for (int i = 0; i < 3; i++) begin
      read_top_marked(wave);
      wait_drained();
      pop_frame(wave);
    end
    expect_checked(checked, 3 * 16, "LOW above HIGH");
    wait_quiet();
  endtask

  //--------------------------------------------------------------------------
  // Regions below 32 banks: drops behind a waiting read, and the victim
  //--------------------------------------------------------------------------

  // A read of a wave without a region is answered once a region is taken
  // back and the frame filled, tens of cycles here. The limit stays below
  // READ_AGE_LIMIT, so that a read that never returns is reported here.
  localparam int REGION_ANSWER_LIMIT = 1000;
  localparam int DROP_KINDS = 5;

  int top_spills_noted[WAVES];

  function automatic int top_spills(int wave);
    return top_spills_of.exists(wave) ? int'(top_spills_of[wave]) : 0;
  endfunction

  function automatic void note_top_spills();
    for (int w = 0; w < WAVES; w++)
      top_spills_noted[w] = top_spills(w);
  endfunction

  // Waves whose top frame went to the L1 since note_top_spills
  function automatic void waves_spilled(output int waves[$]);
    waves.delete();
    for (int w = 0; w < WAVES; w++)
      if (top_spills(w) != top_spills_noted[w])
        waves.push_back(w);
  endfunction

  function automatic string wave_list(int waves[$]);
    string text = "none";
    foreach (waves[i]) begin
      string item = $sformatf("%0d (%0d blocks)", waves[i], top_spills(waves[i]) - top_spills_noted[waves[i]]);
      text = i == 0 ? item : {text, ", ", item};
    end
    return text;
  endfunction

  // A core reset leaves every region free
  task automatic free_all_regions();
    core_reset(4);
    flush_drivers();
    wait (core_reset_high_edge > core_reset_low_edge);
    wait_cycles(8);
    configure_l1(100, 3, 20, 0);
  endtask

  task automatic frames_on_every_region(int regions);
    for (int w = 0; w < regions; w++) begin
      push_frame(w, 16, 0);
      write_top_marked(w);
      wait_drained();
    end
  endtask

  // One read on each of waves 0 to count - 1 but the two skipped
  task automatic read_waves(int count, int skipped = -1, int also_skipped = -1);
    for (int w = 0; w < count; w++)
      if (w != skipped && w != also_skipped)
        queue_read(w % PORTS, w, 2);
    wait_drained();
  endtask

  // Wave `regions` pushes onto a full arena, and the push must take back the
  // region of exactly the expected wave, or of any one wave when expected
  // is -1, and spill both blocks of its frame. Returns that wave, or -1.
  task automatic push_over_full_regions(int regions, int expected, string label, output int victim);
    int lost[$];
    note_top_spills();
    push_frame(regions, 16, 0);
    wait_quiet();
    waves_spilled(lost);
    victim = -1;
    if (lost.size() == 1 && top_spills(lost[0]) - top_spills_noted[lost[0]] == 2
        && (expected < 0 || lost[0] == expected))
      victim = lost[0];
    else if (expected < 0)
      fail($sformatf("%s: the push of wave %0d spilled the top frames of waves %s, expected both blocks of one wave",
                     label, regions, wave_list(lost)));
    else
      fail($sformatf("%s: the push of wave %0d spilled the top frames of waves %s, expected both blocks of wave %0d",
                     label, regions, wave_list(lost), expected));
  endtask

  task automatic drain_within(int limit, string label, output bit done);
    longint started = cycle;
    while (!drained() && cycle - started < limit)
      @(posedge core_clk);
    done = drained();
    if (!done)
      fail($sformatf("%s did not drain within %0d cycles", label, limit));
  endtask

  function automatic bit [63:0] dropped_request(int kind, int wave);
    case (kind)
      0: return pop_request(wave) | (64'd1 << 40);
      1: return {56'd0, 6'(wave), 2'd3};
      2: return push_request(wave, 200, 0);
      3: return resize_request(wave, 200);
      default: return push_request(wave, 8, 0) | (64'd1 << 35);
    endcase
  endfunction

  function automatic int dropped_flag(int kind);
    return kind == 2 || kind == 3 ? FLAG_REQ_SIZE : FLAG_REQ_FORMAT;
  endfunction

  function automatic string dropped_name(int kind);
    case (kind)
      0: return "pop with bit 40 set";
      1: return "operation 3";
      2: return "push of 200 words";
      3: return "resize by +200";
      default: return "push with bit 35 set";
    endcase
  endfunction

  function automatic string read_outcome(int mark);
    if (answered_cycles.exists(mark))
      return "answered";
    if (mark_cycle(mark) >= 0)
      return "accepted and not answered";
    return "not accepted";
  endfunction

  // A wave loses its region, then a read of its word 1 is accepted on read
  // port 0 and a request of it that must be dropped `distance` edges later.
  // The read waits at the port for a region, and the drop waits behind the
  // read, so the read must still raise the region request itself.
  task automatic drop_behind_region_read(int regions, int kind, int distance);
    string label = $sformatf("drop behind a read without a region (%s, %0d edges after the read)",
                             dropped_name(kind), distance);
    longint checked;
    longint number;
    longint started;
    int wave;
    int mark;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] status;
    bit [31:0] info;
    bit [1:0] resp;
    bit done;

    free_all_regions();
    frames_on_every_region(regions);
    wait_quiet();
    push_over_full_regions(regions, -1, label, wave);
    if (wave < 0)
      return;

    // Wave 0 is the usual victim, and ERROR_INFO of its request would read 0
    // as after reset, so a read past the frame of another wave comes first
    queue_read(5, regions, 20);
    wait_quiet();
    set_register(REG_ERROR_STATUS, 32'hFF);
    axi_read(REG_ERROR_INFO, info, resp);
    if (info[13:12] != 2'(SOURCE_READ))
      fail($sformatf("%s: ERROR_INFO %08x after a read past the frame of wave %0d", label, info, regions));
    axi_read(REG_DROP_COUNT, drops_before, resp);
    checked = directed_checked;
    mark = new_mark();

    // A thread that resumes from an AXI transfer runs after the edge's
    // drivers and one that waits for an edge before them, so both items are
    // queued after an edge wait to keep them the given edges apart.
    @(posedge core_clk);
    queue_read(0, wave, 1, 0, mark);
    wait_cycles(distance);
    number = issue_request(dropped_request(kind, wave));
    started = cycle;
    while (!answered_cycles.exists(mark) && cycle - started < REGION_ANSWER_LIMIT)
      @(posedge core_clk);

    // On a hang, whether a read of another wave and a later push still get through
    if (!answered_cycles.exists(mark)) begin
      int probe = new_mark();
      bit [31:0] pushes_before;
      bit [31:0] pushes_after;
      axi_read(REG_PUSH_COUNT, pushes_before, resp);
      queue_read(3, regions, 0, 0, probe);
      void'(issue_request(push_request(regions + 1, 8, 0)));
      wait_cycles(200);
      axi_read(REG_PUSH_COUNT, pushes_after, resp);
      fail($sformatf("%s: the read of wave %0d word 1 (accepted at %0d) got no answer within %0d cycles; in 200 more cycles a read of wave %0d on port 3 was %s and PUSH_COUNT moved by %0d after a push of wave %0d",
                     label, wave, mark_cycle(mark), REGION_ANSWER_LIMIT, regions, read_outcome(probe),
                     pushes_after - pushes_before, regions + 1));
      free_all_regions();
      return;
    end
    if (!request_cycles.exists(number) || request_cycles[number] - mark_cycle(mark) != distance)
      fail($sformatf("%s: read accepted at %0d and request at %0d, not %0d edges apart", label, mark_cycle(mark),
                     request_cycles.exists(number) ? request_cycles[number] : -1, distance));
    if (!last_block_return.exists(wave) || last_block_return[wave] <= mark_cycle(mark))
      fail($sformatf("%s: wave %0d answered its read without its frame coming back from the L1", label, wave));
    note($sformatf("%s: wave %0d read accepted at %0d, answered at %0d", label, wave, mark_cycle(mark),
                   answered_cycles[mark]));

    // The drop counted, flagged and recorded under the wave
    wait_quiet();
    axi_read(REG_DROP_COUNT, drops_after, resp);
    axi_read(REG_ERROR_STATUS, status, resp);
    axi_read(REG_ERROR_INFO, info, resp);
    if (drops_after != drops_before + 1 || status != 32'd1 << dropped_flag(kind) || info[5:0] != 6'(wave)
        || info[13:12] != 2'(SOURCE_REQUEST))
      fail($sformatf("%s: DROP_COUNT %0d to %0d, ERROR_STATUS %02x, ERROR_INFO %08x, expected one drop, flag %0d and a request of wave %0d",
                     label, drops_before, drops_after, status, info, dropped_flag(kind), wave));

    // Traffic goes on: the whole frame, the wave that took the region, two pops
    read_top_marked(wave);
    queue_read(1, regions, 0);
    drain_within(REGION_ANSWER_LIMIT, {label, ": reads after the drop"}, done);
    if (!done)
      return;
    void'(issue_request(pop_request(wave)));
    void'(issue_request(pop_request(regions)));
    drain_within(REGION_ANSWER_LIMIT, {label, ": pops after the drop"}, done);
    if (!done)
      return;
    expect_checked(checked, 1 + 16, label);
  endtask

  // Below 32 banks the region goes to the new wave from the owner with the
  // largest idle age, the lowest wave number winning a tie. The age counts
  // 256-cycle periods and stops at 15, so gaps of 300 cycles and more put
  // ages a whole period apart.
  task automatic idlest_wave_loses(int regions, int variant);
    string label = $sformatf("idlest wave loses its region, case %0d", variant);
    longint checked;
    int expected;
    int victim;

    free_all_regions();
    frames_on_every_region(regions);
    read_waves(regions);
    if (variant == 0) begin
      // Every wave at age 15, then waves 0 to 3 read again
      wait_cycles(16 * 256 + 100);
      read_waves(4);
      wait_cycles(300);
      expected = 4;
    end else begin
      // Wave 13 idle longest, wave 6 next, the others read last
      wait_cycles(600);
      read_waves(regions, 13);
      wait_cycles(600);
      read_waves(regions, 13, 6);
      wait_cycles(300);
      expected = 13;
    end
    push_over_full_regions(regions, expected, label, victim);
    if (victim >= 0)
      note($sformatf("%s: wave %0d lost its region", label, victim));

    // The victim gets a region back and reads its own words
    checked = directed_checked;
    read_top_marked(expected);
    wait_drained();
    expect_checked(checked, 16, label);
  endtask

  task automatic region_cases();
    bit [31:0] geometry;
    bit [1:0] resp;
    int regions;
    axi_read(REG_GEOMETRY, geometry, resp);
    regions = int'(geometry[15:8]);
    if (regions >= WAVES)
      return;
    note($sformatf("region cases on %0d regions", regions));
    for (int kind = 0; kind < DROP_KINDS; kind++)
      for (int distance = 0; distance <= 4; distance += 2)
        drop_behind_region_read(regions, kind, distance);
    idlest_wave_loses(regions, 0);
    idlest_wave_loses(regions, 1);
    free_all_regions();
    wait_quiet();
    check_registers("region cases");
  endtask

  //--------------------------------------------------------------------------
  // The spill area and STATUS around the L1's taking of one line
  //--------------------------------------------------------------------------

  // From the edge E at which the L1 takes a block or record until that line
  // is read back, STATUS[0] or STATUS[1] is 1, so a write of SPILL_BASE_LO is
  // refused with the register unchanged, and a read of STATUS is not 0. Each
  // trial sends one line into an empty L1: the deepest block of a wave whose
  // region is full, under an 8-word push, or the record of the first of
  // eight frames of size 0, under a ninth. One AXI access is accepted near E,
  // and the trials aim at every acceptance edge from E-12 to E+8 for writes
  // and from E to E+8 for reads. A write accepted before E may be taken; the
  // line must then go to the new area, which the model's decode of each L1
  // address checks, and the read back must find it there.
  localparam int AREA_FIRST_OFFSET = -12;
  localparam int AREA_LAST_OFFSET = 8;
  localparam int AREA_ATTEMPTS = 8;
  localparam bit [31:0] AREA_MOVED_BASE = 32'h4000_0000;

  function automatic string edge_name(int offset);
    return offset == 0 ? "E" : offset > 0 ? $sformatf("E+%0d", offset) : $sformatf("E-%0d", -offset);
  endfunction

  task automatic one_line_setup(int wave, bit record);
    if (record) begin
      for (int i = 0; i < 8; i++)
        push_frame(wave, 0, 0);
    end else begin
      int filler = (model.region_words / BLOCK_WORDS - MAX_FRAME_WORDS / BLOCK_WORDS) * BLOCK_WORDS;
      push_frame(wave, MAX_FRAME_WORDS, 0);
      write_top_frame(wave);
      if (filler > 0) begin
        push_frame(wave, filler, 0);
        write_top_frame(wave);
      end
    end
    wait_quiet();
  endtask

  // One trial: the access is accepted about delay cycles after the push is
  // issued (before it, for a negative delay); offset is its acceptance edge
  // less E, or AREA_FIRST_OFFSET - 1 when the trial sent other than one line.
  // The L1 takes the line when it is first offered, or a cycle later for a
  // phase of 1.
  task automatic one_line_trial(int wave, bit record, bit read, int delay, int phase, output int offset);
    string what = record ? "record" : "block";
    bit [31:0] status;
    bit [31:0] value;
    bit [1:0] resp;
    bit [1:0] write_resp;
    bit completed;
    longint lines_before;
    longint accepted;

    one_line_setup(wave, record);
    axi_read(REG_STATUS, status, resp);
    if (status != 0)
      fail($sformatf("one line: STATUS reads %08x before the %s of wave %0d goes to the L1, expected 0",
                     status, what, wave));
    lines_before = l1_spills;
    status = 0;
    write_resp = RESP_OKAY;
    // A phase of 1 has the L1 take the line one cycle after it is offered,
    // which moves E by one core_clk cycle against the AXI clock's edges
    l1_ready_follows = phase != 0;
    fork
      begin
        if (delay > 0)
          wait_cycles(delay);
        if (read) begin
          axi_read(REG_STATUS, status, resp);
          accepted = axi_read_accepted;
        end else begin
          axi_write_checked(REG_SPILL_BASE_LO, AREA_MOVED_BASE, 4'hF, write_resp, completed);
          accepted = axi_write_accepted;
        end
      end
      begin
        longint number;
        if (delay < 0)
          wait_cycles(-delay);
        number = issue_request(push_request(wave, record ? 0 : BLOCK_WORDS, 0));
        wait_accepted(number);
      end
    join
    if (!record)
      write_top_frame(wave);
    wait_quiet();
    l1_ready_follows = 0;

    if (l1_spills != lines_before + 1) begin
      fail($sformatf("one line: the push on wave %0d wrote %0d L1 lines, expected 1", wave, l1_spills - lines_before));
      offset = AREA_FIRST_OFFSET - 1;
    end else begin
      offset = int'(accepted - last_l1_write_cycle);
    end
    if (read) begin
      if (offset >= 0 && status[1:0] == 2'b00)
        fail($sformatf("one line: a read of STATUS accepted at %s, after the L1 took the %s of wave %0d at E, returned 0",
                       edge_name(offset), what, wave));
    end else begin
      axi_read(REG_SPILL_BASE_LO, value, resp);
      if (offset >= 0 && (write_resp != RESP_SLVERR || value != 32'h0))
        fail($sformatf("one line: a write of SPILL_BASE_LO accepted at %s, after the L1 took the %s of wave %0d at E, answered %0d and left %08x, expected SLVERR and 0",
                       edge_name(offset), what, wave, write_resp, value));
    end

    // Read back from the area that the line went to, then the area back at 0
    pop_all(wave, !record);
    wait_quiet();
    set_register(REG_SPILL_BASE_LO, 32'h0);
  endtask

  task automatic one_line_cases(int wave, bit record, bit read);
    string what = {record ? "record" : "block", read ? ", STATUS read" : ", SPILL_BASE_LO write"};
    int first = read ? 0 : AREA_FIRST_OFFSET;
    bit seen[int];
    string missed = "";
    int lag;
    int trials = 0;

    configure_l1(100, 3, 6, 0);
    // The first trial measures how far E lies behind the access for a delay of 0
    one_line_trial(wave, record, read, 0, 0, lag);
    lag = -lag;
    trials++;
    for (int target = first; target <= AREA_LAST_OFFSET; target++) begin
      for (int attempt = 0; attempt < AREA_ATTEMPTS && !seen.exists(target); attempt++) begin
        int delay = target + lag + attempt % 2;
        int offset;
        one_line_trial(wave, record, read, delay, attempt % 2, offset);
        trials++;
        if (offset >= AREA_FIRST_OFFSET) begin
          seen[offset] = 1;
          lag = delay - attempt % 2 - offset;
        end
      end
    end
    for (int target = first; target <= AREA_LAST_OFFSET; target++)
      if (!seen.exists(target))
        missed = {missed, " ", edge_name(target)};
    if (missed != "")
      fail($sformatf("one line (%s, wave %0d): no trial was accepted at%s", what, wave, missed));
    else
      note($sformatf("one line (%s, wave %0d): %0d trials, accepted at every edge from %s to %s",
                   what, wave, trials, edge_name(first), edge_name(AREA_LAST_OFFSET)));
  endtask

  task automatic one_line_area_cases();
    one_line_cases(26, 0, 0);
    one_line_cases(26, 0, 1);
    one_line_cases(27, 1, 0);
    one_line_cases(27, 1, 1);
    wait_quiet();
    check_registers("one line cases");
  endtask

  //--------------------------------------------------------------------------
  // Dispatch
  //--------------------------------------------------------------------------

  task automatic added_cases();
    case (test_name)
      "resets": begin
        corrupted_record_base(33);
        for (int kind = 0; kind < 3; kind++)
          reset_from_random_traffic(kind);
        both_resets_across_transfers();
      end
      "ordering": pops_behind_waiting_accesses(44, 60);
      "spill": begin
        low_watermark_above_high(25);
        one_line_area_cases();
      end
      "banks": region_cases();
      "directed": begin
        ports_meet_at_bank(3, '{30, 31, 32, 33}, 64);
        ports_meet_at_bank(20, '{34, 35, 36, 37}, 64);
        owed_updates_every_distance();
      end
      default: ;
    endcase
  endtask
