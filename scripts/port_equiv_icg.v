// Clock gate without its latch, for the port comparison only. The comparison steps every register each
// cycle, so the gated clock has to be a plain function of the enable for its equality to be provable.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);
endmodule
