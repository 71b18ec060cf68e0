// Port-side copy of each wave's top frame. The request unit announces every accepted
// request of a wave at once, and each port access takes as its generation the count of
// announcements for its wave in the cycle after its acceptance. The copy also keeps the
// generation of the frame it holds, and an access looks up its frame only when the two
// generations match. The read and write port of a lane share one lookup and take turns.
module pfa_frame_copy #(
  parameter int BANKS = 32,
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  // Accepted requests
  input  logic                     freeze_valid,
  input  logic [5:0]               freeze_wave,

  // Frame updates
  input  logic                     update_valid,
  input  logic [5:0]               update_wave,
  input  logic [2:0]               update_generation,
  input  logic                     update_ready,
  input  logic [7:0]               update_pos,
  input  logic [7:0]               update_size,
  input  logic [5:0]               update_region,

  // Lookups, one per lane
  input  logic [LANES-1:0]         read_waiting,
  input  logic [LANES-1:0]         read_next_waiting,
  input  logic [LANES*6-1:0]       read_wave,
  output logic [LANES-1:0]         read_turn,
  input  logic [LANES-1:0]         write_waiting,
  input  logic [LANES-1:0]         write_next_waiting,
  input  logic [LANES*6-1:0]       write_wave,
  output logic [LANES-1:0]         write_turn,
  output logic [LANES-1:0]         frame_ready,
  output logic [LANES*3-1:0]       frame_generation,
  output logic [LANES*8-1:0]       frame_pos,
  output logic [LANES*8-1:0]       frame_size,
  output logic [LANES*6-1:0]       frame_region,
  input  logic [2*LANES*6-1:0]     fresh_wave,
  output logic [2*LANES*3-1:0]     fresh_generation,

  // A wave whose frame a lookup waits for
  output logic                     wanted_valid,
  output logic [5:0]               wanted_wave,

  // In-flight probe
  input  logic [5:0]               probe_wave,
  input  logic [2:0]               probe_generation,
  output logic [5:0]               port_probe_wave,
  output logic [2:0]               port_probe_generation,
  input  logic [2*LANES-1:0]      port_probe_hit,
  output logic                     probe_busy
);

  localparam int WAVES = pfa_pkg::WAVES;
  localparam bit SHARED = pfa_pkg::region_count(BANKS) < WAVES;

  logic                    update_valid_q;
  logic [5:0]              update_wave_q;
  logic [2:0]              update_generation_q;
  logic                    update_ready_q;
  logic [7:0]              update_pos_q;
  logic [7:0]              update_size_q;
  logic [5:0]              update_region_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_wave_q <= update_wave;
    update_generation_q <= update_generation;
    update_ready_q <= update_ready;
    update_pos_q <= update_pos;
    update_size_q <= update_size;
    update_region_q <= update_region;
  end

  // Per-wave tables
  logic [WAVES-1:0][2:0] announced;
  logic [WAVES-1:0][2:0] held_generation;
  logic [WAVES-1:0]      held_ready;
  logic [WAVES-1:0][7:0] held_pos;
  logic [WAVES-1:0][7:0] held_size;
  logic [WAVES-1:0][5:0] held_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      announced <= '0;
      held_generation <= '0;
      held_ready <= '1;
      held_size <= '0;
    end else begin
      if (freeze_valid) begin
        announced[freeze_wave] <= announced[freeze_wave] + 3'd1;
      end
      if (update_valid_q) begin
        held_generation[update_wave_q] <= update_generation_q;
        held_ready[update_wave_q] <= update_ready_q;
        held_size[update_wave_q] <= update_size_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid_q) begin
      held_pos[update_wave_q] <= update_pos_q;
    end
  end

  for (genvar w = 0; w < WAVES; w++) begin : g_region
    if (SHARED) begin : g_shared
      always_ff @(posedge clk) begin
        if (update_valid_q && (update_wave_q == 6'(w))) begin
          held_region[w] <= update_region_q;
        end
      end
    end else begin : g_own
      assign held_region[w] = 6'(w);
    end
  end

  // Lookups; the turns are decided a cycle ahead from the ports' next queue state
  logic [LANES-1:0] write_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_first <= '0;
      read_turn <= '0;
      write_turn <= '0;
    end else begin
      write_first <= write_first ^ (read_next_waiting & write_next_waiting);
      write_turn <= write_next_waiting & (~read_next_waiting | write_first);
      read_turn <= read_next_waiting & ~(write_next_waiting & (~read_next_waiting | write_first));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    logic [5:0] wave;

    assign wave = write_turn[l] ? write_wave[l*6 +: 6] : read_wave[l*6 +: 6];
    assign frame_ready[l] = held_ready[wave];
    assign frame_generation[l*3 +: 3] = held_generation[wave];
    assign frame_pos[l*8 +: 8] = held_pos[wave];
    assign frame_size[l*8 +: 8] = held_size[wave];
    assign frame_region[l*6 +: 6] = held_region[wave];
  end

  // One waiting port per cycle, in turn
  logic [2*LANES-1:0]         port_stalled;
  logic [2*LANES*6-1:0]       port_wave;
  logic [$clog2(2*LANES)-1:0] wanted_port;

  assign port_wave = {write_wave, read_wave};

  for (genvar q = 0; q < 2 * LANES; q++) begin : g_stalled
    assign port_stalled[q] = ((q < LANES) ? read_waiting[q % LANES] : write_waiting[q % LANES])
                          && !held_ready[port_wave[q*6 +: 6]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wanted_port <= '0;
      wanted_valid <= 1'b0;
    end else begin
      wanted_port <= wanted_port + 1'b1;
      wanted_valid <= port_stalled[wanted_port];
    end
  end

  always_ff @(posedge clk) begin
    wanted_wave <= port_wave[wanted_port*6 +: 6];
  end

  // Generation of an access, read in the cycle after its acceptance with its registered
  // wave. A request is announced one edge after its acceptance and counted at the next,
  // so the count then holds every request accepted at an earlier edge than the access
  // and none accepted at the same edge.
  for (genvar f = 0; f < 2 * LANES; f++) begin : g_fresh
    assign fresh_generation[f*3 +: 3] = announced[fresh_wave[f*6 +: 6]];
  end

  // In-flight probe
  always_ff @(posedge clk) begin
    port_probe_wave <= probe_wave;
    port_probe_generation <= probe_generation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_busy <= 1'b0;
    end else begin
      probe_busy <= |port_probe_hit;
    end
  end

endmodule
