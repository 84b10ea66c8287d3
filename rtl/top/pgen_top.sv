// ----------------------------------------------------------------------------
// pgen_top.sv : sequencer level with four partitions
// ----------------------------------------------------------------------------

module pgen_top
  import pgen_pkg::*;
(
  // Clocks, resets and test
  input  logic                      vclk,
  input  logic                      hclk,
  input  logic                      vrst_n,
  input  logic                      hrst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      mbist_en,
  input  logic [39:0]               scan_in,
  output logic [39:0]               scan_out,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [15:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic                      irq,

  // Formatter and comparator
  output logic [PARTS*SLOTS-1:0]    fmt_drive_level,
  output logic [PARTS*SLOTS-1:0]    fmt_drive_enable,
  output logic [PARTS*SLOTS-1:0]    fmt_strobe_enable,
  output logic [2*PARTS*SLOTS-1:0]  fmt_timing_set,
  input  logic [PARTS*SLOTS-1:0]    cmp_high,
  input  logic [PARTS*SLOTS-1:0]    cmp_low
);

endmodule
