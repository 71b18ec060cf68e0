// Self-checking testbench of valencia_pfa
`timescale 1ns/1ps

module valencia_pfa_tb;
  import pfa_ref_pkg::*;

  localparam int PORTS = 8;
  localparam longint RUN_LIMIT_CYCLES = 200000;
  localparam longint STALL_LIMIT_CYCLES = 20000;
  localparam longint READ_AGE_LIMIT = 1500;

  // Run settings
  real period_ns = 0.869;
  string test_name = "workload";
  int seed = 1;
  int banks_expected = 32;
  int errors = 0;
  longint cycle = 0;
  bit checks_on = 0;

  // DUT ports
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_clk_en = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;

  logic [7:0]    pl_rd_req_valid = '0;
  logic [7:0]    pl_rd_req_ready;
  logic [47:0]   pl_rd_req_wave = '0;
  logic [63:0]   pl_rd_req_offset = '0;
  logic [63:0]   pl_rd_req_tag = '0;
  logic [7:0]    pl_rd_rsp_valid;
  logic [7:0]    pl_rd_rsp_ready = '0;
  logic [511:0]  pl_rd_rsp_data;
  logic [63:0]   pl_rd_rsp_tag;
  logic [7:0]    pl_rd_rsp_error;

  logic [7:0]    pl_wr_valid = '0;
  logic [7:0]    pl_wr_ready;
  logic [47:0]   pl_wr_wave = '0;
  logic [63:0]   pl_wr_offset = '0;
  logic [63:0]   pl_wr_tag = '0;
  logic [511:0]  pl_wr_data = '0;

  logic          l1_req_valid;
  logic          l1_req_ready = 1'b0;
  logic          l1_req_write;
  logic [39:0]   l1_req_addr;
  logic [511:0]  l1_req_data;
  logic          l1_rsp_valid = 1'b0;
  logic          l1_rsp_ready;
  logic [511:0]  l1_rsp_data = '0;
  logic          l1_rsp_error = 1'b0;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [63:0]   req_data = '0;

  logic          hit_valid = 1'b0;
  logic          hit_ready;
  logic [5:0]    hit_wave = '0;
  logic [4:0]    hit_lane = '0;
  logic [127:0]  hit_data = '0;

  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  valencia_pfa dut (.*);

  pfa_ref_model model;

  // Failure reporting
  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] CHECK FAILED (%s): %s", cycle, test_name, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  function automatic longint random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus queues and scoreboards
  //--------------------------------------------------------------------------

  // A marked access is checked word for word against directed_value, and its
  // acceptance cycle is kept in marked_cycles, a marked read's answer in
  // answered_cycles
  typedef struct {
    int wave;
    int offset;
    int tag;
    bit measure;
    int mark;
  } read_item_t;

  typedef struct {
    int wave;
    int offset;
    int tag;
    longint value;
    int mark;
  } write_item_t;

  typedef struct {
    int wave;
    int lane;
    bit [127:0] data;
    int mark;
  } hit_item_t;

  typedef struct {
    int wave;
    int address;
    int tag;
    longint accepted;
    bit measure;
    int mark;
    bit expected_known;
    longint expected;
  } pending_read_t;

  typedef struct {
    line_t line;
    bit [511:0] data;
    bit error;
    bit stale;
    longint accepted;
    longint due;
  } l1_read_t;

  read_item_t read_queue[PORTS][$];
  write_item_t write_queue[PORTS][$];
  hit_item_t hit_queue[$];
  bit [63:0] request_queue[$];
  pending_read_t pending_reads[PORTS][$];

  int read_tag[PORTS];
  int write_tag[PORTS];
  int read_issue_pct = 100;
  int write_issue_pct = 100;
  int request_issue_pct = 100;
  int hit_issue_pct = 100;
  int response_ready_pct = 100;
  bit [7:0] response_hold = '0;
  bit scan_noise = 0;
  bit perturb_inputs = 0;

  longint requests_issued = 0;
  longint requests_accepted = 0;
  longint last_progress = 0;
  longint reads_accepted = 0;
  longint writes_accepted = 0;
  longint hits_accepted = 0;
  longint responses_seen = 0;

  // Latency and payload measurement
  int latency_max = -1;
  int latency_min = 1000;
  int latency_samples = 0;
  longint first_offer = -1;
  longint last_accept = -1;
  bit payload_window = 0;

  // L1 model
  int l1_ready_pct = 100;
  int l1_latency_min = 2;
  int l1_latency_max = 6;
  int l1_error_pct = 0;
  bit [511:0] l1_memory[longint];
  int l1_generation_of[longint];
  int l1_generation = 0;
  l1_read_t l1_reads[$];
  longint l1_last_due = 0;
  longint l1_idle_cycles = 0;
  longint l1_spills = 0;
  longint l1_fills = 0;
  longint l1_errors_sent = 0;
  longint l1_reads_dropped = 0;
  longint spill_accept_cycles[$];
  bit top_may_spill = 0;
  int corrupt_record_wave = -1;
  bit [15:0] corrupt_record_bits = '0;

  // AXI clock enable pattern: 0 alternate, 1 one edge in three, 2 random gaps
  int axi_clock_mode = 0;
  int axi_phase = 0;

  // Reset tracking, bit 0 is the value sampled at this edge
  bit [3:0] core_reset_history = '0;
  bit [2:0] axi_reset_history = '0;
  bit axi_logic_in_reset = 1;
  bit axi_outputs_in_reset = 1;
  bit axi_edge_now = 0;
  bit axi_entering_reset = 0;
  longint core_reset_low_edge = -1;
  longint core_reset_high_edge = -1;
  longint axi_reset_low_edge = -1;
  longint axi_reset_high_edge = -1;

  // Coincidences that the ordering tests must reach
  bit [63:0] access_waves = '0;
  bit [63:0] hit_waves = '0;
  int same_cycle_accesses = 0;
  int same_cycle_hits = 0;
  int record_pops = 0;
  longint last_request_accept = -1;
  longint last_hit_accept = -1;
  bit axi_edge_before = 0;
  longint core_reset_entries = 0;

  // AXI monitor
  typedef struct {
    bit [1:0] resp;
    bit either;
    bit decided;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [11:0] address;
    longint accepted;
  } axi_expect_t;

  axi_expect_t axi_write_expect[$];
  axi_expect_t axi_read_expect[$];
  longint axi_write_accepted = -1;
  longint axi_read_accepted = -1;
  bit [31:0] axi_read_predicted = '0;
  bit axi_write_took = 0;
  bit axi_read_took = 0;
  logic [40:0] axi_outputs_last = '0;

  // Directed checks: exact word values, acceptance cycles and L1 events
  longint directed_value[longint];
  longint marked_cycles[int];
  longint answered_cycles[int];
  longint request_cycles[longint];
  longint directed_checked = 0;
  longint directed_unknown = 0;
  longint record_reads_of[int];
  longint last_record_return[int];
  longint last_l1_write_cycle = -1;
  // When set, l1_req_ready is high only in cycles after one with l1_req_valid
  // high, so that the L1 takes each line one cycle after it is first offered
  bit l1_ready_follows = 0;
  longint last_block_return[int];
  longint top_spills_of[int];
  int l1_discard_delay = 0;
  longint late_answers_offered = 0;
  int core_reset_low_cycles = 0;

  //--------------------------------------------------------------------------
  // Cycle engine: monitors, scoreboards and drivers on every core_clk edge
  //--------------------------------------------------------------------------

  function automatic void check_reset_outputs();
    // Only values that a handshake at this edge would use: the edge before
    // and this one both inside the reset window.
    bit core_outputs_in_reset = checks_on && !core_reset_history[3] && !core_reset_history[2];
    if (core_outputs_in_reset) begin
      if (pl_rd_req_ready != 0 || pl_wr_ready != 0 || req_ready || hit_ready || l1_rsp_ready)
        fail($sformatf("a ready is high while the core is in reset (rd %02x wr %02x req %0b hit %0b l1 %0b)",
                       pl_rd_req_ready, pl_wr_ready, req_ready, hit_ready, l1_rsp_ready));
      if (pl_rd_rsp_valid != 0 || l1_req_valid)
        fail($sformatf("pl_rd_rsp_valid %02x or l1_req_valid %0b high while the core is in reset",
                       pl_rd_rsp_valid, l1_req_valid));
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI awready, wready or arready high while the core is in reset");
    end
    if (checks_on && axi_edge_now && axi_outputs_in_reset && axi_logic_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response valid high while the AXI logic is in reset");
    end
  endfunction

  // AXI outputs may change only after an axi_clk edge
  function automatic void check_axi_outputs();
    logic [40:0] now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                        s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    if (checks_on && !axi_edge_before && now !== axi_outputs_last)
      fail($sformatf("AXI outputs changed after a core_clk edge without an axi_clk edge (%h to %h)",
                     axi_outputs_last, now));
    axi_outputs_last = now;
  endfunction

  function automatic void take_read_responses();
    for (int p = 0; p < PORTS; p++) begin
      if (pl_rd_rsp_valid[p] && pl_rd_rsp_ready[p]) begin
        pending_read_t pending;
        longint data = longint'(pl_rd_rsp_data[64*p +: 64]);
        int tag = int'(pl_rd_rsp_tag[8*p +: 8]);
        bit error = pl_rd_rsp_error[p];
        responses_seen++;
        last_progress = cycle;
        if (!checks_on)
          continue;
        if (pending_reads[p].size() == 0) begin
          fail($sformatf("read port %0d returned tag %02x with no read outstanding", p, tag));
          continue;
        end
        pending = pending_reads[p].pop_front();
        if (pending.mark != 0)
          answered_cycles[pending.mark] = cycle;
        if (!model.read_answered(pending.wave, pending.accepted))
          fail(model.why);
        if (tag != pending.tag)
          fail($sformatf("read port %0d returned tag %02x, expected %02x", p, tag, pending.tag));
        if (pending.address < 0) begin
          if (!error || data != 0)
            fail($sformatf("read port %0d tag %02x past the frame of wave %0d: error %0b data %016x, expected error 1 data 0",
                           p, tag, pending.wave, error, data));
          if (pending.mark != 0)
            fail($sformatf("directed read %0d of wave %0d on port %0d fell past its frame", pending.mark,
                           pending.wave, p));
        end else begin
          if (error)
            fail($sformatf("read port %0d tag %02x of wave %0d word 0x%04x returned an error", p, tag,
                           pending.wave, pending.address));
          else if (!model.word_matches(pending.wave, pending.address, data, pending.accepted, cycle, 0))
            fail($sformatf("read port %0d tag %02x accepted at cycle %0d: %s", p, tag, pending.accepted,
                           model.why));
          if (pending.mark != 0)
            check_directed(p, pending, error, data);
        end
        if (pending.measure) begin
          int latency = int'(cycle - 1 - pending.accepted);
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > 6)
            fail($sformatf("read port %0d took %0d cycles without a conflict, more than 6", p, latency));
        end
      end
    end
  endfunction

  // The expected word is the last marked write of it before the read was accepted
  function automatic void check_directed(int port, pending_read_t pending, bit error, longint data);
    if (!pending.expected_known) begin
      directed_unknown++;
      return;
    end
    directed_checked++;
    if (error || data != pending.expected)
      fail($sformatf("directed read %0d of wave %0d word 0x%04x on port %0d (accepted at %0d) returned %016x error %0b, expected %016x",
                     pending.mark, pending.wave, pending.address, port, pending.accepted, data, error,
                     pending.expected));
  endfunction

  function automatic void check_read_age();
    for (int p = 0; p < PORTS; p++)
      if (pending_reads[p].size() != 0 && cycle - pending_reads[p][0].accepted > READ_AGE_LIMIT
          && response_hold[p] == 0) begin
        fail($sformatf("read port %0d: tag %02x outstanding for more than %0d cycles", p,
                       pending_reads[p][0].tag, READ_AGE_LIMIT));
        void'(pending_reads[p].pop_front());
      end
  endfunction

  // The block has no read outstanding once the L1 has answered every read
  // that it accepted. Just after a core reset the L1 model has already
  // dropped reads that the block forgets only two edges later. A fault is
  // reported once for each stretch of cycles.
  bit l1_ready_idle_high = 0;

  function automatic void check_l1_response_ready();
    bit high = checks_on && core_reset_history == 4'b1111 && l1_rsp_ready && l1_reads.size() == 0;
    if (high && !l1_ready_idle_high)
      fail("l1_rsp_ready is high with no L1 read outstanding");
    l1_ready_idle_high = high;
  endfunction

  // Some payload access or hit record was taken at this edge, or none was offered
  function automatic bit accesses_moved();
    bit offered = (hit_valid && hit_queue.size() != 0) || (pl_rd_req_valid | pl_wr_valid) != 0;
    bit taken = (hit_valid && hit_ready) || (pl_rd_req_valid & pl_rd_req_ready) != 0
                || (pl_wr_valid & pl_wr_ready) != 0;
    return taken || !offered;
  endfunction

  // Reads, writes and hit records accepted at this edge act on the frames as
  // they stood before any request accepted at the same edge.
  function automatic void take_accesses();
    for (int p = 0; p < PORTS; p++) begin
      if (pl_rd_req_valid[p] && pl_rd_req_ready[p] && read_queue[p].size() != 0) begin
        read_item_t item = read_queue[p].pop_front();
        pending_read_t pending;
        reads_accepted++;
        last_progress = cycle;
        if (payload_window)
          last_accept = cycle;
        pending.wave = item.wave;
        pending.tag = item.tag;
        pending.accepted = cycle;
        pending.measure = item.measure;
        pending.mark = item.mark;
        if (item.mark != 0)
          marked_cycles[item.mark] = cycle;
        pending.address = model.read_access(item.wave, item.offset, p, item.tag);
        pending.expected_known = pending.address >= 0
                                 && directed_value.exists(model.word_key(item.wave, pending.address));
        pending.expected = pending.expected_known ? directed_value[model.word_key(item.wave, pending.address)] : 0;
        access_waves[item.wave] = 1'b1;
        if (item.wave == debug_wave)
          note($sformatf("wave %0d read port %0d offset %0d tag %02x -> 0x%04x", item.wave, p, item.offset, item.tag,
                         pending.address));
        if (checks_on)
          pending_reads[p].push_back(pending);
      end
      if (pl_wr_valid[p] && pl_wr_ready[p] && write_queue[p].size() != 0) begin
        write_item_t item = write_queue[p].pop_front();
        writes_accepted++;
        last_progress = cycle;
        if (payload_window)
          last_accept = cycle;
        begin
          int address = model.write_access(item.wave, item.offset, item.value, p, item.tag, cycle);
          if (item.mark != 0) begin
            marked_cycles[item.mark] = cycle;
            if (address >= 0)
              directed_value[model.word_key(item.wave, address)] = item.value;
          end
          if (item.wave == debug_wave)
            note($sformatf("wave %0d write port %0d offset %0d value %016x -> 0x%04x", item.wave, p, item.offset,
                           item.value, address));
        end
        access_waves[item.wave] = 1'b1;
      end
    end
    if (hit_valid && hit_ready && hit_queue.size() != 0) begin
      hit_item_t item = hit_queue.pop_front();
      hits_accepted++;
      last_progress = cycle;
      last_hit_accept = cycle;
      hit_waves[item.wave] = 1'b1;
      begin
        int address = model.hit_record(item.wave, item.lane, item.data, WRITER_HIT + int'(hits_accepted % 1000000),
                                        cycle);
        if (item.mark != 0) begin
          marked_cycles[item.mark] = cycle;
          if (address >= 0) begin
            directed_value[model.word_key(item.wave, address)] = longint'(item.data[63:0]);
            directed_value[model.word_key(item.wave, address + 1)] = longint'(item.data[127:64]);
          end
        end
      end
    end
  endfunction

  function automatic void take_request();
    if (req_valid && req_ready && request_queue.size() != 0) begin
      bit [63:0] data = request_queue.pop_front();
      int wave = int'(data[7:2]);
      int depth = model.depth(wave);
      requests_accepted++;
      last_progress = cycle;
      last_request_accept = cycle;
      if (access_waves[wave] && data[1:0] != 2'd3)
        same_cycle_accesses++;
      if (hit_waves[wave] && data[1:0] == OP_PUSH)
        same_cycle_hits++;
      if (data[1:0] == OP_POP && depth >= 2
          && (model.link[wave].record_mark >= depth - 1 || model.link[wave].records_in_flight != 0))
        record_pops++;
      request_cycles[requests_accepted] = cycle;
      begin
        frame_t old_top = model.top_frame(wave);
        int outcome = model.request(data, cycle);
        frame_t new_top = model.top_frame(wave);
        if (outcome < 0 && data[1:0] == OP_PUSH)
          forget_directed(wave, new_top.base, new_top.base + round_up(new_top.size));
        if (outcome < 0 && data[1:0] == OP_RESIZE && new_top.size > old_top.size)
          forget_directed(wave, old_top.base + old_top.size, old_top.base + round_up(new_top.size));
        if (wave == debug_wave)
          note($sformatf("wave %0d request %016x outcome %0d: depth %0d top 0x%04x, %s", wave, data, outcome,
                         model.depth(wave), model.stacks[wave].top, model.link_view(wave)));
      end
    end
  endfunction

  function automatic void forget_directed(int wave, int first, int last);
    for (int address = first; address < last; address++)
      directed_value.delete(model.word_key(wave, address));
  endfunction

  function automatic void take_l1();
    // Request side
    if (l1_req_valid && l1_req_ready) begin
      longint key = longint'(l1_req_addr);
      last_progress = cycle;
      l1_idle_cycles = 0;
      if (l1_req_write) begin
        last_l1_write_cycle = cycle;
        l1_memory[key] = l1_req_data;
        l1_generation_of[key] = l1_generation;
        l1_spills++;
        if (checks_on) begin
          line_t line = model.decode(l1_req_addr);
          if (line.valid && !line.record)
            spill_accept_cycles.push_back(cycle);
          if (line.valid && !line.record && line.block + BLOCK_WORDS > model.top_frame(line.wave).base
              && model.depth(line.wave) != 0)
            top_spills_of[line.wave] = (top_spills_of.exists(line.wave) ? top_spills_of[line.wave] : 0) + 1;
          if (!model.l1_write(l1_req_addr, l1_req_data, cycle, top_may_spill))
            fail(model.why);
          if (line.valid) begin
            model.log_marks(line.wave);
            model.release_waiting(line.wave);
          end
          if (line.wave == debug_wave)
            note($sformatf("wave %0d L1 write %s %0d: %s", line.wave, line.record ? "record" : "block",
                           line.record ? line.frame : line.block, model.link_view(line.wave)));
        end
      end else begin
        l1_read_t read;
        int latency = $urandom_range(l1_latency_max, l1_latency_min);
        l1_fills++;
        read.line = model.decode(l1_req_addr);
        if (read.line.valid && read.line.record)
          record_reads_of[read.line.wave] = (record_reads_of.exists(read.line.wave) ? record_reads_of[read.line.wave] : 0) + 1;
        read.stale = !l1_memory.exists(key) || l1_generation_of[key] != l1_generation;
        read.data = l1_memory.exists(key) ? l1_memory[key] : '0;
        read.error = 0;
        if (checks_on) begin
          line_t line;
          if (read.stale)
            fail($sformatf("L1 read of 0x%010x, a line not written since the last core reset", l1_req_addr));
          if (!model.l1_read(l1_req_addr, line))
            fail(model.why);
          if (line.valid) begin
            model.log_marks(line.wave);
            model.release_waiting(line.wave);
          end
          if (read.line.wave == debug_wave)
            note($sformatf("wave %0d L1 read %s %0d: %s", read.line.wave, read.line.record ? "record" : "block",
                           read.line.record ? read.line.frame : read.line.block, model.link_view(read.line.wave)));
          read.line = line;
        end
        if (chance(l1_error_pct)) begin
          read.error = 1;
          if (!read.line.record)
            read.data = read.data ^ {random64(), random64(), random64(), random64(), random64(), random64(),
                                     random64(), random64()};
        end
        if (read.line.valid && read.line.record && read.line.wave == corrupt_record_wave) begin
          read.error = 1;
          read.data[15:0] = read.data[15:0] | corrupt_record_bits;
          corrupt_record_wave = -1;
        end
        read.accepted = cycle;
        read.due = cycle + latency;
        if (read.due <= l1_last_due)
          read.due = l1_last_due + 1;
        l1_last_due = read.due;
        l1_reads.push_back(read);
      end
    end else if (l1_req_valid) begin
      l1_idle_cycles = 0;
    end else begin
      l1_idle_cycles++;
    end

    // Response side
    if (l1_rsp_valid && l1_rsp_ready && l1_reads.size() != 0) begin
      l1_read_t read = l1_reads.pop_front();
      last_progress = cycle;
      if (read.error)
        l1_errors_sent++;
      if (read.line.valid && read.line.record)
        last_record_return[read.line.wave] = cycle;
      if (read.line.valid && !read.line.record)
        last_block_return[read.line.wave] = cycle;
      if (read.line.wave == debug_wave)
        note($sformatf("wave %0d L1 data %s %0d error %0b word0 %016x", read.line.wave, read.line.record ? "record" : "block",
                       read.line.record ? read.line.frame : read.line.block, read.error, read.data[63:0]));
      if (checks_on && read.line.valid && !model.l1_read_data(read.line, read.data, read.error, read.accepted, cycle))
        fail(model.why);
      if (checks_on && read.line.valid)
        model.release_waiting(read.line.wave);
    end
  endfunction

  // The engine is busy while it offers a line or waits for read data
  function automatic bit spill_engine_surely_busy();
    return model.anything_in_l1_surely() || l1_req_valid || l1_reads.size() != 0;
  endfunction

  // It may still be busy with a request that has not shown on the link
  function automatic bit spill_engine_maybe_busy();
    return model.anything_in_l1() || model.has_pending() || l1_idle_cycles < 64;
  endfunction

  // AXI handshakes, seen on axi_clk edges only
  function automatic void take_axi();
    if (!axi_clk_en)
      return;
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      axi_expect_t expect_item;
      expect_item.address = s_axi_awaddr;
      expect_item.data = s_axi_wdata;
      expect_item.strobe = s_axi_wstrb;
      expect_item.accepted = cycle;
      expect_item.either = 0;
      expect_item.decided = 0;
      if (model.spill_area_register(s_axi_awaddr) && model.register_writable(s_axi_awaddr)
          && !spill_engine_surely_busy() && spill_engine_maybe_busy())
        expect_item.either = 1;
      else
        expect_item.resp = model.register_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, spill_engine_surely_busy());
      axi_write_accepted = cycle;
      axi_write_took = 1;
      axi_write_expect.push_back(expect_item);
      if (s_axi_awready != s_axi_wready)
        fail("awready and wready differ at a write handshake");
    end else if (checks_on && !axi_outputs_in_reset && s_axi_awready != s_axi_wready) begin
      fail("awready and wready did not rise together");
    end
    if (s_axi_arvalid && s_axi_arready) begin
      axi_expect_t expect_item;
      expect_item.address = s_axi_araddr;
      expect_item.resp = model.read_response(s_axi_araddr);
      expect_item.data = model.register_value(s_axi_araddr);
      expect_item.accepted = cycle;
      axi_read_accepted = cycle;
      axi_read_took = 1;
      axi_read_predicted = expect_item.data;
      axi_read_expect.push_back(expect_item);
    end
    // A write that the engine's state left open is decided by bresp, which
    // is set at the handshake: the model follows it from the first edge that
    // shows the response, ahead of the L1 transfers that the area serves
    if (checks_on && s_axi_bvalid && axi_write_expect.size() != 0 && axi_write_expect[0].either
        && !axi_write_expect[0].decided) begin
      if (s_axi_bresp == RESP_OKAY)
        model.register_store(axi_write_expect[0].address, axi_write_expect[0].data, axi_write_expect[0].strobe);
      else if (s_axi_bresp != RESP_SLVERR)
        fail($sformatf("AXI write of 0x%03x answered %0d", axi_write_expect[0].address, s_axi_bresp));
      axi_write_expect[0].decided = 1;
    end
    if (checks_on && s_axi_bvalid && s_axi_bready) begin
      if (axi_write_expect.size() == 0)
        fail("AXI write response with no write accepted");
      else begin
        axi_expect_t expect_item = axi_write_expect.pop_front();
        if (expect_item.either) begin
          if (!expect_item.decided)
            fail($sformatf("AXI write of 0x%03x answered before its response showed", expect_item.address));
        end else if (s_axi_bresp != expect_item.resp)
          fail($sformatf("AXI write of 0x%03x answered %0d, expected %0d", expect_item.address, s_axi_bresp,
                         expect_item.resp));
      end
    end
    if (checks_on && s_axi_rvalid && s_axi_rready) begin
      if (axi_read_expect.size() == 0)
        fail("AXI read response with no read accepted");
      else begin
        axi_expect_t expect_item = axi_read_expect.pop_front();
        if (s_axi_rresp != expect_item.resp)
          fail($sformatf("AXI read of 0x%03x answered %0d, expected %0d", expect_item.address, s_axi_rresp,
                         expect_item.resp));
        if (expect_item.resp != RESP_OKAY && s_axi_rdata != 0)
          fail($sformatf("AXI read of unmapped 0x%03x returned %08x, expected 0", expect_item.address,
                         s_axi_rdata));
      end
    end
  endfunction

  function automatic void flush_scoreboards();
    for (int p = 0; p < PORTS; p++)
      pending_reads[p].delete();
  endfunction

  function automatic void core_logic_reset();
    model.reset();
    flush_scoreboards();
    directed_value.delete();
    spill_accept_cycles.delete();
    l1_generation++;
    core_reset_entries++;
  endfunction

  task automatic drive_inputs();
    // Payload read ports
    for (int p = 0; p < PORTS; p++) begin
      bit hold_valid = pl_rd_req_valid[p] && !pl_rd_req_ready[p];
      if (read_queue[p].size() != 0 && (hold_valid || chance(read_issue_pct))) begin
        pl_rd_req_valid[p] <= 1'b1;
        pl_rd_req_wave[6*p +: 6] <= 6'(read_queue[p][0].wave);
        pl_rd_req_offset[8*p +: 8] <= 8'(read_queue[p][0].offset);
        pl_rd_req_tag[8*p +: 8] <= 8'(read_queue[p][0].tag);
        if (payload_window && first_offer < 0)
          first_offer = cycle + 1;
      end else begin
        pl_rd_req_valid[p] <= 1'b0;
        pl_rd_req_wave[6*p +: 6] <= 6'($urandom());
        pl_rd_req_offset[8*p +: 8] <= 8'($urandom());
      end
      pl_rd_rsp_ready[p] <= !response_hold[p] && chance(response_ready_pct);
    end

    // Payload write ports
    for (int p = 0; p < PORTS; p++) begin
      bit hold_valid = pl_wr_valid[p] && !pl_wr_ready[p];
      if (write_queue[p].size() != 0 && (hold_valid || chance(write_issue_pct))) begin
        pl_wr_valid[p] <= 1'b1;
        pl_wr_wave[6*p +: 6] <= 6'(write_queue[p][0].wave);
        pl_wr_offset[8*p +: 8] <= 8'(write_queue[p][0].offset);
        pl_wr_tag[8*p +: 8] <= 8'(write_queue[p][0].tag);
        pl_wr_data[64*p +: 64] <= write_queue[p][0].value;
        if (payload_window && first_offer < 0)
          first_offer = cycle + 1;
      end else begin
        pl_wr_valid[p] <= 1'b0;
        pl_wr_data[64*p +: 64] <= random64();
      end
    end

    // Frame requests
    if (request_queue.size() != 0 && ((req_valid && !req_ready) || chance(request_issue_pct))) begin
      req_valid <= 1'b1;
      req_data <= request_queue[0];
    end else begin
      req_valid <= 1'b0;
      req_data <= random64();
    end

    // Hit records
    if (hit_queue.size() != 0 && ((hit_valid && !hit_ready) || chance(hit_issue_pct))) begin
      hit_valid <= 1'b1;
      hit_wave <= 6'(hit_queue[0].wave);
      hit_lane <= 5'(hit_queue[0].lane);
      hit_data <= hit_queue[0].data;
    end else begin
      hit_valid <= 1'b0;
      hit_data <= {random64(), random64()};
    end

    // L1: back-pressure and in-order read data. Reads that the L1 accepted
    // are discarded while the core reset is low, as the link requires, after
    // l1_discard_delay cycles in which it may still answer them.
    l1_req_ready <= l1_ready_follows ? l1_req_valid : chance(l1_ready_pct);
    core_reset_low_cycles = core_rst_n ? 0 : core_reset_low_cycles + 1;
    if (!core_rst_n && core_reset_low_cycles > l1_discard_delay) begin
      l1_reads_dropped += l1_reads.size();
      l1_reads.delete();
      l1_last_due = cycle;
      l1_rsp_valid <= 1'b0;
    end else if (l1_reads.size() != 0 && l1_reads[0].due <= cycle + 1) begin
      if (!core_rst_n)
        late_answers_offered++;
      l1_rsp_valid <= 1'b1;
      l1_rsp_data <= l1_reads[0].data;
      l1_rsp_error <= l1_reads[0].error;
    end else begin
      l1_rsp_valid <= 1'b0;
      l1_rsp_error <= 1'b0;
      l1_rsp_data <= {random64(), random64(), random64(), random64(), random64(), random64(), random64(),
                      random64()};
    end

    // AXI clock enable, high in the cycle before each master clock edge
    axi_phase++;
    case (axi_clock_mode)
      0: axi_clk_en <= axi_phase % 2 == 1;
      1: axi_clk_en <= axi_phase % 3 == 2;
      default: axi_clk_en <= !axi_clk_en && chance(60);
    endcase

    scan_in <= scan_noise ? $urandom() : 32'd0;
  endtask

  int trace_cycles = 0;
  int trace_from = 0;
  int debug_wave = -1;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle >= trace_from && cycle < trace_from + trace_cycles)
      $display("[cycle %0d] en %0b arst %0b crst %0b | aw %0b/%0b w %0b/%0b b %0b/%0b %0d ar %0b/%0b %03x r %0b/%0b %08x %0d | req %0b/%0b rd %02x/%02x wr %02x/%02x | l1 %0b/%0b %0b %010x rsp %0b/%0b out %0d",
               cycle, axi_clk_en, axi_rst_n, core_rst_n, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid,
               s_axi_rready, s_axi_rdata, s_axi_rresp, req_valid, req_ready, pl_rd_req_valid, pl_rd_req_ready,
               pl_wr_valid, pl_wr_ready, l1_req_valid, l1_req_ready, l1_req_write, l1_req_addr, l1_rsp_valid,
               l1_rsp_ready, l1_reads.size());
    core_reset_history = {core_reset_history[2:0], core_rst_n};
    axi_edge_before = axi_edge_now;
    axi_edge_now = axi_clk_en;
    axi_outputs_in_reset = axi_logic_in_reset;
    axi_entering_reset = 0;
    if (axi_edge_now) begin
      axi_reset_history = {axi_reset_history[1:0], axi_rst_n};
      axi_entering_reset = !axi_reset_history[2] && !axi_logic_in_reset;
      axi_logic_in_reset = !axi_reset_history[2];
      if (axi_reset_history[1:0] == 2'b10)
        axi_reset_low_edge = cycle;
      if (axi_reset_history[1:0] == 2'b01)
        axi_reset_high_edge = cycle;
    end
    if (core_reset_history[1:0] == 2'b10)
      core_reset_low_edge = cycle;
    if (core_reset_history[1:0] == 2'b01)
      core_reset_high_edge = cycle;
    access_waves = '0;
    hit_waves = '0;

    if (model != null) begin
      model.now = cycle;
      check_reset_outputs();
      check_axi_outputs();
      check_l1_response_ready();
      take_read_responses();
      take_accesses();
      model.tick(accesses_moved());
      take_l1();
      take_request();
      take_axi();
      if (axi_entering_reset) begin
        axi_write_expect.delete();
        axi_read_expect.delete();
      end
      if (axi_edge_now) begin
        drive_axi_master();
        axi_edges++;
      end
      if (!core_reset_history[2] && core_reset_history[3])
        core_logic_reset();
      if (checks_on)
        check_read_age();
    end
    drive_inputs();

    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end
    if (checks_on && cycle - last_progress > STALL_LIMIT_CYCLES && work_waiting()) begin
      fail($sformatf("watchdog: nothing accepted for %0d cycles with work waiting", STALL_LIMIT_CYCLES));
      finish_run();
    end
  end

  // A ready must not follow an input within the cycle. Between edges every
  // valid and ready input is inverted for a moment and then put back.
  task automatic perturb_between_edges();
    logic [7:0] rd_valid_saved;
    logic [7:0] wr_valid_saved;
    logic [7:0] rsp_ready_saved;
    logic [6:0] single_saved;
    logic [21:0] readies;
    rd_valid_saved = pl_rd_req_valid;
    wr_valid_saved = pl_wr_valid;
    rsp_ready_saved = pl_rd_rsp_ready;
    single_saved = {req_valid, hit_valid, l1_req_ready, l1_rsp_valid, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid};
    readies = {pl_rd_req_ready, pl_wr_ready, req_ready, hit_ready, l1_rsp_ready, s_axi_awready, s_axi_wready,
               s_axi_arready};
    #(period_ns / 8.0);
    pl_rd_req_valid = ~rd_valid_saved;
    pl_wr_valid = ~wr_valid_saved;
    pl_rd_rsp_ready = ~rsp_ready_saved;
    {req_valid, hit_valid, l1_req_ready, l1_rsp_valid, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = ~single_saved;
    #(period_ns / 8.0);
    if ({pl_rd_req_ready, pl_wr_ready, req_ready, hit_ready, l1_rsp_ready, s_axi_awready, s_axi_wready,
         s_axi_arready} !== readies)
      fail("a ready output changed with its inputs between clock edges");
    pl_rd_req_valid = rd_valid_saved;
    pl_wr_valid = wr_valid_saved;
    pl_rd_rsp_ready = rsp_ready_saved;
    {req_valid, hit_valid, l1_req_ready, l1_rsp_valid, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = single_saved;
  endtask

  always @(negedge core_clk)
    if (perturb_inputs && checks_on && core_rst_n)
      perturb_between_edges();

  function automatic bit work_waiting();
    if (request_queue.size() != 0 || hit_queue.size() != 0)
      return 1;
    for (int p = 0; p < PORTS; p++)
      if (read_queue[p].size() != 0 || write_queue[p].size() != 0
          || (pending_reads[p].size() != 0 && response_hold[p] == 0))
        return 1;
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic longint issue_request(bit [63:0] data);
    request_queue.push_back(data);
    requests_issued++;
    return requests_issued;
  endfunction

  task automatic wait_accepted(longint number, int limit = 20000);
    int waited = 0;
    while (requests_accepted < number && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (requests_accepted < number)
      fail($sformatf("frame request %0d not accepted within %0d cycles", number, limit));
  endtask

  task automatic request_and_wait(bit [63:0] data);
    longint number = issue_request(data);
    wait_accepted(number);
  endtask

  task automatic push_frame(int wave, int size, int hit = 0);
    request_and_wait(push_request(wave, size, hit));
  endtask

  task automatic pop_frame(int wave);
    request_and_wait(pop_request(wave));
  endtask

  task automatic resize_frame(int wave, int change);
    request_and_wait(resize_request(wave, change));
  endtask

  function automatic void queue_read(int port, int wave, int offset, bit measure = 0, int mark = 0);
    read_item_t item;
    item.wave = wave;
    item.offset = offset;
    item.tag = read_tag[port];
    item.measure = measure;
    item.mark = mark;
    read_tag[port] = (read_tag[port] + 1) % 256;
    read_queue[port].push_back(item);
  endfunction

  function automatic void queue_write(int port, int wave, int offset, longint value, int mark = 0);
    write_item_t item;
    item.wave = wave;
    item.offset = offset;
    item.tag = write_tag[port];
    item.value = value;
    item.mark = mark;
    write_tag[port] = (write_tag[port] + 1) % 256;
    write_queue[port].push_back(item);
  endfunction

  function automatic void queue_hit(int wave, int lane, bit [127:0] data, int mark = 0);
    hit_item_t item;
    item.wave = wave;
    item.lane = lane;
    item.data = data;
    item.mark = mark;
    hit_queue.push_back(item);
  endfunction

  // Words spread over the ports by offset, so eight consecutive words go to eight ports
  function automatic void queue_frame_writes(int wave, int first, int count);
    for (int offset = first; offset < first + count; offset++)
      queue_write(offset % PORTS, wave, offset, random64());
  endfunction

  function automatic void queue_frame_reads(int wave, int first, int count, bit measure = 0);
    for (int offset = first; offset < first + count; offset++)
      queue_read(offset % PORTS, wave, offset, measure);
  endfunction

  function automatic bit drained();
    if (request_queue.size() != 0 || hit_queue.size() != 0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (read_queue[p].size() != 0 || write_queue[p].size() != 0 || pending_reads[p].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit = 20000);
    int waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!drained())
      fail($sformatf("traffic did not drain within %0d cycles", limit));
  endtask

  // Drained, the L1 link idle for a while and the spill/fill engine not busy.
  // Requests queued inside the block can keep it busy with no L1 traffic, for
  // example pops that each wait for a restore, so the last acceptance of a
  // request counts as activity too.
  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    bit [31:0] status;
    bit [1:0] resp;
    wait_drained(limit);
    forever begin
      while ((l1_idle_cycles < 64 || l1_reads.size() != 0 || cycle - last_request_accept < 64) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      axi_read(REG_STATUS, status, resp);
      if (status[1] == 0 && l1_idle_cycles >= 64 && l1_reads.size() == 0)
        break;
      if (waited >= limit) begin
        fail($sformatf("spill/fill engine still busy after %0d cycles (STATUS %08x)", limit, status));
        break;
      end
      wait_cycles(16);
      waited += 16;
    end
    model.settle();
  endtask

  function automatic void flush_drivers();
    requests_issued -= request_queue.size();
    request_queue.delete();
    hit_queue.delete();
    for (int p = 0; p < PORTS; p++) begin
      read_queue[p].delete();
      write_queue[p].delete();
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master, on the edges that axi_clk_en enables
  //--------------------------------------------------------------------------

  // Test threads only queue commands and wait on counters: they resume after
  // the edge's non-blocking updates, so they never sample the ports themselves.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } axi_command_t;

  axi_command_t axi_commands[$];
  longint axi_commands_issued = 0;
  longint axi_commands_done = 0;
  longint axi_edges = 0;
  int axi_state = 0;
  int axi_wait = 0;
  int axi_delay = 0;
  bit [31:0] axi_result_data = '0;
  bit [1:0] axi_result_resp = '0;
  bit axi_result_completed = 0;

  function automatic void axi_master_done(bit completed);
    axi_result_completed = completed;
    void'(axi_commands.pop_front());
    axi_commands_done++;
    axi_state = 0;
  endfunction

  // One step of the master on an axi_clk edge, from the values before the edge
  task automatic drive_axi_master();
    if (!axi_rst_n) begin
      if (axi_state != 0)
        axi_master_done(0);
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end
    case (axi_state)
      0: begin
        if (axi_commands.size() != 0) begin
          axi_command_t command = axi_commands[0];
          axi_result_data = '0;
          axi_result_resp = 2'b11;
          axi_wait = 0;
          if (command.write) begin
            s_axi_awvalid <= 1'b1;
            s_axi_awaddr <= command.address;
            s_axi_wvalid <= 1'b1;
            s_axi_wdata <= command.data;
            s_axi_wstrb <= command.strobe;
          end else begin
            s_axi_arvalid <= 1'b1;
            s_axi_araddr <= command.address;
          end
          axi_state = 1;
        end
      end
      1: begin
        bit accepted = axi_commands[0].write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                                             : s_axi_arvalid && s_axi_arready;
        axi_wait++;
        if (accepted) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
          s_axi_awaddr <= 12'($urandom());
          s_axi_araddr <= 12'($urandom());
          s_axi_wdata <= $urandom();
          axi_delay = $urandom_range(2);
          axi_wait = 0;
          axi_state = 2;
        end else if (axi_wait > 2000) begin
          fail($sformatf("AXI %s of 0x%03x not accepted", axi_commands[0].write ? "write" : "read",
                         axi_commands[0].address));
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
          axi_master_done(0);
        end
      end
      default: begin
        bit write = axi_commands[0].write;
        bit taken = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
        axi_wait++;
        if (taken) begin
          axi_result_resp = write ? s_axi_bresp : s_axi_rresp;
          axi_result_data = write ? 32'd0 : s_axi_rdata;
          s_axi_bready <= 1'b0;
          s_axi_rready <= 1'b0;
          axi_master_done(1);
        end else if (axi_wait > 2000) begin
          fail($sformatf("AXI %s of 0x%03x got no response", write ? "write" : "read", axi_commands[0].address));
          s_axi_bready <= 1'b0;
          s_axi_rready <= 1'b0;
          axi_master_done(0);
        end else if (axi_delay > 0) begin
          axi_delay--;
        end else begin
          if (write)
            s_axi_bready <= 1'b1;
          else
            s_axi_rready <= 1'b1;
        end
      end
    endcase
  endtask

  task automatic axi_edge();
    longint edges = axi_edges;
    wait (axi_edges > edges);
  endtask

  task automatic axi_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                              output bit [31:0] read_data, output bit [1:0] resp, output bit completed);
    axi_command_t command;
    longint number;
    command.write = write;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    axi_commands.push_back(command);
    axi_commands_issued++;
    number = axi_commands_issued;
    wait (axi_commands_done >= number);
    read_data = axi_result_data;
    resp = axi_result_resp;
    completed = axi_result_completed;
  endtask

  // completed is 0 when the AXI reset cut the transfer short
  task automatic axi_write_checked(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                   output bit [1:0] resp, output bit completed);
    bit [31:0] unused;
    axi_transfer(1, address, data, strobe, unused, resp, completed);
  endtask

  task automatic axi_read_checked(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                                  output bit completed);
    axi_transfer(0, address, 32'd0, 4'd0, data, resp, completed);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] resp;
    bit completed;
    axi_write_checked(address, data, strobe, resp, completed);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    bit completed;
    axi_read_checked(address, data, resp, completed);
  endtask

  // Read one register and compare it with the model
  task automatic expect_register(bit [11:0] address, string where);
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] expected;
    axi_read(address, data, resp);
    expected = model.register_value(address);
    if (address == REG_STATUS)
      expected[1] = 1'b0;
    if (address == REG_ERROR_INFO && model.error_info_matches(data))
      expected = data;
    if (resp != model.read_response(address) || data != expected)
      fail($sformatf("%s: register 0x%03x reads %08x (resp %0d), expected %08x", where, address, data, resp,
                     expected));
  endtask

  // Every register but CONFLICT_COUNT, with the block quiet
  task automatic check_registers(string where);
    bit [11:0] addresses[$] = '{REG_ID, REG_GEOMETRY, REG_CONTROL, REG_WATERMARK, REG_SPILL_BASE_LO,
                                REG_SPILL_BASE_HI, REG_SPILL_STRIDE, REG_STATUS, REG_ERROR_STATUS,
                                REG_ERROR_INFO, REG_PUSH_COUNT, REG_POP_COUNT, REG_RESIZE_COUNT,
                                REG_SPILL_COUNT, REG_FILL_COUNT, REG_RECORD_COUNT, REG_HIT_COUNT,
                                REG_DROP_COUNT};
    foreach (addresses[i])
      expect_register(addresses[i], where);
  endtask

  task automatic read_conflicts(output bit [31:0] value);
    bit [1:0] resp;
    axi_read(REG_CONFLICT_COUNT, value, resp);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic core_reset(int cycles = 4);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // Low for a number of axi_clk edges
  task automatic axi_reset(int edges = 4);
    axi_edge();
    axi_rst_n <= 1'b0;
    repeat (edges) axi_edge();
    axi_rst_n <= 1'b1;
  endtask

  task automatic both_resets(int edges = 4);
    axi_edge();
    axi_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    repeat (edges) axi_edge();
    axi_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Frame checks shared by the tests
  //--------------------------------------------------------------------------

  // Read back every word of a wave's top frame
  task automatic check_top_frame(int wave);
    frame_t frame = model.top_frame(wave);
    queue_frame_reads(wave, 0, frame.size);
  endtask

  // Fill a wave's top frame with fresh values
  task automatic write_top_frame(int wave);
    frame_t frame = model.top_frame(wave);
    queue_frame_writes(wave, 0, frame.size);
  endtask

  task automatic configure_l1(int ready_pct, int latency_min, int latency_max, int error_pct);
    l1_ready_pct = ready_pct;
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
    l1_error_pct = error_pct;
  endtask

  task automatic pop_all(int wave, bit check = 1);
    while (model.depth(wave) != 0) begin
      pop_frame(wave);
      if (check && model.depth(wave) != 0) begin
        wait_cycles(SETTLE_CYCLES);
        check_top_frame(wave);
      end
    end
  endtask

  `include "valencia_pfa_tests.svh"
  `include "valencia_pfa_cases.svh"

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("banks=%d", banks_expected));
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("debug_wave=%d", debug_wave));
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      read_tag[p] = 0;
      write_tag[p] = 0;
    end
    model = new(banks_expected);
    $display("valencia_pfa_tb: test %s seed %0d period %.3f ns banks %0d", test_name, seed, period_ns,
             banks_expected);

    top_may_spill = model.regions < WAVES;

    // Both resets from the first edge. The reset run starts from random
    // traffic instead and holds each reset for its minimum length.
    if (test_name == "resets") begin
      random_start();
      fork
        core_reset(4);
        axi_reset(4);
      join
    end else begin
      core_rst_n <= 1'b0;
      axi_rst_n <= 1'b0;
      wait_cycles(12);
      core_rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
    end
    wait_cycles(8);
    model.reset();
    flush_scoreboards();
    l1_reads.delete();
    axi_write_expect.delete();
    axi_read_expect.delete();
    last_progress = cycle;
    checks_on = 1;
    check_registers("after reset");

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "spill": test_spill();
      "hits": test_hits();
      "registers": test_registers();
      "errors": test_errors();
      "resets": test_resets();
      "ordering": test_ordering();
      "banks": test_banks();
      "directed": test_directed();
      default: fail({"unknown test ", test_name});
    endcase
    added_cases();

    wait_quiet();
    check_registers("end of run");
    finish_run();
  end

endmodule
