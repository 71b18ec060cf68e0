// Frame request unit. Requests pass a two-entry queue and three stages: numbering,
// where each request of a wave gets its generation and sends a probe that asks every
// pipeline slot whether an older access of that wave is still on its way; a wait stage
// that covers the probe's round trip and fetches the wave's stack-table entry; and the
// apply stage, which rewrites the entry in one cycle, starts spills and record transfers
// and sends the new frame to the port-side copy. A background reader sends the frames
// that restores and fills complete, starts fills and scans for background spills.
module pfa_request #(
  parameter int BANKS = 32
) (
  input  logic               clk,
  input  logic               reset,

  // Request port
  input  logic               request_valid,
  output logic               request_ready,
  input  logic [63:0]        request_data,

  // Accepted requests, for the generation counters
  output logic               freeze_valid,
  output logic [5:0]         freeze_wave,

  // In-flight probe
  output logic [5:0]         probe_wave,
  output logic [2:0]         probe_generation,
  input  logic               probe_busy,

  // Stack table
  input  logic [63:0][12:0]  base,
  input  logic [63:0][7:0]   base_pos,
  input  logic [63:0][7:0]   size,
  input  logic [63:0][7:0]   hit,
  input  logic [63:0][7:0]   depth,
  input  logic [63:0][13:0]  mark,
  input  logic [63:0][7:0]   record_low,
  input  logic [63:0]        ready,
  input  logic [63:0][2:0]   generation,
  input  logic [63:0][2:0]   sequence_number,
  input  logic [63:0]        restore_pending,
  input  logic [63:0]        from_l1,
  input  logic [63:0]        fill_wait,
  input  logic [63:0]        dirty,
  input  logic [63:0]        owned,
  input  logic [63:0][5:0]   region,

  output logic               apply_valid,
  output logic [5:0]         apply_wave,
  output logic [12:0]        apply_base,
  output logic [7:0]         apply_base_pos,
  output logic [7:0]         apply_size,
  output logic [7:0]         apply_hit,
  output logic [7:0]         apply_depth,
  output logic               apply_ready,
  output logic [2:0]         apply_generation,
  output logic [2:0]         apply_sequence,
  output logic               apply_restore,
  output logic               apply_from_l1,

  output logic               restore_valid,
  output logic [5:0]         restore_wave,
  output logic [12:0]        restore_base,
  output logic [7:0]         restore_base_pos,
  output logic [7:0]         restore_size,
  output logic [7:0]         restore_hit,
  output logic               restore_fill,
  output logic               restore_record_low_valid,
  output logic [7:0]         restore_record_low,

  output logic               fill_start_valid,
  output logic [5:0]         fill_start_wave,
  output logic               sent_valid,
  output logic [5:0]         sent_wave,
  output logic               region_write,
  output logic [5:0]         region_wave,
  output logic               region_owned,
  output logic [5:0]         region_index,
  output logic               region_fill,

  // Waves that accesses or hit records wait for
  input  logic               wanted_valid,
  input  logic [5:0]         wanted_wave,
  input  logic               hit_wanted_valid,
  input  logic [5:0]         hit_wanted_wave,

  // Waves that an access or hit record accepted in this cycle names, and waves that an
  // access at the head of a port or a hit record waits for (idle ages, below 32 banks)
  input  logic [63:0]        wave_accessed,
  input  logic [63:0]        wave_waiting,

  // Port-side frame copy
  output logic               update_valid,
  output logic [5:0]         update_wave,
  output logic [2:0]         update_generation,
  output logic               update_ready,
  output logic [7:0]         update_pos,
  output logic [7:0]         update_size,
  output logic [5:0]         update_region,

  // Link table
  output logic               link_valid,
  output logic               link_write,
  output logic [8:0]         link_index,
  output logic [63:0]        link_record,
  output logic [2:0]         link_sequence,
  input  logic               link_return_valid,
  input  logic [5:0]         link_return_wave,
  input  logic [2:0]         link_return_sequence,
  input  logic [63:0]        link_return_record,

  // Progress written by the engine, which makes a fetched entry stale
  input  logic               spill_mark_valid,
  input  logic [5:0]         spill_mark_wave,
  input  logic               fill_mark_valid,
  input  logic [5:0]         fill_mark_wave,
  input  logic               fill_done_valid,
  input  logic [5:0]         fill_done_wave,
  input  logic               record_done_valid,
  input  logic [5:0]         record_done_wave,

  // Spill/fill engine jobs
  output logic               spill_start,
  output logic [5:0]         spill_wave,
  output logic [4:0]         spill_count,
  output logic [13:0]        spill_block,
  output logic [7:0]         spill_pos,
  output logic [5:0]         spill_region,
  input  logic               spill_active,
  input  logic [5:0]         spill_job_wave,

  output logic               fill_start,
  output logic [5:0]         fill_wave,
  output logic [13:0]        fill_high,
  output logic [12:0]        fill_low,
  output logic [7:0]         fill_pos,
  output logic [5:0]         fill_region,
  input  logic               fill_active,
  input  logic [5:0]         fill_job_wave,

  output logic               record_start,
  output logic               record_fetch,
  output logic [5:0]         record_wave,
  output logic [7:0]         record_frame,
  output logic [2:0]         record_sequence,
  input  logic               record_active,
  input  logic [5:0]         record_job_wave,

  input  logic               fetched_valid,
  output logic               fetched_ready,
  input  logic [5:0]         fetched_wave,
  input  logic [2:0]         fetched_sequence,
  input  logic [7:0]         fetched_frame,
  input  logic [63:0]        fetched_record,

  // Configuration
  input  logic               background_enable,
  input  logic [4:0]         watermark_high,
  input  logic [4:0]         watermark_low,

  // Events and status
  output logic               push_done,
  output logic               pop_done,
  output logic               resize_done,
  output logic               drop_valid,
  output logic [3:0]         drop_flags,
  output logic [5:0]         drop_wave,
  output logic               l1_used
);


  localparam int CAPACITY = pfa_pkg::region_blocks(BANKS);
  localparam bit SHARED = pfa_pkg::region_count(BANKS) < pfa_pkg::WAVES;

  localparam logic [1:0] OP_PUSH = 2'd0;
  localparam logic [1:0] OP_POP = 2'd1;
  localparam logic [1:0] OP_RESIZE = 2'd2;

  // Request queue
  logic [1:0]       queue_count;
  logic             queue_write_pointer;
  logic             queue_read_pointer;
  logic [1:0][31:0] queue_data;
  logic [1:0]       queue_format_error;
  logic             accept;
  logic             numbering_load;

  logic [1:0] queue_count_next;

  assign accept = request_valid && request_ready;
  assign queue_count_next = queue_count + {1'b0, accept} - {1'b0, numbering_load};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      request_ready <= 1'b0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      freeze_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      request_ready <= queue_count_next != 2'd2;
      if (accept) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (numbering_load) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      freeze_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    freeze_wave <= request_data[7:2];
    if (accept) begin
      queue_data[queue_write_pointer] <= request_data[31:0];
      queue_format_error[queue_write_pointer] <= (request_data[1:0] == 2'd3) || (request_data[63:32] != '0)
                                              || ((request_data[1:0] == OP_POP) && (request_data[31:8] != '0))
                                              || ((request_data[1:0] == OP_RESIZE) && (request_data[31:24] != '0));
    end
  end

  // ------------------------------------------------------------------
  // Stages: 0 numbering, 1 wait and fetch, 2 apply
  logic [2:0]        stage_valid;
  logic [2:0][31:0]  stage_data;
  logic [2:0]        stage_format_error;
  logic [2:0][2:0]   stage_generation;
  logic [2:0][2:0]   stage_id;
  logic [2:0]        stage_clear;
  logic [2:0]        stage_probed;
  logic [2:0]        stage_move;
  logic              apply_done;
  logic [63:0][2:0]  numbered;
  logic [2:0]        next_id;

  assign stage_move[2] = stage_valid[2] && apply_done;
  assign stage_move[1] = stage_valid[1] && (!stage_valid[2] || stage_move[2]);
  assign stage_move[0] = stage_valid[0] && (!stage_valid[1] || stage_move[1]);
  assign numbering_load = (queue_count != 2'd0) && (!stage_valid[0] || stage_move[0]);

  // Probe launch and answer
  logic            probe_launch;
  logic [2:0]      launch_id;
  logic [2:0]      probe_pipe_valid;
  logic [2:0]      probe_pipe_evict;
  logic [2:0][2:0] probe_pipe_id;
  logic            evict_probe;
  logic [5:0]      evict_probe_wave;
  logic [2:0]      evict_probe_generation;
  logic            evict_answer_valid;
  logic            answer_valid;
  logic [2:0]      answer_id;
  logic            answer_clear;
  logic [5:0]      head_wave;
  logic [2:0]      head_generation;
  logic [1:0]      probe_target;

  assign head_wave = queue_data[queue_read_pointer][7:2];
  assign head_generation = numbered[head_wave] + 3'd1;
  assign answer_valid = probe_pipe_valid[2] && !probe_pipe_evict[2];
  assign evict_answer_valid = probe_pipe_valid[2] && probe_pipe_evict[2];
  assign answer_id = probe_pipe_id[2];
  assign answer_clear = answer_valid && !probe_busy;

  always_comb begin
    probe_launch = 1'b0;
    probe_target = 2'd3;
    if (stage_valid[2] && !stage_clear[2] && !stage_probed[2]) begin
      probe_launch = 1'b1;
      probe_target = 2'd2;
    end else if (numbering_load) begin
      probe_launch = 1'b1;
      probe_target = 2'd0;
    end else if (stage_valid[1] && !stage_clear[1] && !stage_probed[1]) begin
      probe_launch = 1'b1;
      probe_target = 2'd1;
    end
  end

  // A region eviction probes only when the request stages leave the probe free
  logic evict_launch;

  assign evict_launch = evict_probe && !probe_launch;


  always_comb begin
    case (probe_target)
      2'd2: launch_id = stage_id[2];
      2'd1: launch_id = stage_id[1];
      default: launch_id = next_id;
    endcase
  end

  // Sites catch the probe one edge after it leaves and answer one edge later
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pipe_valid <= '0;
      probe_pipe_evict <= '0;
    end else begin
      probe_pipe_valid <= {probe_pipe_valid[1:0], probe_launch || evict_launch};
      probe_pipe_evict <= {probe_pipe_evict[1:0], evict_launch};
    end
  end

  always_ff @(posedge clk) begin
    probe_pipe_id <= {probe_pipe_id[1:0], launch_id};
    case (probe_target)
      2'd3: begin
        probe_wave <= evict_probe_wave;
        probe_generation <= evict_probe_generation;
      end
      2'd2: begin
        probe_wave <= stage_data[2][7:2];
        probe_generation <= stage_generation[2];
      end
      2'd1: begin
        probe_wave <= stage_data[1][7:2];
        probe_generation <= stage_generation[1];
      end
      default: begin
        probe_wave <= head_wave;
        probe_generation <= head_generation;
      end
    endcase
  end

  // Stage flags
  logic [2:0] answered;
  logic [2:0] cleared;

  for (genvar k = 0; k < 3; k++) begin : g_answer
    assign answered[k] = answer_valid && (answer_id == stage_id[k]);
    assign cleared[k] = answer_clear && (answer_id == stage_id[k]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_clear <= '0;
      stage_probed <= '0;
      numbered <= '0;
      next_id <= '0;
    end else begin
      if (numbering_load) begin
        numbered[head_wave] <= head_generation;
        next_id <= next_id + 3'd1;
      end

      if (stage_move[1]) begin
        stage_valid[2] <= 1'b1;
        stage_clear[2] <= stage_clear[1] || cleared[1];
        stage_probed[2] <= (stage_probed[1] && !answered[1]) || (probe_launch && (probe_target == 2'd1));
      end else if (stage_move[2]) begin
        stage_valid[2] <= 1'b0;
      end else begin
        stage_clear[2] <= stage_clear[2] || cleared[2];
        stage_probed[2] <= (stage_probed[2] && !answered[2]) || (probe_launch && (probe_target == 2'd2));
      end

      if (stage_move[0]) begin
        stage_valid[1] <= 1'b1;
        stage_clear[1] <= stage_clear[0] || cleared[0];
        stage_probed[1] <= stage_probed[0] && !answered[0];
      end else if (stage_move[1]) begin
        stage_valid[1] <= 1'b0;
      end else begin
        stage_clear[1] <= stage_clear[1] || cleared[1];
        stage_probed[1] <= (stage_probed[1] && !answered[1]) || (probe_launch && (probe_target == 2'd1));
      end

      if (numbering_load) begin
        stage_valid[0] <= 1'b1;
        stage_clear[0] <= 1'b0;
        stage_probed[0] <= probe_target == 2'd0;
      end else if (stage_move[0]) begin
        stage_valid[0] <= 1'b0;
      end else begin
        stage_clear[0] <= stage_clear[0] || cleared[0];
        stage_probed[0] <= stage_probed[0] && !answered[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move[1]) begin
      stage_data[2] <= stage_data[1];
      stage_format_error[2] <= stage_format_error[1];
      stage_generation[2] <= stage_generation[1];
      stage_id[2] <= stage_id[1];
    end
    if (stage_move[0]) begin
      stage_data[1] <= stage_data[0];
      stage_format_error[1] <= stage_format_error[0];
      stage_generation[1] <= stage_generation[0];
      stage_id[1] <= stage_id[0];
    end
    if (numbering_load) begin
      stage_data[0] <= queue_data[queue_read_pointer];
      stage_format_error[0] <= queue_format_error[queue_read_pointer];
      stage_generation[0] <= head_generation;
      stage_id[0] <= next_id;
    end
  end

  // ------------------------------------------------------------------
  // Writers other than the apply stage, for staleness of fetched entries
  logic restore_write;
  logic fill_start_write;

  logic [5:0]      writer_valid;
  logic [5:0][5:0] writer_wave;

  assign writer_valid = {region_write, record_done_valid, fill_done_valid, fill_mark_valid,
                         spill_mark_valid, restore_write};
  assign writer_wave = {region_wave, record_done_wave, fill_done_wave, fill_mark_wave,
                        spill_mark_wave, restore_wave};

  function automatic logic written_by(input logic [5:0] valid, input logic [5:0][5:0] writer,
                                      input logic [5:0] candidate);
    logic result;
    result = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (valid[k] && (writer[k] == candidate)) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // A fill start also makes a fetched entry stale, except for the read that starts it
  function automatic logic touched(input logic [5:0] valid, input logic [5:0][5:0] writer,
                                   input logic fill_started, input logic [5:0] fill_started_wave,
                                   input logic [5:0] candidate);
    return written_by(valid, writer, candidate) || (fill_started && (fill_started_wave == candidate));
  endfunction

  // ------------------------------------------------------------------
  // Entry fetch for the apply stage. The fetch serves the waiting request while the
  // applying one holds a fresh entry, and refreshes a stale applying entry otherwise.
  logic [5:0]  wave;
  logic [5:0]  waiting_wave;
  logic        entry_fresh;
  logic        fetch_waiting;
  logic [5:0]  fetch_wave;

  assign wave = stage_data[2][7:2];
  assign waiting_wave = stage_data[1][7:2];
  assign fetch_waiting = !stage_valid[2] || entry_fresh;
  assign fetch_wave = fetch_waiting ? waiting_wave : wave;

  logic [13:0] entry_top;
  logic [12:0] entry_base;
  logic [7:0]  entry_base_pos;
  logic [7:0]  entry_size;
  logic [7:0]  entry_hit;
  logic [7:0]  entry_depth;
  logic [13:0] entry_mark;
  logic [7:0]  entry_record_low;
  logic        entry_ready;
  logic [2:0]  entry_sequence;
  logic        entry_restore;
  logic        entry_from_l1;
  logic        entry_fill_wait;
  logic        entry_owned;
  logic [5:0]  entry_region;
  logic        bypass;

  assign bypass = apply_done && (wave == fetch_wave);

  // Top of the stack, from the frame's base and size. The applying request has its
  // new top already, so the bypass takes that and adds nothing behind the apply mux.
  logic [13:0] apply_top;

  always_ff @(posedge clk) begin
    if (bypass) begin
      entry_top <= apply_top;
    end else begin
      entry_top <= {1'b0, base[fetch_wave]} + {9'd0, pfa_pkg::size_blocks(size[fetch_wave])};
    end
    if (bypass) begin
      entry_base <= apply_base;
      entry_base_pos <= apply_base_pos;
      entry_size <= apply_size;
      entry_hit <= apply_hit;
      entry_depth <= apply_depth;
      entry_ready <= apply_ready;
      entry_sequence <= apply_sequence;
      entry_restore <= apply_restore;
      entry_from_l1 <= apply_from_l1;
    end else begin
      entry_base <= base[fetch_wave];
      entry_base_pos <= base_pos[fetch_wave];
      entry_size <= size[fetch_wave];
      entry_hit <= hit[fetch_wave];
      entry_depth <= depth[fetch_wave];
      entry_ready <= ready[fetch_wave];
      entry_sequence <= sequence_number[fetch_wave];
      entry_restore <= restore_pending[fetch_wave];
      entry_from_l1 <= from_l1[fetch_wave];
    end
    entry_mark <= mark[fetch_wave];
    entry_record_low <= record_low[fetch_wave];
    entry_fill_wait <= fill_wait[fetch_wave];
    entry_owned <= owned[fetch_wave];
    entry_region <= region[fetch_wave];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_fresh <= 1'b0;
    end else if (stage_move[1]) begin
      entry_fresh <= fetch_waiting && !touched(writer_valid, writer_wave, fill_start_write, fill_start_wave, waiting_wave);
    end else if (stage_valid[2] && !stage_move[2]) begin
      entry_fresh <= !fetch_waiting && !touched(writer_valid, writer_wave, fill_start_write, fill_start_wave, wave);
    end else begin
      entry_fresh <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Apply stage
  logic [1:0]  operation;
  logic [15:0] amount;
  logic [7:0]  hit_offset;
  logic        drained;
  logic        wave_filling;
  logic        wave_spilling;
  logic        wave_recording;

  assign operation = stage_data[2][1:0];
  assign amount = stage_data[2][23:8];
  assign hit_offset = stage_data[2][31:24];
  assign drained = stage_clear[2] || cleared[2];
  assign wave_filling = entry_fill_wait || (fill_active && (fill_job_wave == wave));
  assign wave_spilling = spill_active && (spill_job_wave == wave);
  assign wave_recording = record_active && (record_job_wave == wave);

  logic [4:0]         push_blocks;
  logic [14:0]        push_top;
  logic signed [16:0] resized;
  logic [4:0]         resize_blocks;
  logic [14:0]        resize_top;
  logic               acts;
  logic [14:0]        resident;
  logic               need_room;
  logic [14:0]        room_blocks;
  logic               need_record_spill;
  logic               record_on_chip;
  logic [3:0]         error;
  logic               wait_state;
  logic               wait_engine;
  logic [7:0]         top_pos;

  // Resident blocks after the request, from differences that do not wait for the sum
  logic [14:0] top_above_mark;
  logic [14:0] base_above_mark;

  assign push_blocks = pfa_pkg::size_blocks(amount[7:0]);
  assign push_top = {1'b0, entry_top} + {10'd0, push_blocks};
  assign resized = $signed({9'd0, entry_size}) + $signed({amount[15], amount});
  assign resize_blocks = pfa_pkg::size_blocks(resized[7:0]);
  assign resize_top = {2'b00, entry_base} + {10'd0, resize_blocks};
  assign top_above_mark = {1'b0, entry_top} - {1'b0, entry_mark};
  assign base_above_mark = {2'b00, entry_base} - {1'b0, entry_mark};
  assign resident = ((operation == OP_PUSH) ? top_above_mark : base_above_mark)
                  + {10'd0, (operation == OP_PUSH) ? push_blocks : resize_blocks};
  assign need_room = (operation != OP_POP) && (resident > 15'(CAPACITY));
  assign room_blocks = resident - 15'(CAPACITY);
  assign need_record_spill = (operation == OP_PUSH) && (entry_depth != 8'd0)
                          && ((entry_depth - entry_record_low) >= 8'd7);
  assign record_on_chip = (entry_depth - 8'd1) >= entry_record_low;
  assign top_pos = pfa_pkg::pos_add(entry_base_pos, {1'b0, pfa_pkg::size_blocks(entry_size), 3'b000}, BANKS);

  // Drop flags: format, size, empty, overflow
  always_comb begin
    error = '0;
    if (stage_format_error[2]) begin
      error[0] = 1'b1;
    end else if (operation == OP_PUSH) begin
      if (amount > 16'd128) begin
        error[1] = 1'b1;
      end else if ((entry_depth == 8'd255) || (push_top > 15'd8192) || (entry_top == 14'd8192)) begin
        error[3] = 1'b1;
      end
    end else if (operation == OP_POP) begin
      if (entry_depth == 8'd0) begin
        error[2] = 1'b1;
      end
    end else begin
      if ((entry_depth == 8'd0) || resized[16] || (resized > 17'sd128)) begin
        error[1] = 1'b1;
      end else if (resize_top > 15'd8192) begin
        error[3] = 1'b1;
      end
    end
  end

  // Every request, a dropped one too, waits while a restore, fill, spill or record
  // transfer of its wave is under way. A restore then never meets an applying request
  // of its wave, and no other writer of the entry meets one either.
  logic need_region;

  assign need_region = SHARED && !entry_owned;

  always_comb begin
    wait_state = entry_restore || wave_filling || wave_spilling || wave_recording;
    wait_engine = 1'b0;
    if (error == '0) begin
      wait_state = wait_state || need_region;
      wait_engine = need_room || need_record_spill
                 || ((operation == OP_POP) && (entry_depth != 8'd1) && !record_on_chip && record_active);
    end
  end

  logic launch_room_spill;
  logic launch_record_spill;
  logic ready_to_act;

  assign ready_to_act = stage_valid[2] && entry_fresh && drained && (error == '0) && !wait_state;
  assign apply_done = stage_valid[2] && entry_fresh && drained && !wait_state && !wait_engine;
  assign launch_room_spill = ready_to_act && need_room && !spill_active;
  assign launch_record_spill = ready_to_act && need_record_spill && !record_active;

  // New entry
  logic        applying;
  logic        popping;
  logic [7:0]  popped_depth;

  assign applying = apply_done && (error == '0);
  assign acts = error == '0;
  assign popping = applying && (operation == OP_POP);
  assign popped_depth = entry_depth - 8'd1;

  always_comb begin
    apply_top = entry_top;
    if (acts) begin
      case (operation)
        OP_PUSH: apply_top = push_top[13:0];
        OP_POP: apply_top = {1'b0, entry_base};
        default: apply_top = resize_top[13:0];
      endcase
    end
  end

  always_comb begin
    apply_valid = apply_done;
    apply_wave = wave;
    apply_base = entry_base;
    apply_base_pos = entry_base_pos;
    apply_size = entry_size;
    apply_hit = entry_hit;
    apply_depth = entry_depth;
    apply_ready = entry_ready;
    apply_generation = stage_generation[2];
    apply_sequence = entry_sequence + 3'd1;
    apply_restore = entry_restore;
    apply_from_l1 = entry_from_l1;
    if (acts) begin
      case (operation)
        OP_PUSH: begin
          apply_base = entry_top[12:0];
          apply_base_pos = top_pos;
          apply_size = amount[7:0];
          apply_hit = hit_offset;
          apply_depth = entry_depth + 8'd1;
          apply_ready = 1'b1;
          apply_restore = 1'b0;
          apply_from_l1 = 1'b0;
        end
        OP_POP: begin
          // The frame below keeps size 0 until its record returns, so the derived top is the popped base
          apply_size = '0;
          apply_hit = '0;
          apply_depth = popped_depth;
          if (popped_depth == 8'd0) begin
            apply_ready = 1'b1;
          end else begin
            apply_ready = 1'b0;
            apply_restore = 1'b1;
            apply_from_l1 = !record_on_chip;
          end
        end
        default: begin
          apply_size = resized[7:0];
        end
      endcase
    end
  end

  // Link table access
  always_comb begin
    link_valid = 1'b0;
    link_write = 1'b0;
    link_index = {wave, 3'd0};
    link_record = '0;
    link_sequence = apply_sequence;
    if (applying) begin
      case (operation)
        OP_PUSH: begin
          link_valid = 1'b1;
          link_write = 1'b1;
          link_index = {wave, apply_depth[2:0]};
          link_record = {24'd0, top_pos, hit_offset, amount[7:0], entry_top[12:0], 3'b000};
        end
        OP_POP: begin
          link_valid = (popped_depth != 8'd0) && record_on_chip;
          link_index = {wave, popped_depth[2:0]};
        end
        default: begin
          link_valid = 1'b1;
          link_write = 1'b1;
          link_index = {wave, entry_depth[2:0]};
          link_record = {24'd0, entry_base_pos, entry_hit, resized[7:0], entry_base, 3'b000};
        end
      endcase
    end
  end

  // Record transfers
  assign record_start = launch_record_spill || (popping && (popped_depth != 8'd0) && !record_on_chip);
  assign record_fetch = !launch_record_spill;
  assign record_wave = wave;
  assign record_frame = launch_record_spill ? entry_record_low : popped_depth;
  assign record_sequence = apply_sequence;

  // ------------------------------------------------------------------
  // Caller frame restore, registered first. The tag check and the fill decision are
  // made on the way into the register. Nothing else writes the wave's pending flag,
  // sequence or spill mark while its restore is pending, so they still hold a cycle
  // later.
  logic        returned_valid;
  logic        returned_from_link;
  logic [5:0]  returned_wave;
  logic [7:0]  returned_frame;
  logic [63:0] returned_record;
  logic        returned_current;
  logic        returned_fill;
  logic [5:0]  arriving_wave;
  logic [2:0]  arriving_sequence;
  logic [12:0] arriving_base;

  assign fetched_ready = !link_return_valid;
  assign arriving_wave = link_return_valid ? link_return_wave : fetched_wave;
  assign arriving_sequence = link_return_valid ? link_return_sequence : fetched_sequence;
  assign arriving_base = link_return_valid ? link_return_record[15:3] : fetched_record[15:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= link_return_valid || fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_from_link <= link_return_valid;
    returned_wave <= arriving_wave;
    returned_record <= link_return_valid ? link_return_record : fetched_record;
    returned_frame <= fetched_frame;
    returned_current <= restore_pending[arriving_wave] && (sequence_number[arriving_wave] == arriving_sequence);
    returned_fill <= {1'b0, arriving_base} < mark[arriving_wave];
  end

  assign restore_write = returned_valid && returned_current;
  assign restore_valid = restore_write;
  assign restore_wave = returned_wave;
  assign restore_base = returned_record[15:3];
  assign restore_base_pos = returned_record[39:32];
  assign restore_size = returned_record[23:16];
  assign restore_hit = returned_record[31:24];
  assign restore_fill = returned_fill;
  assign restore_record_low_valid = !returned_from_link;
  assign restore_record_low = returned_frame;

  // ------------------------------------------------------------------
  // Background reader: pick a wave, read its entry, then act on it
  localparam logic [1:0] PURPOSE_UPDATE = 2'd0;
  localparam logic [1:0] PURPOSE_FILL = 2'd1;
  localparam logic [1:0] PURPOSE_SCAN = 2'd2;

  logic [5:0]  owed_pointer;
  logic [5:0]  owed_wave;
  logic        owed_any;
  logic [5:0]  fill_pick;
  logic        fill_any;
  logic [5:0]  scan_pointer;

  always_comb begin
    owed_any = 1'b0;
    owed_wave = '0;
    for (int k = 63; k >= 0; k--) begin
      logic [5:0] candidate;
      candidate = owed_pointer + 6'(k);
      if (dirty[candidate]) begin
        owed_any = 1'b1;
        owed_wave = candidate;
      end
    end
  end

  always_comb begin
    fill_any = 1'b0;
    fill_pick = '0;
    for (int w = 63; w >= 0; w--) begin
      if (fill_wait[w]) begin
        fill_any = 1'b1;
        fill_pick = 6'(w);
      end
    end
  end

  logic        pick_valid;
  logic [1:0]  pick_purpose;
  logic [5:0]  pick_wave;
  logic        read_valid;
  logic [1:0]  read_purpose;
  logic [5:0]  read_wave;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      read_valid <= 1'b0;
      owed_pointer <= '0;
      scan_pointer <= '0;
    end else begin
      pick_valid <= owed_any || (fill_any && !fill_active) || background_enable;
      if (owed_any) begin
        owed_pointer <= owed_wave + 6'd1;
      end else if (!(fill_any && !fill_active)) begin
        scan_pointer <= scan_pointer + 6'd1;
      end
      read_valid <= pick_valid && !touched(writer_valid, writer_wave, fill_start_write, fill_start_wave, pick_wave) && !(apply_done && (wave == pick_wave));
    end
  end

  always_ff @(posedge clk) begin
    if (owed_any) begin
      pick_purpose <= PURPOSE_UPDATE;
      pick_wave <= owed_wave;
    end else if (fill_any && !fill_active) begin
      pick_purpose <= PURPOSE_FILL;
      pick_wave <= fill_pick;
    end else begin
      pick_purpose <= PURPOSE_SCAN;
      pick_wave <= scan_pointer;
    end
  end

  logic [13:0] read_top;
  logic [12:0] read_base;
  logic [7:0]  read_base_pos;
  logic [7:0]  read_size;
  logic [13:0] read_mark;
  logic        read_ready;
  logic [2:0]  read_generation;
  logic        read_restore;
  logic        read_fill_wait;
  logic        read_owned;
  logic [5:0]  read_region;

  always_ff @(posedge clk) begin
    read_purpose <= pick_purpose;
    read_wave <= pick_wave;
    read_base <= base[pick_wave];
    read_base_pos <= base_pos[pick_wave];
    read_size <= size[pick_wave];
    read_mark <= mark[pick_wave];
    read_ready <= ready[pick_wave];
    read_generation <= generation[pick_wave];
    read_restore <= restore_pending[pick_wave];
    read_fill_wait <= fill_wait[pick_wave];
    read_owned <= owned[pick_wave];
    read_region <= region[pick_wave];
  end

  assign read_top = {1'b0, read_base} + {9'd0, pfa_pkg::size_blocks(read_size)};

  // The read is stale if its wave was written since, and then it is dropped
  logic read_current;

  assign read_current = read_valid && !written_by(writer_valid, writer_wave, read_wave) && !(apply_done && (wave == read_wave));

  // Fill start
  assign fill_start = read_current && (read_purpose == PURPOSE_FILL) && read_fill_wait && !fill_active;
  assign fill_wave = read_wave;
  assign fill_high = read_mark;
  assign fill_low = read_base;
  assign fill_pos = read_base_pos;
  assign fill_region = read_region;
  assign fill_start_valid = fill_start;
  assign fill_start_wave = read_wave;
  assign fill_start_write = fill_start;

  // Background spill, decided on the entry read and launched a cycle later. Every
  // request of the wave that has been accepted and not yet applied holds it off,
  // because a pending pop makes the caller the top frame, whose blocks must stay.
  logic [14:0] scan_resident;
  logic [13:0] scan_below_top;
  logic [14:0] scan_excess;
  logic [14:0] scan_count;
  logic        scan_found;
  logic        scan_launch;
  logic [12:0] room_distance;
  logic [12:0] scan_distance;
  logic        scan_valid;
  logic [5:0]  scan_wave;
  logic [4:0]  scan_blocks;
  logic [13:0] scan_block;
  logic [7:0]  scan_pos;
  logic [5:0]  scan_region;

  assign scan_resident = {1'b0, read_top} - {1'b0, read_mark};
  assign scan_below_top = {1'b0, read_base} - read_mark;
  assign scan_excess = (scan_resident > {10'd0, watermark_low}) ? scan_resident - {10'd0, watermark_low} : '0;
  assign scan_count = (scan_excess > {1'b0, scan_below_top}) ? {1'b0, scan_below_top} : scan_excess;
  assign scan_found = read_current && (read_purpose == PURPOSE_SCAN) && background_enable && !spill_active
                   && (scan_resident > {10'd0, watermark_high}) && (scan_count != '0)
                   && !read_restore && !read_fill_wait && !(fill_active && (fill_job_wave == read_wave))
                   && (read_owned || !SHARED);
  assign room_distance = entry_base - entry_mark[12:0];
  assign scan_distance = read_base - read_mark[12:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= scan_found;
    end
  end

  always_ff @(posedge clk) begin
    scan_wave <= read_wave;
    scan_blocks <= scan_count[4:0];
    scan_block <= read_mark;
    scan_pos <= pfa_pkg::pos_sub(read_base_pos, {scan_distance[5:0], 3'b000}, BANKS);
    scan_region <= read_region;
  end

  // Requests accepted and not yet applied
  logic scan_held;

  always_comb begin
    scan_held = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (stage_valid[k] && (stage_data[k][7:2] == scan_wave)) begin
        scan_held = 1'b1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if ((queue_count > 2'(k)) && (queue_data[queue_read_pointer ^ 1'(k)][7:2] == scan_wave)) begin
        scan_held = 1'b1;
      end
    end
  end

  // The entry read is still current here. A request of the wave that applies now is
  // held off above, and a restore, fill or spill of it would have been seen in the read.
  assign scan_launch = scan_valid && !scan_held && !spill_active && !launch_room_spill;

  logic       evict_spill;
  logic [5:0] evict_wave;
  logic [4:0] evict_count;
  logic [13:0] evict_mark;
  logic [7:0] evict_pos;
  logic [5:0] evict_region;

  always_comb begin
    spill_start = launch_room_spill || scan_launch || evict_spill;
    if (evict_spill && !launch_room_spill && !scan_launch) begin
      spill_wave = evict_wave;
      spill_count = evict_count;
      spill_block = evict_mark;
      spill_pos = evict_pos;
      spill_region = evict_region;
    end else if (launch_room_spill) begin
      spill_wave = wave;
      spill_count = room_blocks[4:0];
      spill_block = entry_mark;
      spill_pos = pfa_pkg::pos_sub(entry_base_pos, {room_distance[5:0], 3'b000}, BANKS);
      spill_region = entry_region;
    end else begin
      spill_wave = scan_wave;
      spill_count = scan_blocks;
      spill_block = scan_block;
      spill_pos = scan_pos;
      spill_region = scan_region;
    end
  end

  // ------------------------------------------------------------------
  // Port-side copy updates: the apply stage sends its own, else an owed wave goes
  assign sent_valid = read_current && (read_purpose == PURPOSE_UPDATE) && !apply_done;
  assign sent_wave = read_wave;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= apply_done || sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_done) begin
      update_wave <= wave;
      update_generation <= apply_generation;
      update_ready <= apply_ready && (entry_owned || (apply_size == '0) || !SHARED);
      update_pos <= apply_base_pos;
      update_size <= apply_size;
      update_region <= entry_region;
    end else begin
      update_wave <= read_wave;
      update_generation <= read_generation;
      update_ready <= read_ready && (read_owned || (read_size == '0) || !SHARED);
      update_pos <= read_base_pos;
      update_size <= read_size;
      update_region <= read_region;
    end
  end

  // ------------------------------------------------------------------
  // Regions, below 32 banks. A wave without a region gets a free one, or one taken back
  // from the owner with the largest idle age that has no request, restore or fill in
  // progress, the lowest wave number winning a tie: the owner loses its region at the
  // ports and in the hit writer first, its accesses already addressed drain, and its
  // resident blocks spill. The new owner's top frame is then filled back before it is
  // ready.
  if (SHARED) begin : g_regions
    localparam int REGIONS = pfa_pkg::region_count(BANKS);
    localparam int REGION_BITS = $clog2(REGIONS);
    localparam int LEAVES = 1 << REGION_BITS;

    localparam logic [2:0] REGION_IDLE = 3'd0;
    localparam logic [2:0] REGION_FIND = 3'd1;
    localparam logic [2:0] REGION_CLEAR = 3'd2;
    localparam logic [2:0] REGION_SETTLE = 3'd3;
    localparam logic [2:0] REGION_PROBE = 3'd4;
    localparam logic [2:0] REGION_SPILL = 3'd5;
    localparam logic [2:0] REGION_DRAIN = 3'd6;

    logic [2:0]                    state;
    logic [REGIONS-1:0]            taken;
    logic [REGIONS-1:0][5:0]       owner;
    logic [REGION_BITS-1:0]        victim_region;
    logic [5:0]                    target;
    logic [5:0]                    victim;
    logic [2:0]                    settle;
    logic                          probing;
    logic                          free_any;
    logic [REGION_BITS-1:0]        free_region;
    logic                          want;
    logic [5:0]                    want_wave;
    logic                          wanted_valid_q;
    logic [5:0]                    wanted_wave_q;
    logic                          hit_wanted_valid_q;
    logic [5:0]                    hit_wanted_wave_q;
    logic [13:0]                   victim_top;

    // Idle age of each wave: 256-cycle periods since its last access or request, up to
    // 15. A wave that has just been given a region holds it (held) until that region
    // has served it: it is ready, the ports have its frame, and no request, access or
    // hit record of it waits.
    logic [7:0]                    period;
    logic [63:0][3:0]              idle_age;
    logic [63:0]                   accessed_q;
    logic [63:0]                   held;

    always_ff @(posedge clk) begin
      if (reset) begin
        period <= '0;
        idle_age <= '0;
        accessed_q <= '0;
      end else begin
        period <= period + 8'd1;
        accessed_q <= wave_accessed;
        for (int w = 0; w < 64; w++) begin
          if (accessed_q[w] || (freeze_valid && (freeze_wave == 6'(w)))) begin
            idle_age[w] <= '0;
          end else if ((period == 8'hff) && (idle_age[w] != 4'd15)) begin
            idle_age[w] <= idle_age[w] + 4'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        for (int w = 0; w < 64; w++) begin
          if (region_write && region_owned && (region_wave == 6'(w))) begin
            held[w] <= 1'b1;
          end else if (owned[w] && ready[w] && !dirty[w] && !wave_waiting[w] && !restore_pending[w] && !fill_wait[w]
                       && !(stage_valid[2] && (wave == 6'(w)))
                       && !(stage_valid[1] && (waiting_wave == 6'(w)))) begin
            held[w] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        wanted_valid_q <= 1'b0;
        hit_wanted_valid_q <= 1'b0;
      end else begin
        wanted_valid_q <= wanted_valid;
        hit_wanted_valid_q <= hit_wanted_valid;
      end
    end

    always_ff @(posedge clk) begin
      wanted_wave_q <= wanted_wave;
      hit_wanted_wave_q <= hit_wanted_wave;
    end

    // Wave to give a region to. A request without an error in the apply stage asks for its
    // own wave, and the ports and the hit writer do not ask for that wave then. A dropped
    // request leaves the asking to them, since it can wait there for an older access of
    // its wave that waits for the region, but no region is given in the cycle in which it
    // rewrites the entry.
    logic apply_holds;

    assign apply_holds = stage_valid[2] && ((error == '0) || apply_done);

    always_comb begin
      want = 1'b0;
      want_wave = wave;
      if (stage_valid[2] && entry_fresh && need_region && (error == '0)) begin
        want = 1'b1;
      end else if (wanted_valid_q && !owned[wanted_wave_q] && (size[wanted_wave_q] != '0)
                   && !(apply_holds && (wave == wanted_wave_q))) begin
        want = 1'b1;
        want_wave = wanted_wave_q;
      end else if (hit_wanted_valid_q && !owned[hit_wanted_wave_q] && (size[hit_wanted_wave_q] != '0)
                   && !(apply_holds && (wave == hit_wanted_wave_q))) begin
        want = 1'b1;
        want_wave = hit_wanted_wave_q;
      end
    end

    always_comb begin
      free_any = 1'b0;
      free_region = '0;
      for (int r = REGIONS - 1; r >= 0; r--) begin
        if (!taken[r]) begin
          free_any = 1'b1;
          free_region = REGION_BITS'(r);
        end
      end
    end

    // An owner can lose its region only while nothing of it is in motion
    function automatic logic can_lose(input logic [5:0] candidate);
      return (candidate != target) && !held[candidate]
          && !(stage_valid[2] && (wave == candidate))
          && !(stage_valid[1] && (waiting_wave == candidate))
          && !restore_pending[candidate] && !fill_wait[candidate]
          && !(fill_active && (fill_job_wave == candidate))
          && !(spill_active && (spill_job_wave == candidate))
          && !(record_active && (record_job_wave == candidate));
    endfunction

    // Victim: the owner with the largest idle age, then the lowest wave number, chosen by
    // a tree over the regions into a register, and checked again when it is taken
    logic [2*LEAVES-1:1]           node_valid;
    logic [2*LEAVES-1:1][9:0]      node_key;
    logic [2*LEAVES-1:1][REGION_BITS-1:0] node_region;
    logic                          choice_valid;
    logic [REGION_BITS-1:0]        choice_region;
    logic [5:0]                    choice_owner;

    always_comb begin
      node_valid = '0;
      node_key = '0;
      node_region = '0;
      for (int r = 0; r < REGIONS; r++) begin
        node_valid[LEAVES + r] = taken[r] && can_lose(owner[r]);
        node_key[LEAVES + r] = {idle_age[owner[r]], ~owner[r]};
        node_region[LEAVES + r] = REGION_BITS'(r);
      end
      for (int n = LEAVES - 1; n >= 1; n--) begin
        if (node_valid[2 * n] && (!node_valid[2 * n + 1] || (node_key[2 * n] >= node_key[2 * n + 1]))) begin
          node_valid[n] = node_valid[2 * n];
          node_key[n] = node_key[2 * n];
          node_region[n] = node_region[2 * n];
        end else begin
          node_valid[n] = node_valid[2 * n + 1];
          node_key[n] = node_key[2 * n + 1];
          node_region[n] = node_region[2 * n + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        choice_valid <= 1'b0;
      end else begin
        choice_valid <= node_valid[1];
      end
      choice_region <= node_region[1];
      choice_owner <= ~node_key[1][5:0];
    end
    assign victim_top = {1'b0, base[victim]} + {9'd0, pfa_pkg::size_blocks(size[victim])};

    always_ff @(posedge clk) begin
      if (reset) begin
        state <= REGION_IDLE;
        taken <= '0;
        probing <= 1'b0;
      end else begin
        case (state)
          REGION_IDLE: begin
            if (want && !owned[want_wave]) begin
              target <= want_wave;
              if (free_any) begin
                taken[free_region] <= 1'b1;
                owner[free_region] <= want_wave;
              end else begin
                state <= REGION_FIND;
              end
            end
          end
          REGION_FIND: begin
            if (owned[target]) begin
              state <= REGION_IDLE;
            end else if (choice_valid && taken[choice_region] && (owner[choice_region] == choice_owner)
                         && can_lose(choice_owner)) begin
              victim <= choice_owner;
              victim_region <= choice_region;
              state <= REGION_CLEAR;
            end
          end
          REGION_CLEAR: begin
            settle <= '0;
            state <= REGION_SETTLE;
          end
          REGION_SETTLE: begin
            // The cleared ready must reach the port-side copy before the drain probe
            if (!dirty[victim]) begin
              settle <= settle + 3'd1;
              if (settle == 3'd4) begin
                state <= REGION_PROBE;
              end
            end
          end
          REGION_PROBE: begin
            if (evict_launch) begin
              probing <= 1'b1;
            end
            if (evict_answer_valid) begin
              probing <= 1'b0;
              if (!probe_busy) begin
                state <= REGION_SPILL;
              end
            end
          end
          REGION_SPILL: begin
            if (victim_top == mark[victim]) begin
              taken[victim_region] <= 1'b0;
              state <= REGION_IDLE;
            end else if (evict_spill && !launch_room_spill && !scan_launch) begin
              state <= REGION_DRAIN;
            end
          end
          default: begin
            if (!(spill_active && (spill_job_wave == victim))) begin
              state <= REGION_SPILL;
            end
          end
        endcase
      end
    end

    assign region_write = ((state == REGION_IDLE) && want && !owned[want_wave] && free_any)
                       || (state == REGION_CLEAR);
    assign region_wave = (state == REGION_CLEAR) ? victim : want_wave;
    assign region_owned = state != REGION_CLEAR;
    assign region_index = (state == REGION_CLEAR) ? region[victim] : 6'(free_region);
    assign region_fill = (state != REGION_CLEAR) && ({1'b0, base[want_wave]} < mark[want_wave]);

    assign evict_probe = (state == REGION_PROBE) && !probing;
    assign evict_probe_wave = victim;
    assign evict_probe_generation = generation[victim];
    assign evict_spill = (state == REGION_SPILL) && (victim_top != mark[victim]) && !spill_active;
    assign evict_wave = victim;
    assign evict_count = 5'(victim_top - mark[victim]);
    assign evict_mark = mark[victim];
    assign evict_pos = pfa_pkg::pos_sub(base_pos[victim], {6'(base[victim] - mark[victim][12:0]), 3'b000}, BANKS);
    assign evict_region = region[victim];
  end else begin : g_own_regions
    assign region_write = 1'b0;
    assign region_wave = '0;
    assign region_owned = 1'b0;
    assign region_index = '0;
    assign region_fill = 1'b0;
    assign evict_probe = 1'b0;
    assign evict_probe_wave = '0;
    assign evict_probe_generation = '0;
    assign evict_spill = 1'b0;
    assign evict_wave = '0;
    assign evict_count = '0;
    assign evict_mark = '0;
    assign evict_pos = '0;
    assign evict_region = '0;
  end

  // Events
  // l1_used is 1 from the edge after the L1 takes a block or record, when the
  // stack table's mark moves, so that with the register in the register file
  // STATUS[0] rises in the cycle in which STATUS[1] falls
  always_comb begin
    l1_used = 1'b0;
    for (int w = 0; w < 64; w++) begin
      l1_used = l1_used || (mark[w] != '0) || (record_low[w] != 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_done <= 1'b0;
      pop_done <= 1'b0;
      resize_done <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      push_done <= applying && (operation == OP_PUSH);
      pop_done <= applying && (operation == OP_POP);
      resize_done <= applying && (operation == OP_RESIZE);
      drop_valid <= apply_done && (error != '0);
    end
  end

  always_ff @(posedge clk) begin
    drop_flags <= error;
    drop_wave <= wave;
  end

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

  // Invariants
  assert property (@(posedge clk) disable iff (reset || !checked) !(restore_valid && apply_valid && (restore_wave == apply_wave)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(apply_valid && !entry_fresh));
  assert property (@(posedge clk) disable iff (reset || !checked) !(spill_start && spill_active));
  assert property (@(posedge clk) disable iff (reset || !checked) !(launch_room_spill && scan_launch && (spill_wave != wave)));
  assert property (@(posedge clk) disable iff (reset || !checked) apply_valid |-> (apply_sequence == apply_generation));
`endif

endmodule
