// read_liberty leaves out integrated clock gates, so the gate used by the clock_gate wrapper is written here
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
