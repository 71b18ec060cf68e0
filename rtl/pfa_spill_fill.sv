// Spill/fill engine. It runs one block spill job, one fill job and one record transfer
// at a time. A spilled block is read from eight banks at once and goes to the L1
// request register directly when that register and the spill queue are empty, else
// through the staging macros. Fill data is written from the link pins straight into
// staging and read from there into the arena. Consecutive blocks of each queue
// alternate between the two staging pairs, and a pair takes one access per cycle.
module pfa_spill_fill #(
  parameter int BANKS = 32
) (
  input  logic         clk,
  input  logic         reset,

  // Jobs
  input  logic         spill_start,
  input  logic [5:0]   spill_wave,
  input  logic [4:0]   spill_count,
  input  logic [13:0]  spill_block,
  input  logic [7:0]   spill_pos,
  input  logic [5:0]   spill_region,
  output logic         spill_active,
  output logic [5:0]   spill_job_wave,

  input  logic         fill_start,
  input  logic [5:0]   fill_wave,
  input  logic [13:0]  fill_high,
  input  logic [12:0]  fill_low,
  input  logic [7:0]   fill_pos,
  input  logic [5:0]   fill_region,
  output logic         fill_active,
  output logic [5:0]   fill_job_wave,

  input  logic         record_start,
  input  logic         record_fetch,
  input  logic [5:0]   record_wave,
  input  logic [7:0]   record_frame,
  input  logic [2:0]   record_sequence,
  output logic         record_active,
  output logic [5:0]   record_job_wave,

  // Progress
  output logic         spill_mark_valid,
  output logic [5:0]   spill_mark_wave,
  output logic [13:0]  spill_mark,
  output logic         fill_mark_valid,
  output logic [5:0]   fill_mark_wave,
  output logic [13:0]  fill_mark,
  output logic         fill_done_valid,
  output logic [5:0]   fill_done_wave,
  output logic         record_done_valid,
  output logic [5:0]   record_done_wave,
  output logic [7:0]   record_done_low,

  // Fetched record for the request unit
  output logic         fetched_valid,
  input  logic         fetched_ready,
  output logic [5:0]   fetched_wave,
  output logic [2:0]   fetched_sequence,
  output logic [7:0]   fetched_frame,
  output logic [63:0]  fetched_record,

  // Link table
  output logic         link_valid,
  output logic         link_write,
  output logic [8:0]   link_index,
  output logic [63:0]  link_record,
  input  logic         link_grant,
  input  logic         link_return_valid,
  input  logic [63:0]  link_return_record,

  // Arena
  output logic         arena_valid,
  output logic         arena_write,
  output logic [5:0]   arena_bank,
  output logic [63:0]  arena_row,
  output logic [511:0] arena_data,
  output logic         arena_data_valid,
  input  logic [511:0] spill_data,

  // L1 link
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic         l1_req_write,
  output logic [39:0]  l1_req_addr,
  output logic [511:0] l1_req_data,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [511:0] l1_rsp_data,
  input  logic         l1_rsp_error,

  // Configuration
  input  logic [33:0]  spill_base_line,
  input  logic [25:0]  spill_stride_line,

  // Events
  output logic         spilled_event,
  output logic         filled_event,
  output logic         record_event,
  output logic         l1_error_event,
  output logic         busy
);


  localparam int OUTSTANDING = 16;

  // Offset of a wave's area in lines, as the products of the stride with the wave's
  // low and high three bits. The next stage adds them and the base, so the multiply
  // is split evenly over two cycles.
  function automatic logic [57:0] wave_offset(input logic [5:0] wave, input logic [25:0] stride_line);
    logic [28:0] low;
    logic [28:0] high;
    low = {26'd0, wave[2:0]} * {3'd0, stride_line};
    high = {26'd0, wave[5:3]} * {3'd0, stride_line};
    return {high, low};
  endfunction

  function automatic logic [33:0] wave_line(input logic [57:0] offset, input logic [33:0] base_line);
    return base_line + {5'd0, offset[28:0]} + {2'd0, offset[57:29], 3'd0};
  endfunction

  // Rows of the eight words of a block at a region position
  function automatic logic [63:0] block_rows(input logic [5:0] region, input logic [7:0] pos);
    logic [63:0] rows;
    for (int j = 0; j < 8; j++) begin
      rows[j*8 +: 8] = pfa_pkg::arena_row(region, pfa_pkg::pos_add(pos, 9'(j), BANKS), BANKS);
    end
    return rows;
  endfunction

  // Jobs stay busy until their last progress event has reached the stack table
  logic spill_running;
  logic fill_running;
  logic record_running;

  assign spill_active = spill_running || spill_mark_valid;
  assign fill_active = fill_running || fill_mark_valid || fill_done_valid;
  assign record_active = record_running || record_done_valid;

  // ------------------------------------------------------------------
  // Spill job
  logic        spill_settled;
  logic [13:0] spill_read_block;
  logic [7:0]  spill_read_pos;
  logic [5:0]  spill_job_region;
  logic [4:0]  spill_reads_left;
  logic [4:0]  spill_accepts_left;
  logic [13:0] spill_send_block;
  logic [57:0] spill_wave_offset;
  logic [33:0] spill_wave_line;
  logic        spill_issue;
  logic [4:0]  spill_return;
  logic        spill_arrive;
  logic        spill_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_running <= 1'b0;
      spill_settled <= 1'b0;
      spill_return <= '0;
    end else begin
      spill_return <= {spill_return[3:0], spill_issue};
      if (spill_start) begin
        spill_running <= 1'b1;
        spill_settled <= 1'b0;
      end else begin
        spill_settled <= spill_running;
        if (spill_accept && (spill_accepts_left == 5'd1)) begin
          spill_running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    spill_wave_offset <= wave_offset(spill_job_wave, spill_stride_line);
    spill_wave_line <= wave_line(spill_wave_offset, spill_base_line);
    if (spill_start) begin
      spill_job_wave <= spill_wave;
      spill_read_block <= spill_block;
      spill_read_pos <= spill_pos;
      spill_job_region <= spill_region;
      spill_reads_left <= spill_count;
      spill_accepts_left <= spill_count;
    end else begin
      if (spill_issue) begin
        spill_read_block <= spill_read_block + 14'd1;
        spill_read_pos <= pfa_pkg::pos_add(spill_read_pos, 9'd8, BANKS);
        spill_reads_left <= spill_reads_left - 5'd1;
      end
      if (spill_accept) begin
        spill_accepts_left <= spill_accepts_left - 5'd1;
      end
    end
  end

  // The read leaves the engine's register, passes the two bank registers and the SRAM
  // edge, and the block leaves the gather register on the cycle after that
  assign spill_arrive = spill_return[4];

  // ------------------------------------------------------------------
  // Staging queues and pairs
  logic [6:0] spill_queue_count;
  logic [5:0] spill_queue_write;
  logic [5:0] spill_queue_read;
  logic [6:0] fill_queue_count;
  logic [5:0] fill_queue_write;
  logic [5:0] fill_queue_read;

  logic spill_stage_write;
  logic fill_stage_write;
  logic response_block;
  logic spill_stage_read;
  logic fill_commit;
  logic spill_stage_read_want;
  logic spill_staged_return;
  logic spill_read_pair;
  logic fill_read_valid;
  logic fill_read_pair;
  logic [4:0] fill_read_entry;
  logic fill_data_pair;

  logic [1:0]        pair_enable;
  logic [1:0]        pair_write;
  logic [1:0][5:0]   pair_address;
  logic [1:0][511:0] pair_write_data;
  logic [1:0][511:0] pair_read_data;

  // Pair use: a fill read committed a cycle earlier, the spill write and the fill write
  // that it was committed around, then a spill read. The pins' ready already reserves
  // the fill write's pair, and the pair writes the pins whenever the ready is high, so
  // that no SRAM pin waits for l1_rsp_valid. A write with no response lands in the free
  // entry that the next response writes again.
  logic [1:0] fill_write_slot;

  assign fill_write_slot = response_ready ? (2'b01 << fill_queue_write[0]) : 2'b00;

  always_comb begin
    logic [1:0] taken;
    taken = fill_write_slot;
    spill_stage_read = 1'b0;
    pair_enable = '0;
    pair_write = '0;
    pair_address = '0;
    pair_write_data = '0;
    for (int q = 0; q < 2; q++) begin
      pair_write_data[q] = l1_rsp_data;
      pair_address[q] = {1'b1, fill_queue_write[5:1]};
    end
    if (response_ready) begin
      pair_enable[fill_queue_write[0]] = 1'b1;
      pair_write[fill_queue_write[0]] = 1'b1;
    end
    if (fill_read_valid) begin
      taken[fill_read_pair] = 1'b1;
      pair_enable[fill_read_pair] = 1'b1;
      pair_address[fill_read_pair] = {1'b1, fill_read_entry};
    end
    if (spill_stage_write) begin
      taken[spill_queue_write[0]] = 1'b1;
      pair_enable[spill_queue_write[0]] = 1'b1;
      pair_write[spill_queue_write[0]] = 1'b1;
      pair_address[spill_queue_write[0]] = {1'b0, spill_queue_write[5:1]};
      pair_write_data[spill_queue_write[0]] = spill_data;
    end
    if (spill_stage_read_want && !taken[spill_queue_read[0]]) begin
      spill_stage_read = 1'b1;
      pair_enable[spill_queue_read[0]] = 1'b1;
      pair_address[spill_queue_read[0]] = {1'b0, spill_queue_read[5:1]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    pfa_sram_stage u_sram (
      .clk        (clk),
      .enable     (pair_enable[s/2]),
      .write      (pair_write[s/2]),
      .address    (pair_address[s/2]),
      .write_data (pair_write_data[s/2][(s%2)*256 +: 256]),
      .read_data  (pair_read_data[s/2][(s%2)*256 +: 256])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_queue_count <= '0;
      spill_queue_write <= '0;
      spill_queue_read <= '0;
      fill_queue_count <= '0;
      fill_queue_write <= '0;
      fill_queue_read <= '0;
      spill_staged_return <= 1'b0;
      fill_read_valid <= 1'b0;
    end else begin
      spill_queue_count <= spill_queue_count + {6'd0, spill_stage_write} - {6'd0, spill_stage_read};
      fill_queue_count <= fill_queue_count + {6'd0, response_block} - {6'd0, fill_commit};
      if (spill_stage_write) begin
        spill_queue_write <= spill_queue_write + 6'd1;
      end
      if (spill_stage_read) begin
        spill_queue_read <= spill_queue_read + 6'd1;
      end
      if (fill_stage_write) begin
        fill_queue_write <= fill_queue_write + 6'd1;
      end
      if (fill_commit) begin
        fill_queue_read <= fill_queue_read + 6'd1;
      end
      spill_staged_return <= spill_stage_read;
      fill_read_valid <= fill_commit;
    end
  end

  always_ff @(posedge clk) begin
    spill_read_pair <= spill_queue_read[0];
    fill_read_pair <= fill_queue_read[0];
    fill_read_entry <= fill_queue_read[5:1];
    fill_data_pair <= fill_read_pair;
  end

  // ------------------------------------------------------------------
  // L1 responses, in the order of the reads
  logic [OUTSTANDING-1:0] read_kind;
  logic [4:0]             read_count;
  logic [3:0]             read_write_pointer;
  logic [3:0]             read_read_pointer;
  logic                   read_issue;
  logic [4:0]             link_reads;
  logic                   link_read_accept;
  logic                   read_issue_record;
  logic                   response;
  logic                   response_record;
  logic                   response_ready;
  logic                   next_fill_pair;
  logic                   next_spill_pair;

  assign response = l1_rsp_valid && l1_rsp_ready;
  assign response_record = read_kind[read_read_pointer];
  assign fill_stage_write = response && !response_record;
  assign l1_rsp_ready = response_ready;

  // Only the staging pointers and the ready see the response at the pins. The counts and
  // the record take it from registers an edge later.
  logic        response_taken;
  logic        response_taken_record;
  logic [63:0] response_low;
  logic        record_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= response;
    end
  end

  always_ff @(posedge clk) begin
    response_taken_record <= response_record;
    response_low <= l1_rsp_data[63:0];
  end

  assign response_block = response_taken && !response_taken_record;
  assign record_response = response_taken && response_taken_record;

  // A response goes straight into staging, so the pins are ready only when the next
  // fill write cannot meet a spill write on the same pair and the queue has room.
  // They stay low with no read outstanding, so that a line that the L1 answers after
  // a core reset is never taken for a later read.
  assign next_fill_pair = fill_queue_write[0] ^ fill_stage_write;
  assign next_spill_pair = spill_queue_write[0] ^ spill_stage_write;


  always_ff @(posedge clk) begin
    if (reset) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= ((link_reads + {4'd0, link_read_accept} - {4'd0, response}) != 5'd0)
                     && ((fill_queue_count + {6'd0, response_block} + {6'd0, response_ready}) < 7'd63)
                     && !(spill_return[3] && (next_fill_pair == next_spill_pair))
                     && !(fill_commit && (next_fill_pair == fill_queue_read[0]));
    end
  end

  // Reads that the L1 has accepted and not yet answered
  assign link_read_accept = l1_req_valid && l1_req_ready && !l1_req_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_reads <= '0;
    end else begin
      link_reads <= link_reads + {4'd0, link_read_accept} - {4'd0, response};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      read_write_pointer <= '0;
      read_read_pointer <= '0;
    end else begin
      if (response) begin
        read_read_pointer <= read_read_pointer + 4'd1;
      end
      if (read_issue) begin
        read_write_pointer <= read_write_pointer + 4'd1;
      end
      read_count <= read_count + {4'd0, read_issue} - {4'd0, response_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_kind[read_write_pointer] <= read_issue_record;
    end
  end

  // ------------------------------------------------------------------
  // Fill job
  logic        fill_settling;
  logic        fill_settled;
  logic        fill_read_done;
  logic [13:0] fill_read_block;
  logic [13:0] fill_write_block;
  logic [12:0] fill_job_low;
  logic [7:0]  fill_job_pos;
  logic [5:0]  fill_job_region;
  logic [57:0] fill_wave_offset;
  logic [33:0] fill_wave_line;
  logic        fill_read_issue;
  logic        fill_arena_write;
  logic [7:0]  fill_write_pos;
  logic [13:0] fill_write_distance;
  logic [13:0] arena_block;
  logic        fill_last;

  assign fill_write_distance = fill_write_block - {1'b0, fill_job_low};
  assign fill_write_pos = pfa_pkg::pos_add(fill_job_pos, {fill_write_distance[5:0], 3'b000}, BANKS);
  assign fill_arena_write = arena_valid && arena_write;
  assign fill_last = arena_block == {1'b0, fill_job_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_running <= 1'b0;
      fill_settling <= 1'b0;
      fill_settled <= 1'b0;
      fill_read_done <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_running <= 1'b1;
        fill_settling <= 1'b0;
        fill_settled <= 1'b0;
        fill_read_done <= 1'b0;
      end else begin
        fill_settling <= fill_running;
        fill_settled <= fill_settling;
        if (fill_arena_write && fill_last) begin
          fill_running <= 1'b0;
        end
        if (fill_read_issue && (fill_read_block == {1'b0, fill_job_low})) begin
          fill_read_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_wave_offset <= wave_offset(fill_job_wave, spill_stride_line);
    fill_wave_line <= wave_line(fill_wave_offset, spill_base_line);
    if (fill_start) begin
      fill_job_wave <= fill_wave;
      fill_read_block <= fill_high - 14'd1;
      fill_write_block <= fill_high - 14'd1;
      fill_job_low <= fill_low;
      fill_job_pos <= fill_pos;
      fill_job_region <= fill_region;
    end else begin
      if (fill_read_issue) begin
        fill_read_block <= fill_read_block - 14'd1;
      end
      if (fill_commit) begin
        fill_write_block <= fill_write_block - 14'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Record transfer
  localparam logic [2:0] RECORD_IDLE = 3'd0;
  localparam logic [2:0] RECORD_READ = 3'd1;
  localparam logic [2:0] RECORD_WAIT_LINK = 3'd2;
  localparam logic [2:0] RECORD_SEND = 3'd3;
  localparam logic [2:0] RECORD_WAIT_L1 = 3'd4;
  localparam logic [2:0] RECORD_WRITE_LINK = 3'd5;
  localparam logic [2:0] RECORD_RESTORE = 3'd6;

  logic [2:0]  record_state;
  logic        record_job_fetch;
  logic [7:0]  record_job_frame;
  logic [2:0]  record_job_sequence;
  logic [63:0] record_value;
  logic [57:0] record_wave_offset;
  logic [33:0] record_line;
  logic        record_settling;
  logic        record_settled;
  logic        record_load;
  logic        record_accept;

  assign record_running = record_state != RECORD_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_state <= RECORD_IDLE;
      record_settling <= 1'b0;
      record_settled <= 1'b0;
    end else begin
      record_settling <= record_running;
      record_settled <= record_settling && record_running;
      case (record_state)
        RECORD_IDLE: begin
          if (record_start) begin
            record_state <= record_fetch ? RECORD_SEND : RECORD_READ;
          end
        end
        RECORD_READ: begin
          if (link_grant) begin
            record_state <= RECORD_WAIT_LINK;
          end
        end
        RECORD_WAIT_LINK: begin
          if (link_return_valid) begin
            record_state <= RECORD_SEND;
          end
        end
        RECORD_SEND: begin
          if (record_load) begin
            record_state <= RECORD_WAIT_L1;
          end
        end
        RECORD_WAIT_L1: begin
          if (!record_job_fetch && record_accept) begin
            record_state <= RECORD_IDLE;
          end else if (record_job_fetch && record_response) begin
            record_state <= RECORD_WRITE_LINK;
          end
        end
        RECORD_WRITE_LINK: begin
          if (link_grant) begin
            record_state <= RECORD_RESTORE;
          end
        end
        default: begin
          if (fetched_ready) begin
            record_state <= RECORD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    record_wave_offset <= wave_offset(record_job_wave, spill_stride_line);
    record_line <= wave_line(record_wave_offset, spill_base_line) + 34'h2000 + 34'(record_job_frame);
    if (record_start && (record_state == RECORD_IDLE)) begin
      record_job_wave <= record_wave;
      record_job_fetch <= record_fetch;
      record_job_frame <= record_frame;
      record_job_sequence <= record_sequence;
    end
    if ((record_state == RECORD_WAIT_LINK) && link_return_valid) begin
      record_value <= link_return_record;
    end else if (record_response) begin
      record_value <= response_low;
    end
  end

  assign link_valid = (record_state == RECORD_READ) || (record_state == RECORD_WRITE_LINK);
  assign link_write = record_state == RECORD_WRITE_LINK;
  assign link_index = {record_job_wave, record_job_frame[2:0]};
  assign link_record = record_value;

  assign fetched_valid = record_state == RECORD_RESTORE;
  assign fetched_wave = record_job_wave;
  assign fetched_sequence = record_job_sequence;
  assign fetched_frame = record_job_frame;
  assign fetched_record = record_value;

  // ------------------------------------------------------------------
  // L1 request register
  logic        l1_kind_spill;
  logic        l1_kind_record;
  logic [13:0] l1_block;
  logic        l1_accept;
  logic        l1_free;
  logic        load_spill_staged;
  logic        load_spill_bypass;
  logic        load_record;
  logic        load_fill;

  assign l1_accept = l1_req_valid && l1_req_ready;
  assign l1_free = !l1_req_valid;
  assign spill_accept = l1_accept && l1_kind_spill;
  assign record_accept = l1_accept && l1_kind_record;

  // A staged spill block needs the register free on the edge after its staging read
  assign load_spill_staged = spill_staged_return;
  assign load_spill_bypass = spill_arrive && l1_free && (spill_queue_count == '0) && !spill_staged_return;
  assign spill_stage_write = spill_arrive && !load_spill_bypass;
  assign spill_stage_read_want = l1_free && (spill_queue_count != '0) && !spill_staged_return;
  assign load_record = l1_free && !load_spill_staged && !load_spill_bypass && !spill_stage_read_want
                    && record_settled && (record_state == RECORD_SEND)
                    && !(record_job_fetch && (read_count == 5'(OUTSTANDING)));
  assign load_fill = l1_free && !load_spill_staged && !load_spill_bypass && !spill_stage_read_want
                  && !load_record && fill_running && fill_settled && !fill_read_done
                  && (read_count < 5'(OUTSTANDING - 1));
  assign record_load = load_record;
  assign fill_read_issue = load_fill;
  assign read_issue = load_fill || (load_record && record_job_fetch);
  assign read_issue_record = load_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_req_valid <= 1'b0;
      l1_req_write <= 1'b0;
    end else begin
      if (load_spill_staged || load_spill_bypass || load_record || load_fill) begin
        l1_req_valid <= 1'b1;
      end else if (l1_accept) begin
        l1_req_valid <= 1'b0;
      end
      if (load_spill_staged || load_spill_bypass) begin
        l1_req_write <= 1'b1;
      end else if (load_record) begin
        l1_req_write <= !record_job_fetch;
      end else if (load_fill) begin
        l1_req_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_spill_staged || load_spill_bypass) begin
      l1_kind_spill <= 1'b1;
      l1_kind_record <= 1'b0;
      l1_block <= spill_send_block;
      l1_req_addr <= {spill_wave_line + 34'(spill_send_block), 6'd0};
      l1_req_data <= load_spill_staged ? pair_read_data[spill_read_pair] : spill_data;
    end else if (load_record) begin
      l1_kind_spill <= 1'b0;
      l1_kind_record <= !record_job_fetch;
      l1_req_addr <= {record_line, 6'd0};
      l1_req_data <= {448'd0, record_value};
    end else if (load_fill) begin
      l1_kind_spill <= 1'b0;
      l1_kind_record <= 1'b0;
      l1_req_addr <= {fill_wave_line + 34'(fill_read_block), 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      spill_send_block <= spill_block;
    end else if (load_spill_staged || load_spill_bypass) begin
      spill_send_block <= spill_send_block + 14'd1;
    end
  end

  // ------------------------------------------------------------------
  // Engine arena slot: spill reads and fill staging reads take turns when both wait
  logic slot_turn;
  logic spill_wants_slot;
  logic fill_wants_slot;

  assign spill_wants_slot = spill_running && spill_settled && (spill_reads_left != '0)
                         && ((spill_queue_count + 7'd5) < 7'd64);
  assign fill_wants_slot = fill_running && (fill_queue_count != '0);
  assign spill_issue = spill_wants_slot && !(fill_wants_slot && slot_turn);
  // A fill read is committed only where the next cycle's spill write cannot meet it
  assign fill_commit = fill_wants_slot && !spill_issue
                    && !(spill_return[3] && (next_spill_pair == fill_queue_read[0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_turn <= 1'b0;
    end else if (spill_issue) begin
      slot_turn <= 1'b1;
    end else if (fill_commit) begin
      slot_turn <= 1'b0;
    end
  end

  // Arena request register: it goes out in the cycle of the committed staging read, and
  // the fill data follows on the lanes in the next cycle from the staging output
  always_ff @(posedge clk) begin
    if (reset) begin
      arena_valid <= 1'b0;
      arena_data_valid <= 1'b0;
    end else begin
      arena_valid <= spill_issue || fill_commit;
      arena_data_valid <= arena_valid && arena_write;
    end
  end

  always_ff @(posedge clk) begin
    arena_write <= fill_commit;
    arena_block <= fill_write_block;
    if (fill_commit) begin
      arena_bank <= pfa_pkg::pos_bank(fill_write_pos, BANKS);
      arena_row <= block_rows(fill_job_region, fill_write_pos);
    end else begin
      arena_bank <= pfa_pkg::pos_bank(spill_read_pos, BANKS);
      arena_row <= block_rows(spill_job_region, spill_read_pos);
    end
  end

  assign arena_data = pair_read_data[fill_data_pair];

  // ------------------------------------------------------------------
  // Progress and events
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_mark_valid <= 1'b0;
      fill_mark_valid <= 1'b0;
      fill_done_valid <= 1'b0;
      record_done_valid <= 1'b0;
      spilled_event <= 1'b0;
      filled_event <= 1'b0;
      record_event <= 1'b0;
      l1_error_event <= 1'b0;
    end else begin
      spill_mark_valid <= spill_accept;
      fill_mark_valid <= fill_arena_write;
      fill_done_valid <= fill_arena_write && fill_last;
      record_done_valid <= record_accept;
      spilled_event <= spill_accept;
      filled_event <= fill_stage_write;
      record_event <= record_accept || record_response;
      l1_error_event <= response && l1_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    spill_mark_wave <= spill_job_wave;
    spill_mark <= l1_block + 14'd1;
    fill_mark_wave <= fill_job_wave;
    fill_mark <= arena_block;
    fill_done_wave <= fill_job_wave;
    record_done_wave <= record_job_wave;
    record_done_low <= record_job_frame + 8'd1;
  end

  assign busy = spill_active || fill_active || record_active || l1_req_valid || (read_count != '0);

`ifndef SYNTHESIS
  // Registers start random, so the checks begin one edge after the first reset edge
  bit reset_seen;
  bit checked;

  initial begin
    reset_seen = 1'b0;
    checked = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    checked <= reset_seen;
  end

  // Invariants: the pins' readiness keeps fill writes off the pair a spill writes
  assert property (@(posedge clk) disable iff (reset || !checked)
    !(spill_stage_write && fill_stage_write && (spill_queue_write[0] == fill_queue_write[0])));
  assert property (@(posedge clk) disable iff (reset || !checked) (spill_queue_count <= 7'd64) && (fill_queue_count <= 7'd64));
  assert property (@(posedge clk) disable iff (reset || !checked) read_count <= 5'(OUTSTANDING));
  assert property (@(posedge clk) disable iff (reset || !checked) !(spill_issue && fill_commit));
  assert property (@(posedge clk) disable iff (reset || !checked)
    !(fill_read_valid && ((spill_stage_write && (spill_queue_write[0] == fill_read_pair))
                          || (fill_stage_write && (fill_queue_write[0] == fill_read_pair)))));
  assert property (@(posedge clk) disable iff (reset || !checked) !(record_response && (record_state != RECORD_WAIT_L1)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(spill_start && spill_running));
  assert property (@(posedge clk) disable iff (reset || !checked) !(fill_start && fill_running));
  assert property (@(posedge clk) disable iff (reset || !checked) !(record_start && record_running));
`endif

endmodule
