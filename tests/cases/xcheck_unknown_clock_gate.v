// Clock gate whose output is always unknown, for the netlist four-state selftest
module unknown_clock_gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  assign GCLK = 1'bx;
endmodule
