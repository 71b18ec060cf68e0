// AXI4-Lite registers. The slave runs on axi_clk, while the configuration, counters
// and status are core_clk registers reset only by the core reset. An accepted write
// is held in the slave and flips a toggle, and the core applies it on its next edge.
// Reads take the register's value on the edge that accepts the address.
module pfa_axi_regs #(
  parameter int BANKS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         axi_clk,
  input  logic         axi_reset,
  input  logic         core_reset_n,
  input  logic         core_reset_early,
  input  logic         core_reset_slave,

  // AXI4-Lite slave
  input  logic         awvalid,
  output logic         awready,
  input  logic [11:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [11:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,

  // Configuration
  output logic         background_enable,
  output logic [4:0]   watermark_high,
  output logic [4:0]   watermark_low,
  output logic [33:0]  spill_base_line,
  output logic [25:0]  spill_stride_line,

  // Events
  input  logic         push_event,
  input  logic         pop_event,
  input  logic         resize_event,
  input  logic         spill_event,
  input  logic         fill_event,
  input  logic         record_event,
  input  logic         hit_event,
  input  logic         conflict_event,
  input  logic         request_drop,
  input  logic [3:0]   request_drop_flags,
  input  logic [5:0]   request_drop_wave,
  input  logic [7:0]   read_drop,
  input  logic [47:0]  read_drop_wave,
  input  logic [63:0]  read_drop_tag,
  input  logic [7:0]   write_drop,
  input  logic [47:0]  write_drop_wave,
  input  logic [63:0]  write_drop_tag,
  input  logic         hit_drop,
  input  logic [5:0]   hit_drop_wave,
  input  logic         l1_error,

  // Status
  input  logic         l1_used,
  input  logic         engine_busy
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_WATERMARK = 12'h00c;
  localparam logic [11:0] ADDRESS_BASE_LOW = 12'h010;
  localparam logic [11:0] ADDRESS_BASE_HIGH = 12'h014;
  localparam logic [11:0] ADDRESS_STRIDE = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01c;
  localparam logic [11:0] ADDRESS_ERROR_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_ERROR_INFO = 12'h024;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h030;
  localparam int COUNTERS = 9;

  localparam logic [31:0] GEOMETRY = {8'd0, 8'(pfa_pkg::region_rows(BANKS)),
                                      8'(pfa_pkg::region_count(BANKS)), 8'(BANKS)};

  // Core registers
  logic                      control_background;
  logic [4:0]                high;
  logic [4:0]                low;
  logic [25:0]               base_low;
  logic [7:0]                base_high;
  logic [25:0]               stride;
  logic [7:0]                error_flags;
  logic [23:0]               error_info;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      status_used;
  logic                      status_busy;

  assign background_enable = control_background;
  assign watermark_high = high;
  assign watermark_low = low;
  assign spill_base_line = {base_high, base_low};
  assign spill_stride_line = stride;

  // Register file view
  function automatic logic [31:0] register_value(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      ADDRESS_ID: value = 32'h5046_4131;
      ADDRESS_GEOMETRY: value = GEOMETRY;
      ADDRESS_CONTROL: value = {31'd0, control_background};
      ADDRESS_WATERMARK: value = {19'd0, low, 3'd0, high};
      ADDRESS_BASE_LOW: value = {base_low, 6'd0};
      ADDRESS_BASE_HIGH: value = {24'd0, base_high};
      ADDRESS_STRIDE: value = {stride, 6'd0};
      ADDRESS_STATUS: value = {30'd0, status_busy, status_used};
      ADDRESS_ERROR_STATUS: value = {24'd0, error_flags};
      ADDRESS_ERROR_INFO: value = {8'd0, error_info};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (address == ADDRESS_COUNTERS + 12'(4 * c)) begin
            value = counter[c];
          end
        end
      end
    endcase
    return value;
  endfunction

  function automatic logic readable(input logic [11:0] address);
    return (address <= ADDRESS_ERROR_INFO) && (address[1:0] == 2'b00) && (address != 12'h028) && (address != 12'h02c)
        || (address >= ADDRESS_COUNTERS) && (address < ADDRESS_COUNTERS + 12'(4 * COUNTERS)) && (address[1:0] == 2'b00);
  endfunction

  function automatic logic writable(input logic [11:0] address);
    return (address == ADDRESS_CONTROL) || (address == ADDRESS_WATERMARK) || (address == ADDRESS_BASE_LOW)
        || (address == ADDRESS_BASE_HIGH) || (address == ADDRESS_STRIDE) || (address == ADDRESS_ERROR_STATUS)
        || ((address >= ADDRESS_COUNTERS) && (address < ADDRESS_COUNTERS + 12'(4 * COUNTERS))
            && (address[1:0] == 2'b00));
  endfunction

  // ------------------------------------------------------------------
  // Slave on axi_clk
  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        write_toggle;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        spill_register;

  // The readies are axi_clk registers, since the outputs are timed on axi_clk. They see
  // the core reset pin itself, so that no handshake lands on the edge from which the
  // core is in reset, and its two stages, so that they stay low until the core leaves it.
  // The second stage is a copy of their own, because the one that resets the core
  // registers has hundreds of loads.
  logic core_held;

  assign core_held = !core_reset_n || core_reset_early || core_reset_slave;
  assign awready = write_ready;
  assign wready = write_ready;
  assign arready = read_ready;
  assign write_accept = awvalid && wvalid && awready;
  assign read_accept = arvalid && arready;
  assign spill_register = (awaddr == ADDRESS_BASE_LOW) || (awaddr == ADDRESS_BASE_HIGH) || (awaddr == ADDRESS_STRIDE);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      write_ready <= awvalid && wvalid && !bvalid && !write_ready && !core_held;
      read_ready <= !rvalid && !read_accept && !core_held;
      if (write_accept) begin
        bvalid <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
      if (read_accept) begin
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      bresp <= 2'b00;
      rresp <= 2'b00;
    end else begin
      if (write_accept) begin
        bresp <= (!writable(awaddr) || (spill_register && (status_used || status_busy))) ? 2'b10 : 2'b00;
      end
      if (read_accept) begin
        rresp <= readable(araddr) ? 2'b00 : 2'b10;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      rdata <= readable(araddr) ? register_value(araddr) : 32'd0;
    end
  end

  // Held write and its toggle, which only the core's reset clears
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_toggle <= 1'b0;
    end else if (write_accept && writable(awaddr) && !(spill_register && (status_used || status_busy))) begin
      write_toggle <= !write_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      write_address <= awaddr;
      write_data <= wdata;
      write_strobe <= wstrb;
    end
  end

  // ------------------------------------------------------------------
  // Core side
  function automatic logic [31:0] merged(input logic [31:0] old_value, input logic [31:0] new_value,
                                         input logic [31:0] byte_mask);
    return (old_value & ~byte_mask) | (new_value & byte_mask);
  endfunction

  logic        toggle_seen;
  logic        apply;
  logic [31:0] mask;
  logic [31:0] base_low_written;
  logic [31:0] stride_written;

  assign apply = write_toggle != toggle_seen;
  assign mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign base_low_written = merged({base_low, 6'd0}, write_data, mask);
  assign stride_written = merged({stride, 6'd0}, write_data, mask);


  // Events of the cycle
  logic [4:0]  drop_count;
  logic [7:0]  new_errors;
  logic        info_valid;
  logic [23:0] info_value;

  always_comb begin
    drop_count = {4'd0, request_drop} + {4'd0, hit_drop};
    for (int p = 0; p < pfa_pkg::PORTS; p++) begin
      drop_count = drop_count + {4'd0, read_drop[p]} + {4'd0, write_drop[p]};
    end
    new_errors = {l1_error, hit_drop, |write_drop, |read_drop,
                  request_drop ? request_drop_flags : 4'd0};
    info_valid = 1'b1;
    info_value = '0;
    if (request_drop) begin
      info_value = {8'd0, 2'd0, 2'd0, 1'b0, 3'd0, 2'd0, request_drop_wave};
    end else if (|read_drop) begin
      for (int p = pfa_pkg::PORTS - 1; p >= 0; p--) begin
        if (read_drop[p]) begin
          info_value = {read_drop_tag[p*8 +: 8], 2'd0, 2'd1, 1'b0, 3'(p), 2'd0, read_drop_wave[p*6 +: 6]};
        end
      end
    end else if (|write_drop) begin
      for (int p = pfa_pkg::PORTS - 1; p >= 0; p--) begin
        if (write_drop[p]) begin
          info_value = {write_drop_tag[p*8 +: 8], 2'd0, 2'd2, 1'b0, 3'(p), 2'd0, write_drop_wave[p*6 +: 6]};
        end
      end
    end else if (hit_drop) begin
      info_value = {8'd0, 2'd0, 2'd3, 1'b0, 3'd0, 2'd0, hit_drop_wave};
    end else begin
      info_valid = 1'b0;
    end
  end

  logic [COUNTERS-1:0][5:0] counter_events;

  assign counter_events[0] = {5'd0, push_event};
  assign counter_events[1] = {5'd0, pop_event};
  assign counter_events[2] = {5'd0, resize_event};
  assign counter_events[3] = {5'd0, spill_event};
  assign counter_events[4] = {5'd0, fill_event};
  assign counter_events[5] = {5'd0, record_event};
  assign counter_events[6] = {5'd0, hit_event};
  assign counter_events[7] = {1'b0, drop_count};
  assign counter_events[8] = {5'd0, conflict_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_seen <= 1'b0;
      control_background <= 1'b0;
      high <= 5'd12;
      low <= 5'd8;
      base_low <= '0;
      base_high <= '0;
      stride <= 26'h0002100;
      error_flags <= '0;
      error_info <= '0;
      counter <= '0;
      status_used <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      toggle_seen <= write_toggle;
      status_used <= l1_used;
      status_busy <= engine_busy;

      if (apply && (write_address == ADDRESS_CONTROL) && write_strobe[0]) begin
        control_background <= write_data[0];
      end
      if (apply && (write_address == ADDRESS_WATERMARK)) begin
        if (write_strobe[0]) begin
          high <= write_data[4:0];
        end
        if (write_strobe[1]) begin
          low <= write_data[12:8];
        end
      end
      if (apply && (write_address == ADDRESS_BASE_LOW)) begin
        base_low <= base_low_written[31:6];
      end
      if (apply && (write_address == ADDRESS_BASE_HIGH) && write_strobe[0]) begin
        base_high <= write_data[7:0];
      end
      if (apply && (write_address == ADDRESS_STRIDE)) begin
        stride <= stride_written[31:6];
      end

      if (apply && (write_address == ADDRESS_ERROR_STATUS) && write_strobe[0]) begin
        error_flags <= (error_flags & ~write_data[7:0]) | new_errors;
      end else begin
        error_flags <= error_flags | new_errors;
      end
      if (info_valid) begin
        error_info <= info_value;
      end

      for (int c = 0; c < COUNTERS; c++) begin
        if (apply && (write_address == ADDRESS_COUNTERS + 12'(4 * c))) begin
          counter[c] <= merged(counter[c], write_data, mask) + {26'd0, counter_events[c]};
        end else begin
          counter[c] <= counter[c] + {26'd0, counter_events[c]};
        end
      end
    end
  end

endmodule
