// One payload write port. Writes wait in a four-entry queue, and each takes its
// generation and moves its data into the queue one edge after acceptance. The oldest
// one not yet looked up takes its bank and row from the port-side copy once the copy
// holds that generation, or is dropped there if it lies past the frame. Looked-up
// entries are offered to their banks in order from an offer register, and the data
// follows on the scatter lane a cycle after the grant.
module pfa_port_wr #(
  parameter int BANKS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // Write
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [5:0]  request_wave,
  input  logic [7:0]  request_offset,
  input  logic [7:0]  request_tag,
  input  logic [63:0] request_data,

  // Frame copy
  output logic        head_waiting,
  output logic        next_waiting,
  output logic [5:0]  head_wave,
  input  logic        lookup_turn,
  input  logic        frame_ready,
  input  logic [2:0]  frame_generation,
  input  logic [7:0]  frame_pos,
  input  logic [7:0]  frame_size,
  input  logic [5:0]  frame_region,
  output logic [5:0]  fresh_wave,
  input  logic [2:0]  fresh_generation,

  // Arena
  output logic        access_valid,
  output logic [5:0]  access_bank,
  output logic [7:0]  access_row,
  output logic [63:0] access_data,
  input  logic        access_grant,

  // In-flight probe
  input  logic [5:0]  probe_wave,
  input  logic [2:0]  probe_generation,
  output logic        probe_hit,

  // Dropped write
  output logic        drop_valid,
  output logic [5:0]  drop_wave,
  output logic [7:0]  drop_tag
);

  logic gated_clk;
  logic clock_enable;

  pfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Write queue: looked-up entries from the head to the lookup pointer
  logic [2:0]       count;
  logic [2:0]       looked_count;
  logic [1:0]       write_pointer;
  logic [1:0]       head;
  logic [1:0]       look_pointer;
  logic [3:0][5:0]  entry_wave;
  logic [3:0][15:0] entry_place;
  logic [3:0][63:0] entry_data;
  logic [3:0][2:0]  entry_generation;
  logic [3:0]       entry_error;
  logic             accept;
  logic             look_valid;
  logic             generation_match;
  logic             lookup;
  logic             granted;
  logic             grant_held;
  logic [5:0]       look_wave;
  logic [2:0]       looked_next;

  logic [2:0] count_next;

  // Acceptance register. The write accepted at the last edge takes its generation now,
  // selected by its registered wave, and moves its data into its slot at the next edge.
  logic            fresh_valid;
  logic [1:0]      fresh_pointer;
  logic [63:0]     fresh_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    fresh_pointer <= write_pointer;
    fresh_wave <= request_wave;
    fresh_data <= request_data;
  end


  // Both next counts come from registers alone, and the request pin only selects
  // between them: an input pin that passed through the adder took a carry-to-sum arc
  // that the block's timing model leaves out.
  logic [2:0] count_if_accept;
  logic [2:0] count_if_idle;

  assign accept = request_valid && request_ready;
  assign count_if_accept = count + 3'd1 - {2'b00, grant_held};
  assign count_if_idle = count - {2'b00, grant_held};
  assign count_next = accept ? count_if_accept : count_if_idle;
  assign looked_next = looked_count + {2'b00, lookup} - {2'b00, grant_held};

  // The wave of the next entry to look up is registered for the frame copy's mux
  always_ff @(posedge clk) begin
    if (lookup && (count_next != looked_next)) begin
      look_wave <= (count == looked_count + 3'd1) ? request_wave : entry_wave[look_pointer + 2'd1];
    end else if (!look_valid) begin
      look_wave <= request_wave;
    end
  end
  assign look_valid = count != looked_count;
  assign head_waiting = look_valid;
  assign next_waiting = count_next != looked_next;
  assign head_wave = look_wave;

  // Lookup and address
  logic [7:0] pos;
  logic       in_range;

  // An entry holds its tag and offset until the lookup, and its bank and row after it
  assign in_range = entry_place[look_pointer][7:0] < frame_size;
  assign pos = pfa_pkg::pos_add(frame_pos, {1'b0, entry_place[look_pointer][7:0]}, BANKS);
  // Both compares run side by side, so the fresh generation skips the queue select
  assign generation_match = (fresh_valid && (fresh_pointer == look_pointer)) ? (frame_generation == fresh_generation)
                                                                           : (frame_generation == entry_generation[look_pointer]);
  assign lookup = look_valid && lookup_turn && frame_ready && generation_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      request_ready <= 1'b0;
      looked_count <= '0;
      write_pointer <= '0;
      head <= '0;
      look_pointer <= '0;
      grant_held <= 1'b0;
    end else begin
      count <= count_next;
      request_ready <= count_next != 3'd4;
      looked_count <= looked_next;
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (lookup) begin
        look_pointer <= look_pointer + 2'd1;
      end
      head <= head + {1'b0, grant_held};
      grant_held <= granted;
    end
  end

  // Entries written at acceptance stay on the free-running clock, so that no request pin
  // reaches the clock gate's enable, whose clock arrives well ahead of the registers'.
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_wave[write_pointer] <= request_wave;
      entry_place[write_pointer] <= {request_tag, request_offset};
    end
    if (fresh_valid) begin
      entry_generation[fresh_pointer] <= fresh_generation;
    end
    if (lookup) begin
      entry_place[look_pointer] <= {2'b00, pfa_pkg::pos_bank(pos, BANKS), pfa_pkg::arena_row(frame_region, pos, BANKS)};
    end
  end

  // The data is first read two edges after acceptance, at the earliest grant, so it can
  // enter the gated queue a cycle late
  always_ff @(posedge gated_clk) begin
    if (fresh_valid) begin
      entry_data[fresh_pointer] <= fresh_data;
    end
    if (lookup) begin
      entry_error[look_pointer] <= !in_range;
    end
  end

  // Offer to the bank, from registers. The offer is the oldest looked-up entry not yet
  // granted, and each edge loads the next one: the same entry, or the one after it when
  // the bank grants this one, taken from this cycle's lookup where the lookup writes
  // it. The grant then passes only a two-way select on its way back to the port.
  logic [1:0]  offer;
  logic        offer_valid;
  logic        offer_error;
  logic [5:0]  offer_bank;
  logic [7:0]  offer_row;
  logic [1:0]  offer_after;
  logic [13:0] looked_place;
  logic [13:0] same_place;
  logic [13:0] after_place;
  logic        same_error;
  logic        after_error;
  logic        valid_if_same;
  logic        valid_if_after;

  assign offer_after = offer + 2'd1;
  assign looked_place = {pfa_pkg::pos_bank(pos, BANKS), pfa_pkg::arena_row(frame_region, pos, BANKS)};
  assign same_place = (lookup && (look_pointer == offer)) ? looked_place : entry_place[offer][13:0];
  assign same_error = (lookup && (look_pointer == offer)) ? !in_range : entry_error[offer];
  assign after_place = (lookup && (look_pointer == offer_after)) ? looked_place : entry_place[offer_after][13:0];
  assign after_error = (lookup && (look_pointer == offer_after)) ? !in_range : entry_error[offer_after];
  assign valid_if_same = looked_next > 3'd0;
  assign valid_if_after = looked_next > 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= '0;
      offer_valid <= 1'b0;
    end else begin
      offer <= granted ? offer_after : offer;
      offer_valid <= granted ? valid_if_after : valid_if_same;
    end
  end

  always_ff @(posedge clk) begin
    offer_error <= granted ? after_error : same_error;
    {offer_bank, offer_row} <= granted ? after_place : same_place;
  end

  assign access_valid = offer_valid && !offer_error;
  assign access_bank = offer_bank;
  assign access_row = offer_row;
  // The lane carries the data of the entry granted last cycle, still at the head
  assign access_data = entry_data[head];
  assign granted = offer_valid && (offer_error || access_grant);

  // Range errors
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= lookup && !in_range;
    end
  end

  always_ff @(posedge clk) begin
    drop_wave <= head_wave;
    drop_tag <= entry_place[look_pointer][15:8];
  end

  // A write accepted at the last edge still waits for its lookup, so look_valid also
  // opens the gate for its data
  assign clock_enable = look_valid;

  // In-flight probe: looked-up entries are on their way until the SRAM edge that
  // follows their grant, when they leave the queue; the others count if older. The
  // slot written at the last edge is left out. A probed request was accepted at least
  // two edges earlier, so that access is younger, and its generation is not written yet.
  function automatic logic older(input logic [2:0] generation, input logic [2:0] reference);
    logic [2:0] distance;
    distance = reference - generation;
    return (distance != 3'd0) && (distance < 3'd4);
  endfunction

  always_comb begin
    probe_hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] index;
      logic       looked;
      logic       waiting;
      index = head + 2'(i);
      looked = 3'(i) < looked_count;
      waiting = (3'(i) >= looked_count) && (3'(i) < count) && !(fresh_valid && (fresh_pointer == index));
      if ((entry_wave[index] == probe_wave)
          && ((looked && !entry_error[index]) || (waiting && older(entry_generation[index], probe_generation)))) begin
        probe_hit = 1'b1;
      end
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
  assert property (@(posedge clk) disable iff (reset || !checked) (count <= 3'd4) && (looked_count <= count));
  assert property (@(posedge clk) disable iff (reset || !checked) !(grant_held && (looked_count == '0)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(fresh_valid && offer_valid && (offer == fresh_pointer)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(grant_held && fresh_valid && (head == fresh_pointer)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(fresh_valid && !look_valid));
`endif

endmodule
