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
      "directed": begin
        ports_meet_at_bank(3, '{30, 31, 32, 33}, 64);
        ports_meet_at_bank(20, '{34, 35, 36, 37}, 64);
        owed_updates_every_distance();
      end
      default: ;
    endcase
  endtask
