// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Behavioural scan clock gate for RTL simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Transparent while the clock is low, as in the kit cell
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
