// ----------------------------------------------------------------------------
// pgen_part.sv : 16-channel partition
// ----------------------------------------------------------------------------

module pgen_part
  import pgen_pkg::*;
(
  // Clock, reset and test
  input  logic                 vclk,
  input  logic                 vrst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mbist_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  output logic                 mbist_done,
  output logic                 mbist_fail,

  // Issue bus
  input  logic                 seq_valid,
  input  logic [VADDR_W-1:0]   seq_addr,
  input  logic                 seq_two,
  input  logic [REPEAT_W-1:0]  seq_repeat0,
  input  logic [REPEAT_W-1:0]  seq_repeat1,
  input  logic                 seq_hold,
  input  logic                 seq_start,
  input  logic                 seq_stop,

  // Pattern-load bus
  input  logic                 pl_valid,
  input  logic                 pl_write,
  input  logic [PL_ADDR_W-1:0] pl_addr,
  input  logic [31:0]          pl_wdata,
  output logic                 pl_ack,
  output logic [31:0]          pl_rdata,

  // Fail return
  output logic [SLOTS-1:0]     fail_mask,
  output logic [1:0]           fail_match,

  // Formatter and comparator
  output logic [SLOTS-1:0]     fmt_drive_level,
  output logic [SLOTS-1:0]     fmt_drive_enable,
  output logic [SLOTS-1:0]     fmt_strobe_enable,
  output logic [2*SLOTS-1:0]   fmt_timing_set,
  input  logic [SLOTS-1:0]     cmp_high,
  input  logic [SLOTS-1:0]     cmp_low
);

endmodule
