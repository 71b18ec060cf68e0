// Arena banks with the write scatter lanes, the chained read gather and the copy of the
// bank arbiters that answers the ports
module pfa_arena #(
  parameter int BANKS = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  // Read ports
  input  logic [pfa_pkg::PORTS-1:0]     read_valid,
  input  logic [pfa_pkg::PORTS*6-1:0]   read_bank,
  input  logic [pfa_pkg::PORTS*8-1:0]   read_row,
  output logic [pfa_pkg::PORTS-1:0]     read_grant,
  output logic [pfa_pkg::PORTS*64-1:0]  read_data,

  // Write ports
  input  logic [pfa_pkg::PORTS-1:0]     write_valid,
  input  logic [pfa_pkg::PORTS*6-1:0]   write_bank,
  input  logic [pfa_pkg::PORTS*8-1:0]   write_row,
  input  logic [pfa_pkg::PORTS*64-1:0]  write_data,
  output logic [pfa_pkg::PORTS-1:0]     write_grant,

  // Hit words
  input  logic [1:0]                    hit_valid,
  input  logic [11:0]                   hit_bank,
  input  logic [15:0]                   hit_row,
  input  logic [127:0]                  hit_data,
  input  logic                          hit_data_valid,
  output logic [1:0]                    hit_grant,

  // Spill/fill engine
  input  logic                          engine_valid,
  input  logic                          engine_write,
  input  logic [5:0]                    engine_bank,
  input  logic [63:0]                   engine_row,
  input  logic [511:0]                  engine_data,
  input  logic                          engine_data_valid,

  output logic                          conflict
);

  // A spill read owns the gather slots, and a fill the scatter lanes, of its accesses.
  // Lanes carry write data in the cycle after the grant.
  logic spill_now;
  logic fill_now;
  logic hit_now;

  assign spill_now = engine_valid && !engine_write;
  assign fill_now = engine_valid && engine_write;
  assign hit_now = !fill_now && (hit_valid != 2'b00);

  logic [pfa_pkg::PORTS-1:0]       read_open;
  logic [pfa_pkg::PORTS-1:0]       write_open;
  logic [BANKS*pfa_pkg::PORTS-1:0] bank_read_grant;
  logic [BANKS*pfa_pkg::PORTS-1:0] bank_write_grant;
  logic [BANKS*2-1:0]              bank_hit_grant;
  logic [pfa_pkg::PORTS*64-1:0]    lane_data;
  logic [BANKS*64-1:0]             gather_word;
  logic [BANKS*pfa_pkg::PORTS-1:0] gather_slot;
  logic [pfa_pkg::PORTS*64-1:0]    gathered;

  assign read_open = spill_now ? '0 : read_valid;
  assign write_open = fill_now ? '0 : (hit_now ? (write_valid & 8'hfc) : write_valid);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [pfa_pkg::PORTS-1:0] read_request;
    logic [pfa_pkg::PORTS-1:0] write_request;
    logic [1:0]                hit_request;

    for (genvar p = 0; p < pfa_pkg::PORTS; p++) begin : g_port
      assign read_request[p] = read_open[p] && (read_bank[p*6 +: 6] == 6'(b));
      assign write_request[p] = write_open[p] && (write_bank[p*6 +: 6] == 6'(b));
    end
    assign hit_request[0] = hit_now && hit_valid[0] && (hit_bank[5:0] == 6'(b));
    assign hit_request[1] = hit_now && hit_valid[1] && (hit_bank[11:6] == 6'(b));

    pfa_bank #(
      .BANKS (BANKS),
      .INDEX (b)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_enable   (scan_enable),
      .read_request  (read_request),
      .read_row      (read_row),
      .read_grant    (bank_read_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS]),
      .write_request (write_request),
      .write_row     (write_row),
      .write_grant   (bank_write_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS]),
      .hit_request   (hit_request),
      .hit_row       (hit_row),
      .hit_grant     (bank_hit_grant[b*2 +: 2]),
      .engine_valid  (engine_valid),
      .engine_write  (engine_write),
      .engine_bank   (engine_bank),
      .engine_row    (engine_row),
      .lane_data     (lane_data),
      .gather_word   (gather_word[b*64 +: 64]),
      .gather_slot   (gather_slot[b*pfa_pkg::PORTS +: pfa_pkg::PORTS])
    );
  end

  // Grants back to the ports come from a copy of the bank arbiters that sits beside
  // them. The copy sees the same registered requests and keeps the same round-robin
  // state, so it makes the same choice without a round trip along the spine.
  logic [BANKS*pfa_pkg::PORTS-1:0] copy_read_grant;
  logic [BANKS*pfa_pkg::PORTS-1:0] copy_write_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_copy
    logic [2*pfa_pkg::PORTS-1:0] port_request;
    logic [2*pfa_pkg::PORTS-1:0] port_grant;
    logic [2*pfa_pkg::PORTS-1:0] above_last;
    logic                        engine_request;
    logic                        hit_request;
    logic                        port_won;

    for (genvar p = 0; p < pfa_pkg::PORTS; p++) begin : g_port
      assign port_request[p] = read_open[p] && (read_bank[p*6 +: 6] == 6'(b));
      assign port_request[pfa_pkg::PORTS + p] = write_open[p] && (write_bank[p*6 +: 6] == 6'(b));
    end
    assign engine_request = engine_valid && pfa_pkg::engine_covers(engine_bank, b, BANKS);
    assign hit_request = hit_now && ((hit_valid[0] && (hit_bank[5:0] == 6'(b)))
                                  || (hit_valid[1] && (hit_bank[11:6] == 6'(b))));
    assign port_won = (port_request != '0) && !engine_request && !hit_request;
    assign port_grant = port_won ? pfa_pkg::port_pick(port_request, above_last) : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        above_last <= '0;
      end else if (port_won) begin
        above_last <= pfa_pkg::ports_above(port_grant);
      end
    end

    assign copy_read_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS] = port_grant[pfa_pkg::PORTS-1:0];
    assign copy_write_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS] = port_grant[2*pfa_pkg::PORTS-1:pfa_pkg::PORTS];
  end

  always_comb begin
    read_grant = '0;
    write_grant = '0;
    hit_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_grant = read_grant | copy_read_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS];
      write_grant = write_grant | copy_write_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS];
      hit_grant = hit_grant | bank_hit_grant[b*2 +: 2];
    end
  end

  pfa_xbar_wr u_xbar_wr (
    .port_data   (write_data),
    .hit_active  (hit_data_valid),
    .hit_data    (hit_data),
    .fill_active (engine_data_valid),
    .fill_data   (engine_data),
    .lane_data   (lane_data)
  );

  pfa_xbar_rd #(
    .BANKS (BANKS)
  ) u_xbar_rd (
    .gather_word (gather_word),
    .gather_slot (gather_slot),
    .slot_data   (gathered)
  );

  // The gather ends in a register at the west end of the spine, so that neither the
  // port response registers nor the staging macros see the SRAM output in the same
  // cycle. It takes the spare cycle of the read latency.
  always_ff @(posedge clk) begin
    read_data <= gathered;
  end

  // Ports that waited for their bank are registered before the OR, so the event
  // reaches the counter a cycle late and the grants end at a register each
  logic [pfa_pkg::PORTS-1:0] read_waited;
  logic [pfa_pkg::PORTS-1:0] write_waited;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_waited <= '0;
      write_waited <= '0;
      conflict <= 1'b0;
    end else begin
      read_waited <= read_valid & ~read_grant;
      write_waited <= write_valid & ~write_grant;
      conflict <= (read_waited != '0) || (write_waited != '0);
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

  // The copy agrees with the banks
  logic [pfa_pkg::PORTS-1:0] bank_read_any;
  logic [pfa_pkg::PORTS-1:0] bank_write_any;

  always_comb begin
    bank_read_any = '0;
    bank_write_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read_any = bank_read_any | bank_read_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS];
      bank_write_any = bank_write_any | bank_write_grant[b*pfa_pkg::PORTS +: pfa_pkg::PORTS];
    end
  end

  assert property (@(posedge clk) disable iff (reset || !checked) (read_grant == bank_read_any) && (write_grant == bank_write_any));

  // Invariants
  assert property (@(posedge clk) disable iff (reset || !checked) !(spill_now && (read_grant != '0)));
  assert property (@(posedge clk) disable iff (reset || !checked) !(fill_now && ((write_grant != '0) || (hit_grant != 2'b00))));
  assert property (@(posedge clk) disable iff (reset || !checked) !(hit_now && ((write_grant & 8'h03) != '0)));
`endif

endmodule
