// Hit-record writer. A record waits in a two-entry queue until the stack table holds
// its wave's top frame for the generation that the record saw at acceptance. The
// lookup registers that frame, and the next stage addresses the two words at the
// frame's hit-attribute offset plus twice the lane and holds them until both banks
// have granted them.
module pfa_hit_writer #(
  parameter int BANKS = 32
) (
  input  logic              clk,
  input  logic              reset,

  // Hit records
  input  logic              hit_valid,
  output logic              hit_ready,
  input  logic [5:0]        hit_wave,
  input  logic [4:0]        hit_lane,
  input  logic [127:0]      hit_data,

  // Accepted requests
  input  logic              freeze_valid,
  input  logic [5:0]        freeze_wave,

  // Stack table
  input  logic [63:0]       ready,
  input  logic [63:0]       owned,
  input  logic [63:0][2:0]  generation,
  input  logic [63:0][7:0]  base_pos,
  input  logic [63:0][7:0]  size,
  input  logic [63:0][7:0]  hit,
  input  logic [63:0][5:0]  region,

  // Arena
  output logic [1:0]        access_valid,
  output logic [11:0]       access_bank,
  output logic [15:0]       access_row,
  output logic [127:0]      access_data,
  output logic              access_data_valid,
  input  logic [1:0]        access_grant,

  // In-flight probe
  input  logic [5:0]        probe_wave,
  input  logic [2:0]        probe_generation,
  output logic              probe_busy,

  // A wave whose frame the head record waits for
  output logic              wanted_valid,
  output logic [5:0]        wanted_wave,

  // Events
  output logic              written,
  output logic              drop_valid,
  output logic [5:0]        drop_wave
);

  localparam bit SHARED = pfa_pkg::region_count(BANKS) < pfa_pkg::WAVES;

  // Generation counters
  logic [63:0][2:0] announced;

  always_ff @(posedge clk) begin
    if (reset) begin
      announced <= '0;
    end else if (freeze_valid) begin
      announced[freeze_wave] <= announced[freeze_wave] + 3'd1;
    end
  end

  // Record queue; the generation is taken in the cycle of acceptance
  logic [1:0]        queue_count;
  logic              queue_write_pointer;
  logic              queue_read_pointer;
  logic [1:0][5:0]   queue_wave;
  logic [1:0][4:0]   queue_lane;
  logic [1:0][127:0] queue_data;
  logic [1:0][2:0]   queue_generation;
  logic              accept;
  logic              head_valid;
  logic [5:0]        head_wave;
  logic              lookup;
  logic              address;

  logic [1:0]        queue_count_next;

  assign accept = hit_valid && hit_ready;
  assign queue_count_next = queue_count + {1'b0, accept} - {1'b0, address};
  assign head_valid = queue_count != 2'd0;

  // The head's wave is kept in a register of its own, since it selects the table
  // entry of the lookup
  logic head_pointer_next;

  assign head_pointer_next = address ? !queue_read_pointer : queue_read_pointer;

  always_ff @(posedge clk) begin
    if (accept && (queue_write_pointer == head_pointer_next)) begin
      head_wave <= hit_wave;
    end else begin
      head_wave <= queue_wave[head_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      hit_ready <= 1'b0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      hit_ready <= queue_count_next != 2'd2;
      if (accept) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (address) begin
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_wave[queue_write_pointer] <= hit_wave;
      queue_lane[queue_write_pointer] <= hit_lane;
      queue_data[queue_write_pointer] <= hit_data;
      queue_generation[queue_write_pointer] <= announced[hit_wave] + {2'b00, freeze_valid && (freeze_wave == hit_wave)};
    end
  end

  // Lookup of the head record's frame
  logic       frame_usable;
  logic       looked;
  logic [7:0] looked_hit;
  logic [7:0] looked_size;
  logic [7:0] looked_pos;
  logic [5:0] looked_region;

  assign frame_usable = ready[head_wave] && (owned[head_wave] || (size[head_wave] == '0) || !SHARED)
                     && (generation[head_wave] == queue_generation[queue_read_pointer]);
  assign lookup = head_valid && !looked && frame_usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      looked <= 1'b0;
    end else if (lookup) begin
      looked <= 1'b1;
    end else if (address) begin
      looked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      looked_hit <= hit[head_wave];
      looked_size <= size[head_wave];
      looked_pos <= base_pos[head_wave];
      looked_region <= region[head_wave];
    end
  end

  // Address of the two words, once the words before them are granted
  logic [9:0]  first_offset;
  logic        in_range;
  logic [7:0]  first_pos;
  logic [7:0]  second_pos;
  logic [1:0]  pending;
  logic [1:0]  remaining;
  logic [5:0]  access_wave;
  logic [1:0]  grant_held;

  assign first_offset = {2'b00, looked_hit} + {4'd0, queue_lane[queue_read_pointer], 1'b0};
  assign in_range = (first_offset + 10'd1) < {2'b00, looked_size};
  assign first_pos = pfa_pkg::pos_add(looked_pos, first_offset[8:0], BANKS);
  assign second_pos = pfa_pkg::pos_add(first_pos, 9'd1, BANKS);
  // Grants come back registered; a word granted last cycle is still pending
  assign remaining = pending & ~grant_held;
  assign address = looked && (remaining == 2'b00);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_held <= '0;
    end else begin
      grant_held <= remaining & access_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (address) begin
      pending <= {2{in_range}};
    end else begin
      pending <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (address) begin
      access_bank <= {pfa_pkg::pos_bank(second_pos, BANKS), pfa_pkg::pos_bank(first_pos, BANKS)};
      access_row <= {pfa_pkg::arena_row(looked_region, second_pos, BANKS),
                     pfa_pkg::arena_row(looked_region, first_pos, BANKS)};
      access_wave <= head_wave;
      access_data <= queue_data[queue_read_pointer];
    end
  end

  assign access_valid = remaining;
  assign access_data_valid = grant_held != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      wanted_valid <= 1'b0;
    end else begin
      wanted_valid <= head_valid && !looked && !frame_usable;
    end
  end

  always_ff @(posedge clk) begin
    wanted_wave <= head_wave;
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      written <= (pending != 2'b00) && (remaining == 2'b00);
      drop_valid <= address && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    drop_wave <= head_wave;
  end

  // In-flight probe
  logic [5:0] probe_wave_q;
  logic [2:0] probe_generation_q;
  logic       probe_hit;

  always_ff @(posedge clk) begin
    probe_wave_q <= probe_wave;
    probe_generation_q <= probe_generation;
  end

  // A looked-up record counts whatever its generation, since it already holds its frame
  always_comb begin
    probe_hit = ((pending != 2'b00) && (access_wave == probe_wave_q)) || (looked && (head_wave == probe_wave_q));
    for (int i = 0; i < 2; i++) begin
      logic       occupied;
      logic [2:0] distance;
      occupied = (queue_count == 2'd2) || ((queue_count == 2'd1) && (1'(i) == queue_read_pointer));
      distance = probe_generation_q - queue_generation[i];
      if (occupied && (queue_wave[i] == probe_wave_q) && (distance != 3'd0) && (distance < 3'd4)) begin
        probe_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_busy <= 1'b0;
    end else begin
      probe_busy <= probe_hit;
    end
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
  assert property (@(posedge clk) disable iff (reset || !checked) (grant_held & ~pending) == 2'b00);
`endif

endmodule
