module sg13g2_slgcp_1 (
  input wire GATE,
  input wire SCE,
  input wire CLK,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
