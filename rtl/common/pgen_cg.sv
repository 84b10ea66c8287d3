// ----------------------------------------------------------------------------
// pgen_cg.sv : clock gate wrapper
// ----------------------------------------------------------------------------

module pgen_cg (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The gate opens during reset, so that gated flops also reset in
  // simulators that act on reset edges alone when the reset starts low
  logic gate;

  assign gate = enable || !rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
