// One payload read port. Requests wait in a four-entry queue, and each takes its
// generation one edge after acceptance from its registered wave. The oldest one not yet
// looked up takes its bank and row from the port-side copy once the copy holds that
// generation. Looked-up entries are offered to their banks in order from an offer
// register, and the word returns from the gather register a fixed time after the grant
// into a response queue whose credits are taken at the grant.
module pfa_port_rd #(
  parameter int BANKS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // Request
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [5:0]  request_wave,
  input  logic [7:0]  request_offset,
  input  logic [7:0]  request_tag,

  // Response
  output logic        response_valid,
  input  logic        response_ready,
  output logic [63:0] response_data,
  output logic [7:0]  response_tag,
  output logic        response_error,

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
  input  logic        access_grant,
  input  logic [63:0] read_data,

  // In-flight probe
  input  logic [5:0]  probe_wave,
  input  logic [2:0]  probe_generation,
  output logic        probe_hit,

  // Dropped access
  output logic        drop_valid,
  output logic [5:0]  drop_wave,
  output logic [7:0]  drop_tag
);

  localparam int DEPTH = 6;

  logic gated_clk;
  logic clock_enable;

  pfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Request queue: looked-up entries from the head to the lookup pointer
  logic [2:0]             count;
  logic [2:0]             looked_count;
  logic [1:0]             write_pointer;
  logic [1:0]             head;
  logic [1:0]             look_pointer;
  logic [3:0][5:0]        entry_wave;
  logic [3:0][13:0]       entry_place;
  logic [3:0][7:0]        entry_tag;
  logic [3:0][2:0]        entry_generation;
  logic [3:0]             entry_error;
  logic                   accept;
  logic                   look_valid;
  logic                   generation_match;
  logic                   lookup;
  logic                   granted;
  logic                   grant_held;
  logic [5:0]             look_wave;
  logic [2:0]             looked_next;

  logic [2:0] count_next;

  // Acceptance register. The generation of the access accepted at the last edge is
  // selected now by its registered wave and written into its slot at the next edge.
  logic            fresh_valid;
  logic [1:0]      fresh_pointer;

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

  // An entry holds its offset until the lookup, and its bank and row after it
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
      entry_place[write_pointer] <= {6'd0, request_offset};
      entry_tag[write_pointer] <= request_tag;
    end
    if (fresh_valid) begin
      entry_generation[fresh_pointer] <= fresh_generation;
    end
    if (lookup) begin
      entry_place[look_pointer] <= {pfa_pkg::pos_bank(pos, BANKS), pfa_pkg::arena_row(frame_region, pos, BANKS)};
    end
  end

  always_ff @(posedge gated_clk) begin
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
  logic        credit;
  logic        credit_if_take;
  logic        credit_if_keep;
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_if_take;
  logic [2:0]  outstanding_if_keep;
  logic        take;

  assign offer_after = offer + 2'd1;
  assign looked_place = {pfa_pkg::pos_bank(pos, BANKS), pfa_pkg::arena_row(frame_region, pos, BANKS)};
  assign same_place = (lookup && (look_pointer == offer)) ? looked_place : entry_place[offer][13:0];
  assign same_error = (lookup && (look_pointer == offer)) ? !in_range : entry_error[offer];
  assign after_place = (lookup && (look_pointer == offer_after)) ? looked_place : entry_place[offer_after][13:0];
  assign after_error = (lookup && (look_pointer == offer_after)) ? !in_range : entry_error[offer_after];
  assign valid_if_same = looked_next > 3'd0;
  assign valid_if_after = looked_next > 3'd1;

  // Credits come back as responses are taken. The adders see registers alone, for a
  // response taken and one kept, and the response's ready pin only selects.
  assign outstanding_if_keep = outstanding + {2'b00, grant_held};
  assign outstanding_if_take = outstanding + {2'b00, grant_held} - 3'd1;
  assign credit_if_keep = granted ? ((outstanding_if_keep + 3'd1) < 3'(DEPTH)) : (outstanding_if_keep < 3'(DEPTH));
  assign credit_if_take = granted ? ((outstanding_if_take + 3'd1) < 3'(DEPTH)) : (outstanding_if_take < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= '0;
      offer_valid <= 1'b0;
      credit <= 1'b1;
    end else begin
      offer <= granted ? offer_after : offer;
      offer_valid <= granted ? valid_if_after : valid_if_same;
      credit <= take ? credit_if_take : credit_if_keep;
    end
  end

  always_ff @(posedge clk) begin
    offer_error <= granted ? after_error : same_error;
    {offer_bank, offer_row} <= granted ? after_place : same_place;
  end

  assign access_valid = offer_valid && !offer_error && credit;
  assign access_bank = offer_bank;
  assign access_row = offer_row;
  assign granted = offer_valid && credit && (offer_error || access_grant);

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
    drop_tag <= entry_tag[look_pointer];
  end

  // Gather delay: the two bank registers, the SRAM edge, then the gather register
  logic       granted_valid;
  logic [7:0] granted_tag;
  logic       granted_error;
  logic       read_valid;
  logic [7:0] read_tag;
  logic       read_error;
  logic       arrive;
  logic [7:0] arrive_tag;
  logic       arrive_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid <= 1'b0;
      read_valid <= 1'b0;
      arrive <= 1'b0;
    end else begin
      granted_valid <= grant_held;
      read_valid <= granted_valid;
      arrive <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted_tag <= entry_tag[head];
    granted_error <= entry_error[head];
    read_tag <= granted_tag;
    read_error <= granted_error;
    arrive_tag <= read_tag;
    arrive_error <= read_error;
  end

  // Response queue, bypassed into the output register when empty. An error response
  // can share its gather cycle with a spill read, which owns every slot.
  logic [2:0]             stored_count;
  logic [2:0]             stored_read;
  logic [2:0]             stored_write;
  logic [2:0]             stored_read_next;
  logic [2:0]             stored_write_next;
  logic [2:0]             stored_count_if_free;
  logic [2:0]             stored_count_if_held;
  logic [DEPTH-2:0][63:0] stored_data;
  logic [DEPTH-2:0][7:0]  stored_tag;
  logic [DEPTH-2:0]       stored_error;
  logic [63:0]            arrive_data;
  logic                   output_free;
  logic                   to_output;
  logic                   from_store;

  assign arrive_data = arrive_error ? '0 : read_data;

  logic [63:0] stored_head_data;
  logic [7:0]  stored_head_tag;
  logic        stored_head_error;

  assign stored_head_data = stored_data[stored_read];
  assign stored_head_tag = stored_tag[stored_read];
  assign stored_head_error = stored_error[stored_read];

  assign take = response_valid && response_ready;
  assign output_free = take || !response_valid;
  assign from_store = output_free && (stored_count != 3'd0);
  assign to_output = arrive && output_free && (stored_count == 3'd0);
  assign stored_read_next = (stored_read == 3'(DEPTH - 2)) ? 3'd0 : stored_read + 3'd1;
  assign stored_write_next = (stored_write == 3'(DEPTH - 2)) ? 3'd0 : stored_write + 3'd1;
  // The queue's next count with the output register free or held, from registers alone
  assign stored_count_if_free = stored_count + {2'b00, arrive && (stored_count != 3'd0)}
                                - {2'b00, stored_count != 3'd0};
  assign stored_count_if_held = stored_count + {2'b00, arrive};

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      stored_count <= '0;
      stored_read <= '0;
      stored_write <= '0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      outstanding <= take ? outstanding_if_take : outstanding_if_keep;
      stored_count <= output_free ? stored_count_if_free : stored_count_if_held;
      if (arrive && !to_output) begin
        stored_write <= stored_write_next;
      end
      if (from_store) begin
        stored_read <= stored_read_next;
      end
      if (to_output || from_store) begin
        response_valid <= 1'b1;
      end else if (take) begin
        response_valid <= 1'b0;
      end
      if (from_store) begin
        response_error <= stored_head_error;
      end else if (to_output) begin
        response_error <= arrive_error;
      end
    end
  end

  // An arriving word is written into the free slot even when the output register takes
  // it, so pl_rd_rsp_ready reaches only the output register and the pointers. The slot
  // is free because credits keep an arrival out of a full queue.
  always_ff @(posedge gated_clk) begin
    if (arrive) begin
      stored_data[stored_write] <= arrive_data;
      stored_tag[stored_write] <= arrive_tag;
      stored_error[stored_write] <= arrive_error;
    end
  end

  // The output register is on the free-running clock, and its word is chosen from
  // registers alone, so the ready pin only enables the load
  logic [63:0] next_data;
  logic [7:0]  next_tag;

  assign next_data = (stored_count != 3'd0) ? stored_head_data : (arrive ? arrive_data : response_data);
  assign next_tag = (stored_count != 3'd0) ? stored_head_tag : (arrive ? arrive_tag : response_tag);

  always_ff @(posedge clk) begin
    if (output_free) begin
      response_data <= next_data;
      response_tag <= next_tag;
    end
  end

  // Registered conditions only
  assign clock_enable = look_valid || arrive;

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

  assert property (@(posedge clk) disable iff (reset || !checked) outstanding <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (reset || !checked) !(fresh_valid && offer_valid && (offer == fresh_pointer)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(arrive && !to_output && (stored_count == 3'(DEPTH - 1))));
`endif

endmodule
