// ----------------------------------------------------------------------------
// sram_inputs_bad.v : SRAM write enable from an inverted reset register
// ----------------------------------------------------------------------------

module sram_inputs_bad (vclk, rst_n, load, bist);
  input vclk;
  input rst_n;
  input load;
  input bist;

  wire idle;
  wire write;
  wire select;

  sg13g2_dfrbpq_1 busy (.CLK(vclk), .D(load), .RESET_B(rst_n), .Q(idle));
  sg13g2_inv_1 write_enable (.A(idle), .Y(write));
  sg13g2_dfrbpq_1 bist_select (.CLK(vclk), .D(bist), .RESET_B(rst_n), .Q(select));

  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK(vclk),
    .A_MEN(write),
    .A_WEN(write),
    .A_BIST_CLK(vclk),
    .A_BIST_EN(select),
    .A_BIST_MEN(select),
    .A_BIST_WEN(select)
  );
endmodule
