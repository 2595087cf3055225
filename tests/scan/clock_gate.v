// Clock gate model for shift simulation

// Latch the enable while the clock is low, as the Liberty statetable of sg13g2_slgcp_1 does.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
