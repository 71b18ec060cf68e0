// One arena bank with its arbiter, bank registers and SRAM. Each cycle the bank goes to
// the spill/fill engine if its block covers the bank, else to a hit word, else
// round-robin to one of the eight read and eight write ports. The winner's row and lane
// are registered beside the macro; its write data arrives on that scatter lane in the
// next cycle and is registered with them, so the data select stays out of the
// arbitration cycle. A read word leaves the macro output on the gather slot of its port
// or spill word.
module pfa_bank #(
  parameter int BANKS = 32,
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  // Port requests
  input  logic [pfa_pkg::PORTS-1:0]     read_request,
  input  logic [pfa_pkg::PORTS*8-1:0]   read_row,
  output logic [pfa_pkg::PORTS-1:0]     read_grant,
  input  logic [pfa_pkg::PORTS-1:0]     write_request,
  input  logic [pfa_pkg::PORTS*8-1:0]   write_row,
  output logic [pfa_pkg::PORTS-1:0]     write_grant,

  // Hit words on lanes 0 and 1
  input  logic [1:0]                    hit_request,
  input  logic [15:0]                   hit_row,
  output logic [1:0]                    hit_grant,

  // Spill/fill engine block access
  input  logic                          engine_valid,
  input  logic                          engine_write,
  input  logic [5:0]                    engine_bank,
  input  logic [63:0]                   engine_row,

  // Scatter lanes
  input  logic [pfa_pkg::PORTS*64-1:0]  lane_data,

  // Gather
  output logic [63:0]                   gather_word,
  output logic [pfa_pkg::PORTS-1:0]     gather_slot
);

  localparam int REQUESTERS = 2 * pfa_pkg::PORTS;

  // Engine word of this bank
  logic [6:0] engine_offset;
  logic       engine_request;

  always_comb begin
    engine_offset = 7'(INDEX) - {1'b0, engine_bank};
    if (engine_offset[6]) begin
      engine_offset = engine_offset + 7'(BANKS);
    end
    engine_request = engine_valid && (engine_offset < 7'd8);
  end

  // Round-robin among ports. The arena keeps a copy of this arbiter beside the ports.
  logic [REQUESTERS-1:0] port_request;
  logic [REQUESTERS-1:0] port_grant;
  logic [REQUESTERS-1:0] above_last;
  logic                  port_won;
  logic                  hit_wins;

  assign port_request = {write_request, read_request};
  assign hit_wins = !engine_request && (hit_request != 2'b00);
  assign port_won = (port_request != '0) && !engine_request && !hit_wins;
  assign port_grant = port_won ? pfa_pkg::port_pick(port_request, above_last) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (port_won) begin
      above_last <= pfa_pkg::ports_above(port_grant);
    end
  end

  assign read_grant = port_grant[pfa_pkg::PORTS-1:0];
  assign write_grant = port_grant[REQUESTERS-1:pfa_pkg::PORTS];
  assign hit_grant[0] = hit_request[0] && !engine_request;
  assign hit_grant[1] = hit_request[1] && !engine_request;

  // Arbitration result, selected by the one-hot winner
  logic                        next_valid;
  logic                        next_write;
  logic [7:0]                  next_row;
  logic [pfa_pkg::PORTS-1:0]   next_lane;
  logic [pfa_pkg::PORTS-1:0]   next_slot;
  logic [pfa_pkg::PORTS-1:0]   engine_lane;

  always_comb begin
    engine_lane = '0;
    engine_lane[engine_offset[2:0]] = 1'b1;
    next_valid = engine_request || hit_wins || port_won;
    next_write = (engine_request && engine_write) || (!engine_request && (hit_wins || (write_grant != '0)));
    next_lane = engine_request ? engine_lane
              : hit_wins ? {6'd0, hit_grant[1] && !hit_grant[0], hit_grant[0]}
              : (read_grant | write_grant);
    next_slot = engine_request ? (engine_write ? '0 : engine_lane) : read_grant;
    next_row = '0;
    if (engine_request) begin
      next_row = engine_row[engine_offset[2:0]*8 +: 8];
    end else if (hit_wins) begin
      next_row = hit_grant[0] ? hit_row[7:0] : hit_row[15:8];
    end else begin
      for (int p = 0; p < pfa_pkg::PORTS; p++) begin
        next_row = next_row | (read_row[p*8 +: 8] & {8{read_grant[p]}})
                            | (write_row[p*8 +: 8] & {8{write_grant[p]}});
      end
    end
  end

  // Bank registers: winner, then winner with its data
  logic                        won_valid;
  logic                        won_write;
  logic [7:0]                  won_row;
  logic [pfa_pkg::PORTS-1:0]   won_lane;
  logic [pfa_pkg::PORTS-1:0]   won_slot;
  logic [63:0]                 won_data;
  logic                        bank_valid;
  logic                        bank_write;
  logic [7:0]                  bank_row;
  logic [63:0]                 bank_data;
  logic [pfa_pkg::PORTS-1:0]   bank_slot;
  logic                        sram_read;
  logic [pfa_pkg::PORTS-1:0]   sram_slot;
  logic                        gated_clk;

  pfa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (next_valid || won_valid || bank_valid),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    won_data = '0;
    for (int p = 0; p < pfa_pkg::PORTS; p++) begin
      won_data = won_data | (lane_data[p*64 +: 64] & {64{won_lane[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      won_valid <= 1'b0;
      bank_valid <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      won_valid <= next_valid;
      bank_valid <= won_valid;
      sram_read <= bank_valid && !bank_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (next_valid) begin
      won_write <= next_write;
      won_row <= next_row;
      won_lane <= next_lane;
      won_slot <= next_slot;
    end
    if (won_valid) begin
      bank_write <= won_write;
      bank_row <= won_row;
      bank_data <= won_data;
      bank_slot <= won_slot;
    end
    if (bank_valid) begin
      sram_slot <= bank_slot;
    end
  end

  pfa_sram_arena u_sram (
    .clk        (clk),
    .enable     (bank_valid),
    .write      (bank_write),
    .address    (bank_row),
    .write_data (bank_data),
    .read_data  (gather_word)
  );

  assign gather_slot = sram_read ? sram_slot : '0;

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
  assert property (@(posedge clk) disable iff (reset || !checked) $onehot0(port_grant));
  assert property (@(posedge clk) disable iff (reset || !checked) !(engine_request && ((port_grant != '0) || (hit_grant != 2'b00))));
`endif

endmodule
