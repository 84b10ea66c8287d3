// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv : latch-based clock gate with test enable
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Transparent while the clock is low, so the enable is steady through the high phase
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
