// Four-state check that no control output of valencia_pfa is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 600;

  real period_ns = 0.869;
  int errors = 0;
  longint cycle = 0;
  bit core_checks = 0;
  bit axi_checks = 0;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          axi_clk_en = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;

  logic [7:0]    pl_rd_req_valid = '0;
  logic [7:0]    pl_rd_req_ready;
  logic [47:0]   pl_rd_req_wave = '0;
  logic [63:0]   pl_rd_req_offset = '0;
  logic [63:0]   pl_rd_req_tag = '0;
  logic [7:0]    pl_rd_rsp_valid;
  logic [7:0]    pl_rd_rsp_ready = '0;
  logic [511:0]  pl_rd_rsp_data;
  logic [63:0]   pl_rd_rsp_tag;
  logic [7:0]    pl_rd_rsp_error;

  logic [7:0]    pl_wr_valid = '0;
  logic [7:0]    pl_wr_ready;
  logic [47:0]   pl_wr_wave = '0;
  logic [63:0]   pl_wr_offset = '0;
  logic [63:0]   pl_wr_tag = '0;
  logic [511:0]  pl_wr_data = '0;

  logic          l1_req_valid;
  logic          l1_req_ready = 1'b0;
  logic          l1_req_write;
  logic [39:0]   l1_req_addr;
  logic [511:0]  l1_req_data;
  logic          l1_rsp_valid = 1'b0;
  logic          l1_rsp_ready;
  logic [511:0]  l1_rsp_data = '0;
  logic          l1_rsp_error = 1'b0;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [63:0]   req_data = '0;

  logic          hit_valid = 1'b0;
  logic          hit_ready;
  logic [5:0]    hit_wave = '0;
  logic [4:0]    hit_lane = '0;
  logic [127:0]  hit_data = '0;

  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  valencia_pfa dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // AXI clock at half the core clock
  always @(posedge core_clk)
    axi_clk_en <= !axi_clk_en;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Known outputs, checked between edges
  bit [7:0] reported = '0;

  task automatic expect_known(int group, string name, logic [63:0] value, int width);
    string bits = "";
    if ($isunknown(value) && !reported[group]) begin
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
      reported[group] = 1'b1;
      errors++;
      $error("cycle %0d: %s is %s", cycle, name, bits);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checks) begin
      expect_known(0, "pl_rd_req_ready", pl_rd_req_ready, 8);
      expect_known(1, "pl_rd_rsp_valid/error", {pl_rd_rsp_valid, pl_rd_rsp_error}, 16);
      expect_known(2, "pl_wr_ready", pl_wr_ready, 8);
      expect_known(3, "req_ready/hit_ready", {req_ready, hit_ready}, 2);
      expect_known(4, "l1_req_valid/write, l1_rsp_ready", {l1_req_valid, l1_req_write, l1_rsp_ready}, 3);
    end
    if (axi_checks) begin
      expect_known(5, "awready/wready/arready", {s_axi_awready, s_axi_wready, s_axi_arready}, 3);
      expect_known(6, "bvalid/bresp/rvalid/rresp", {s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp}, 6);
    end
  end

  //--------------------------------------------------------------------------
  // Little drivers: hold valid until ready
  //--------------------------------------------------------------------------

  task automatic request(bit [63:0] data);
    @(posedge core_clk);
    req_valid <= 1'b1;
    req_data <= data;
    do @(posedge core_clk); while (req_ready !== 1'b1);
    req_valid <= 1'b0;
  endtask

  task automatic write_word(int port, int wave, int offset, longint value);
    @(posedge core_clk);
    pl_wr_valid[port] <= 1'b1;
    pl_wr_wave[6*port +: 6] <= 6'(wave);
    pl_wr_offset[8*port +: 8] <= 8'(offset);
    pl_wr_data[64*port +: 64] <= value;
    do @(posedge core_clk); while (pl_wr_ready[port] !== 1'b1);
    pl_wr_valid[port] <= 1'b0;
  endtask

  task automatic read_word(int port, int wave, int offset);
    @(posedge core_clk);
    pl_rd_req_valid[port] <= 1'b1;
    pl_rd_req_wave[6*port +: 6] <= 6'(wave);
    pl_rd_req_offset[8*port +: 8] <= 8'(offset);
    pl_rd_req_tag[8*port +: 8] <= 8'(offset);
    do @(posedge core_clk); while (pl_rd_req_ready[port] !== 1'b1);
    pl_rd_req_valid[port] <= 1'b0;
  endtask

  task automatic hit_record(int wave, int lane);
    @(posedge core_clk);
    hit_valid <= 1'b1;
    hit_wave <= 6'(wave);
    hit_lane <= 5'(lane);
    hit_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    do @(posedge core_clk); while (hit_ready !== 1'b1);
    hit_valid <= 1'b0;
  endtask

  // AXI transfers change inputs only on axi_clk edges
  task automatic axi_edge();
    do @(posedge core_clk); while (!axi_clk_en);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    axi_edge();
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    do axi_edge(); while (s_axi_awready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    do axi_edge(); while (s_axi_bvalid !== 1'b1);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    axi_edge();
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do axi_edge(); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    do axi_edge(); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    s_axi_rready <= 1'b0;
  endtask

  // L1 that takes every line and answers reads four cycles later
  bit [511:0] l1_lines[longint];
  bit [39:0] l1_pending[$];
  int l1_wait = 0;

  always @(posedge core_clk) begin
    if (l1_req_valid === 1'b1 && l1_req_ready) begin
      if (l1_req_write)
        l1_lines[longint'(l1_req_addr)] = l1_req_data;
      else
        l1_pending.push_back(l1_req_addr);
    end
    if (l1_rsp_valid && l1_rsp_ready === 1'b1)
      void'(l1_pending.pop_front());
    if (l1_pending.size() != 0 && l1_wait < 4) begin
      l1_wait++;
      l1_rsp_valid <= 1'b0;
    end else if (l1_pending.size() != 0) begin
      l1_rsp_valid <= 1'b1;
      l1_rsp_data <= l1_lines.exists(longint'(l1_pending[0])) ? l1_lines[longint'(l1_pending[0])] : '0;
    end else begin
      l1_wait = 0;
      l1_rsp_valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  function automatic bit [63:0] push_request(int wave, int size);
    return {32'd0, 8'd0, 16'(size), 6'(wave), 2'd0};
  endfunction

  function automatic bit [63:0] pop_request(int wave);
    return {32'd0, 8'd0, 16'd0, 6'(wave), 2'd1};
  endfunction

  initial begin
    bit [31:0] id;
    void'($urandom(1));

    // Both resets at their minimum length from the first edge
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        @(posedge core_clk);
        core_checks = 1;
      end
      begin
        repeat (4) axi_edge();
        axi_rst_n <= 1'b1;
        axi_edge();
        axi_checks = 1;
      end
    join

    // Idle inputs
    pl_rd_rsp_ready <= '1;
    l1_req_ready <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // A little traffic: a frame, writes, reads, a hit record, registers, and
    // a second frame that spills the first and a pop that fills it back
    request(push_request(3, 128));
    fork
      for (int p = 0; p < 8; p++)
        write_word(p, 3, p, {$urandom(), $urandom()});
      hit_record(3, 1);
      axi_write(12'h008, 32'h1);
    join
    for (int p = 0; p < 8; p++)
      read_word(p, 3, p);
    read_word(0, 3, 200);
    axi_read(12'h000, id);
    if (id !== 32'h5046_4131) begin
      errors++;
      $error("ID reads %h", id);
    end
    request(push_request(3, 128));
    read_word(1, 3, 5);
    request(pop_request(3));
    read_word(2, 3, 2);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Nothing may hang
  initial begin
    #(period_ns * (IDLE_CYCLES + TRAFFIC_CYCLES + 4000));
    $error("xcheck: the run did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
