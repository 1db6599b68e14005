// ============================================================================
// sg13g2_slgcp_1.v : behavioural clock gate for RTL simulation
// ============================================================================

// The latch is open while CLK is low, so the enable seen at a rising edge is
// the one from before that edge, as in the kit cell.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
