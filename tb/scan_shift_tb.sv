// Scan shift through every chain of a valencia_pfa netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 128;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // Every chain sees at least MARGIN + 1 of its bits come back
  localparam int SHIFTS = longest_chain() + MARGIN;

  logic               scan_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  bit [SHIFTS-1:0] pattern [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int failed;

  // Functional inputs, resets and the AXI clock enable are held low, so only scan_en opens the clock gate
  valencia_pfa dut (
    .core_clk          (scan_clk),
    .core_rst_n        (1'b0),
    .axi_clk_en        (1'b0),
    .axi_rst_n         (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .pl_rd_req_valid   ('0),
    .pl_rd_req_ready   (),
    .pl_rd_req_wave    ('0),
    .pl_rd_req_offset  ('0),
    .pl_rd_req_tag     ('0),
    .pl_rd_rsp_valid   (),
    .pl_rd_rsp_ready   ('0),
    .pl_rd_rsp_data    (),
    .pl_rd_rsp_tag     (),
    .pl_rd_rsp_error   (),
    .pl_wr_valid       ('0),
    .pl_wr_ready       (),
    .pl_wr_wave        ('0),
    .pl_wr_offset      ('0),
    .pl_wr_tag         ('0),
    .pl_wr_data        ('0),
    .l1_req_valid      (),
    .l1_req_ready      (1'b0),
    .l1_req_write      (),
    .l1_req_addr       (),
    .l1_req_data       (),
    .l1_rsp_valid      (1'b0),
    .l1_rsp_ready      (),
    .l1_rsp_data       ('0),
    .l1_rsp_error      (1'b0),
    .req_valid         (1'b0),
    .req_ready         (),
    .req_data          ('0),
    .hit_valid         (1'b0),
    .hit_ready         (),
    .hit_wave          ('0),
    .hit_lane          ('0),
    .hit_data          ('0),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (),
    .s_axi_awaddr      ('0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (),
    .s_axi_wdata       ('0),
    .s_axi_wstrb       ('0),
    .s_axi_bvalid      (),
    .s_axi_bready      (1'b0),
    .s_axi_bresp       (),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (),
    .s_axi_araddr      ('0),
    .s_axi_rvalid      (),
    .s_axi_rready      (1'b0),
    .s_axi_rdata       (),
    .s_axi_rresp       ()
  );

  // The flops start unknown, so a chain that is one flop longer than traced shows an x where its first bit is due.
  initial begin
    logic expected;

    foreach (pattern[chain])
      for (int position = 0; position < SHIFTS; position++)
        pattern[chain][position] = 1'($urandom_range(1));

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    // Inputs change and outputs are sampled at the falling edge, half a period from either rising edge
    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan_shift: chain %0d gives %b after %0d shifts, where %b is due",
                       chain, scan_out[chain], shifts, expected);
          end
        end
        if (shifts < SHIFTS)
          scan_in[chain] = pattern[chain][shifts];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > MARGIN) begin
        $display("scan_shift: PASS chain %0d (%0d flops, %s, %0d bits back)", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: FAIL chain %0d (%0d flops, %s, %0d of %0d bits wrong)", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", wrong[chain], compared[chain]);
      end
    end
    if (failed)
      $error("scan_shift: %0d of %0d chains fail", failed, CHAINS);
    else
      $display("scan_shift: all %0d chains pass after %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

endmodule
