// Two-stage reset, with the second stage copied for each group of loads
module pfa_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset,
  output logic              early
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
  end

  always_ff @(posedge clk) begin
    reset <= {COPIES{first_stage}};
  end

  assign early = first_stage;

endmodule
