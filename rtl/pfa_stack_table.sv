// Stack table of the 64 waves, held in flops. The request unit rewrites a whole entry
// in the cycle that it applies a request, while restores, spill and fill progress,
// record spills and the port-copy sender each touch only their own fields. A restore
// of a wave never meets a request of the same wave, because every request of the wave
// waits while its restore is pending.
module pfa_stack_table #(
  parameter int BANKS = 32
) (
  input  logic              clk,
  input  logic [3:0]        reset,

  // Request applied
  input  logic              apply_valid,
  input  logic [5:0]        apply_wave,
  input  logic [12:0]       apply_base,
  input  logic [7:0]        apply_base_pos,
  input  logic [7:0]        apply_size,
  input  logic [7:0]        apply_hit,
  input  logic [7:0]        apply_depth,
  input  logic              apply_ready,
  input  logic [2:0]        apply_generation,
  input  logic [2:0]        apply_sequence,
  input  logic              apply_restore,
  input  logic              apply_from_l1,

  // Caller frame restored
  input  logic              restore_valid,
  input  logic [5:0]        restore_wave,
  input  logic [12:0]       restore_base,
  input  logic [7:0]        restore_base_pos,
  input  logic [7:0]        restore_size,
  input  logic [7:0]        restore_hit,
  input  logic              restore_fill,
  input  logic              restore_record_low_valid,
  input  logic [7:0]        restore_record_low,

  // Spill, fill and record progress
  input  logic              spill_mark_valid,
  input  logic [5:0]        spill_mark_wave,
  input  logic [13:0]       spill_mark,
  input  logic              fill_mark_valid,
  input  logic [5:0]        fill_mark_wave,
  input  logic [13:0]       fill_mark,
  input  logic              fill_start_valid,
  input  logic [5:0]        fill_start_wave,
  input  logic              fill_done_valid,
  input  logic [5:0]        fill_done_wave,
  input  logic              record_done_valid,
  input  logic [5:0]        record_done_wave,
  input  logic [7:0]        record_done_low,

  // Port copy sent
  input  logic              sent_valid,
  input  logic [5:0]        sent_wave,

  // Region taken or given
  input  logic              region_write,
  input  logic [5:0]        region_wave,
  input  logic              region_owned,
  input  logic [5:0]        region_index,
  input  logic              region_fill,

  // Entries
  output logic [63:0][12:0] base,
  output logic [63:0][7:0]  base_pos,
  output logic [63:0][7:0]  size,
  output logic [63:0][7:0]  hit,
  output logic [63:0][7:0]  depth,
  output logic [63:0][13:0] mark,
  output logic [63:0][7:0]  record_low,
  output logic [63:0]       ready,
  output logic [63:0][2:0]  generation,
  output logic [63:0][2:0]  sequence_number,
  output logic [63:0]       restore_pending,
  output logic [63:0]       from_l1,
  output logic [63:0]       fill_wait,
  output logic [63:0]       dirty,
  output logic [63:0]       owned,
  output logic [63:0][5:0]  region
);

  localparam bit SHARED = pfa_pkg::region_count(BANKS) < pfa_pkg::WAVES;

  for (genvar w = 0; w < 64; w++) begin : g_wave
    logic applied;
    logic restored;
    logic filled;

    assign applied = apply_valid && (apply_wave == 6'(w));
    assign restored = restore_valid && (restore_wave == 6'(w));
    assign filled = fill_done_valid && (fill_done_wave == 6'(w));

    always_ff @(posedge clk) begin
      if (reset[w / 16]) begin
        base[w] <= '0;
        base_pos[w] <= '0;
        size[w] <= '0;
        hit[w] <= '0;
        depth[w] <= '0;
        mark[w] <= '0;
        record_low[w] <= 8'd1;
        ready[w] <= 1'b1;
        generation[w] <= '0;
        sequence_number[w] <= '0;
        restore_pending[w] <= 1'b0;
        from_l1[w] <= 1'b0;
        fill_wait[w] <= 1'b0;
        dirty[w] <= 1'b0;
      end else begin
        // Whole entry from a request
        if (applied) begin
          depth[w] <= apply_depth;
          generation[w] <= apply_generation;
          sequence_number[w] <= apply_sequence;
          from_l1[w] <= apply_from_l1;
        end

        if (applied) begin
          base[w] <= apply_base;
          base_pos[w] <= apply_base_pos;
          size[w] <= apply_size;
          hit[w] <= apply_hit;
          restore_pending[w] <= apply_restore;
        end else if (restored) begin
          base[w] <= restore_base;
          base_pos[w] <= restore_base_pos;
          size[w] <= restore_size;
          hit[w] <= restore_hit;
          restore_pending[w] <= 1'b0;
        end

        if (applied) begin
          ready[w] <= apply_ready;
        end else if (restored) begin
          ready[w] <= !restore_fill;
        end else if (filled) begin
          ready[w] <= 1'b1;
        end else if (region_write && (region_wave == 6'(w)) && region_owned) begin
          ready[w] <= !region_fill;
        end

        if (restored && restore_record_low_valid) begin
          record_low[w] <= restore_record_low;
        end else if (record_done_valid && (record_done_wave == 6'(w))) begin
          record_low[w] <= record_done_low;
        end

        if (spill_mark_valid && (spill_mark_wave == 6'(w))) begin
          mark[w] <= spill_mark;
        end else if (fill_mark_valid && (fill_mark_wave == 6'(w))) begin
          mark[w] <= fill_mark;
        end

        if ((restored && restore_fill) || (region_write && (region_wave == 6'(w)) && region_owned && region_fill)) begin
          fill_wait[w] <= 1'b1;
        end else if (fill_start_valid && (fill_start_wave == 6'(w))) begin
          fill_wait[w] <= 1'b0;
        end

        // Port copy owed; the apply stage sends its own
        if (applied) begin
          dirty[w] <= 1'b0;
        end else if ((restored && !restore_fill) || filled || (region_write && (region_wave == 6'(w)))) begin
          dirty[w] <= 1'b1;
        end else if (sent_valid && (sent_wave == 6'(w))) begin
          dirty[w] <= 1'b0;
        end
      end
    end

    // Regions are handed out below 32 banks only. From 32 banks up each wave keeps
    // the region of its own number, and owned stays low.
    if (SHARED) begin : g_shared
      always_ff @(posedge clk) begin
        if (reset[w / 16]) begin
          owned[w] <= 1'b0;
          region[w] <= 6'(w);
        end else if (region_write && (region_wave == 6'(w))) begin
          owned[w] <= region_owned;
          region[w] <= region_index;
        end
      end
    end else begin : g_own
      assign owned[w] = 1'b0;
      assign region[w] = 6'(w);
    end
  end

endmodule
