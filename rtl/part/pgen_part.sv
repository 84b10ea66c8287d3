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

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic                       flush;
  logic                       pattern_start;
  logic [1:0]                 push_count;
  logic [STATE_W-1:0]         push_data0;
  logic [STATE_W-1:0]         push_data1;
  logic [REPEAT_W-1:0]        push_repeat0;
  logic [REPEAT_W-1:0]        push_repeat1;
  logic                       push_hold0;
  logic                       push_hold1;

  logic [1:0]                 pop_count;
  logic [STATE_W-1:0]         head_data0;
  logic [STATE_W-1:0]         head_data1;
  logic [REPEAT_W-1:0]        head_repeat0;
  logic [REPEAT_W-1:0]        head_repeat1;
  logic                       head_hold0;
  logic                       head_hold1;
  logic [4:0]                 fifo_count;
  logic                       fifo_overflow;

  logic [STATE_W-1:0]         slot_data0;
  logic [STATE_W-1:0]         slot_data1;
  logic [1:0]                 slot_valid;
  logic [1:0]                 slot_mark;

  logic [16*MAP_W-1:0]        state_map;
  logic [DELAY_W-1:0]         expect_delay;
  logic                       delay_write;
  logic [2*SLOTS-1:0]         expect_code;
  logic [1:0]                 expect_mark;
  logic [2*SLOTS-1:0]         delayed_code;
  logic [1:0]                 delayed_mark;

  logic [CHANNELS*16-1:0]     fail_count;
  logic [CHANNELS-1:0]        count_clear;
  logic [CHANNELS-1:0]        expect_invert;
  logic [CHANNELS-1:0]        channel_mask;

  logic                       vec_request;
  logic                       vec_write;
  logic [VADDR_W-1:0]         vec_addr;
  logic                       vec_half;
  logic [31:0]                vec_wdata;
  logic                       vec_grant;
  logic                       vec_drop;
  logic                       vec_rvalid;
  logic [31:0]                vec_rdata;

  logic                       mbist_active;
  logic                       mbist_idle;
  logic                       bist_en;
  logic                       bist_men;
  logic                       bist_wen;
  logic                       bist_ren;
  logic [7:0]                 bist_addr;
  logic                       bist_data;
  logic [63:0]                bist_dout_e0;
  logic [63:0]                bist_dout_e1;
  logic [63:0]                bist_dout_o0;
  logic [63:0]                bist_dout_o1;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Vector banks
  // ==========================================================================

  pgen_vbank u_vbank (
    .clk           (vclk),
    .rst_n         (vrst_n),
    .test_enable   (scan_en),
    .seq_valid     (seq_valid),
    .seq_addr      (seq_addr),
    .seq_two       (seq_two),
    .seq_repeat0   (seq_repeat0),
    .seq_repeat1   (seq_repeat1),
    .seq_hold      (seq_hold),
    .seq_start     (seq_start),
    .seq_stop      (seq_stop),
    .flush         (flush),
    .pattern_start (pattern_start),
    .push_count    (push_count),
    .push_data0    (push_data0),
    .push_data1    (push_data1),
    .push_repeat0  (push_repeat0),
    .push_repeat1  (push_repeat1),
    .push_hold0    (push_hold0),
    .push_hold1    (push_hold1),
    .vec_request   (vec_request),
    .vec_write     (vec_write),
    .vec_addr      (vec_addr),
    .vec_half      (vec_half),
    .vec_wdata     (vec_wdata),
    .vec_grant     (vec_grant),
    .vec_drop      (vec_drop),
    .vec_rvalid    (vec_rvalid),
    .vec_rdata     (vec_rdata),
    .mbist_active  (mbist_active),
    .mbist_idle    (mbist_idle),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_dout_e0  (bist_dout_e0),
    .bist_dout_e1  (bist_dout_e1),
    .bist_dout_o0  (bist_dout_o0),
    .bist_dout_o1  (bist_dout_o1)
  );

  // ==========================================================================
  // FIFO and packer
  // ==========================================================================

  pgen_vfifo #(
    .WIDTH (STATE_W)
  ) u_vfifo (
    .clk          (vclk),
    .rst_n        (vrst_n),
    .test_enable  (scan_en),
    .flush        (flush),
    .push_count   (push_count),
    .push_data0   (push_data0),
    .push_data1   (push_data1),
    .push_repeat0 (push_repeat0),
    .push_repeat1 (push_repeat1),
    .push_hold0   (push_hold0),
    .push_hold1   (push_hold1),
    .pop_count    (pop_count),
    .head_data0   (head_data0),
    .head_data1   (head_data1),
    .head_repeat0 (head_repeat0),
    .head_repeat1 (head_repeat1),
    .head_hold0   (head_hold0),
    .head_hold1   (head_hold1),
    .count        (fifo_count),
    .overflow     (fifo_overflow)
  );

  pgen_pack #(
    .WIDTH (STATE_W)
  ) u_pack (
    .clk          (vclk),
    .rst_n        (vrst_n),
    .flush        (flush),
    .fifo_count   (fifo_count),
    .head_data0   (head_data0),
    .head_data1   (head_data1),
    .head_repeat0 (head_repeat0),
    .head_repeat1 (head_repeat1),
    .head_hold0   (head_hold0),
    .head_hold1   (head_hold1),
    .pop_count    (pop_count),
    .slot_data0   (slot_data0),
    .slot_data1   (slot_data1),
    .slot_valid   (slot_valid),
    .slot_mark    (slot_mark),
    .busy         ()
  );

  // ==========================================================================
  // Expansion, expect delay and compare
  // ==========================================================================

  pgen_expand u_expand (
    .clk               (vclk),
    .rst_n             (vrst_n),
    .slot_data0        (slot_data0),
    .slot_data1        (slot_data1),
    .slot_valid        (slot_valid),
    .slot_mark         (slot_mark),
    .state_map         (state_map),
    .fmt_drive_level   (fmt_drive_level),
    .fmt_drive_enable  (fmt_drive_enable),
    .fmt_strobe_enable (fmt_strobe_enable),
    .fmt_timing_set    (fmt_timing_set),
    .expect_code       (expect_code),
    .expect_mark       (expect_mark)
  );

  pgen_edelay u_edelay (
    .clk          (vclk),
    .rst_n        (vrst_n),
    .test_enable  (scan_en),
    .expect_delay (expect_delay),
    .delay_write  (delay_write),
    .expect_code  (expect_code),
    .expect_mark  (expect_mark),
    .delayed_code (delayed_code),
    .delayed_mark (delayed_mark)
  );

  pgen_cmp #(
    .COUNT_W (16)
  ) u_cmp (
    .clk           (vclk),
    .rst_n         (vrst_n),
    .test_enable   (scan_en),
    .cmp_high      (cmp_high),
    .cmp_low       (cmp_low),
    .delayed_code  (delayed_code),
    .delayed_mark  (delayed_mark),
    .expect_invert (expect_invert),
    .channel_mask  (channel_mask),
    .pattern_start (pattern_start),
    .count_clear   (count_clear),
    .fail_mask     (fail_mask),
    .fail_match    (fail_match),
    .fail_count    (fail_count)
  );

  // ==========================================================================
  // Pattern-load slave
  // ==========================================================================

  pgen_plslave #(
    .COUNT_W (16)
  ) u_plslave (
    .clk           (vclk),
    .rst_n         (vrst_n),
    .test_enable   (scan_en),
    .pl_valid      (pl_valid),
    .pl_write      (pl_write),
    .pl_addr       (pl_addr),
    .pl_wdata      (pl_wdata),
    .pl_ack        (pl_ack),
    .pl_rdata      (pl_rdata),
    .state_map     (state_map),
    .expect_delay  (expect_delay),
    .delay_write   (delay_write),
    .fifo_overflow (fifo_overflow),
    .fail_count    (fail_count),
    .count_clear   (count_clear),
    .expect_invert (expect_invert),
    .channel_mask  (channel_mask),
    .vec_request   (vec_request),
    .vec_write     (vec_write),
    .vec_addr      (vec_addr),
    .vec_half      (vec_half),
    .vec_wdata     (vec_wdata),
    .vec_grant     (vec_grant),
    .vec_drop      (vec_drop),
    .vec_rvalid    (vec_rvalid),
    .vec_rdata     (vec_rdata)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  pgen_pbist u_pbist (
    .clk          (vclk),
    .rst_n        (vrst_n),
    .test_enable  (scan_en),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_active (mbist_active),
    .mbist_idle   (mbist_idle),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_dout_e0 (bist_dout_e0),
    .bist_dout_e1 (bist_dout_e1),
    .bist_dout_o0 (bist_dout_o0),
    .bist_dout_o1 (bist_dout_o1)
  );

endmodule
