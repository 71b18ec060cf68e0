// Write scatter lanes: a fill block takes all eight lanes, a hit record lanes 0 and 1,
// and the write ports the rest. Each bank takes its winner's lane a cycle after the grant.
module pfa_xbar_wr (
  input  logic [pfa_pkg::PORTS*64-1:0] port_data,
  input  logic                         hit_active,
  input  logic [127:0]                 hit_data,
  input  logic                         fill_active,
  input  logic [511:0]                 fill_data,
  output logic [pfa_pkg::PORTS*64-1:0] lane_data
);

  always_comb begin
    lane_data = port_data;
    if (fill_active) begin
      lane_data = fill_data;
    end else if (hit_active) begin
      lane_data[127:0] = hit_data;
    end
  end

endmodule
