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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic             vrst_sync_n;
  logic             hrst_sync_n;
  logic             vclk_ready;
  logic [PARTS-1:0] part_rst_n;

  pgen_rst u_rst (
    .vclk        (vclk),
    .hclk        (hclk),
    .vrst_n      (vrst_n),
    .hrst_n      (hrst_n),
    .test_mode   (test_mode),
    .vrst_sync_n (vrst_sync_n),
    .hrst_sync_n (hrst_sync_n),
    .vclk_ready  (vclk_ready),
    .part_rst_n  (part_rst_n)
  );

  // ==========================================================================
  // Host access
  // ==========================================================================

  logic        host_start;
  logic [13:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic        host_ready;
  logic        host_busy;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        vclk_down;
  logic        access_valid;
  logic [13:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        status_stopped;
  logic        status_error;
  logic        status_mbist_done;

  pgen_ahb u_ahb (
    .hclk              (hclk),
    .hrst_n            (hrst_sync_n),
    .test_enable       (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .host_start        (host_start),
    .host_addr         (host_addr),
    .host_write        (host_write),
    .host_wdata        (host_wdata),
    .host_ready        (host_ready),
    .host_busy         (host_busy),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .vclk_down         (vclk_down),
    .status_stopped    (status_stopped),
    .status_error      (status_error),
    .status_mbist_done (status_mbist_done)
  );

  pgen_bridge u_bridge (
    .hclk         (hclk),
    .hrst_n       (hrst_sync_n),
    .test_enable  (scan_en),
    .host_start   (host_start),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_ready   (host_ready),
    .host_busy    (host_busy),
    .host_done    (host_done),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .vclk_down    (vclk_down),
    .vclk         (vclk),
    .vrst_n       (vrst_sync_n),
    .vclk_ready   (vclk_ready),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic                     seq_start_pulse;
  logic                     seq_stop_pulse;
  logic [VADDR_W-1:0]       start_addr;
  logic [DELAY_W-1:0]       expect_delay;
  logic [DELAY_W-1:0]       expect_delay_next;
  logic                     seq_running;
  logic                     seq_halted;
  logic                     seq_error;
  logic                     seq_match_wait;
  logic                     seq_timeout;
  logic                     seq_aborted;
  logic [3:0]               err_code;
  logic [VADDR_W-1:0]       err_addr;
  logic [CYCLE_W-1:0]       cycle;
  logic                     shadow_busy;
  logic                     imem_valid;
  logic                     imem_write;
  logic [VADDR_W-1:0]       imem_addr;
  logic [31:0]              imem_wdata;
  logic                     imem_ack;
  logic [31:0]              imem_rdata;
  logic                     flog_clear;
  logic                     flog_read;
  logic [8:0]               flog_read_addr;
  logic                     flog_read_ack;
  logic [127:0]             flog_data;
  logic [9:0]               flog_count;
  logic [31:0]              flog_lost;
  logic                     flog_overflow;
  logic                     flog_empty;
  logic [PARTS-1:0]         pl_valid;
  logic                     pl_write;
  logic [PL_ADDR_W-1:0]     pl_addr;
  logic [31:0]              pl_wdata;
  logic [PARTS-1:0]         pl_ack;
  logic [32*PARTS-1:0]      pl_rdata;
  logic                     mbist_active;

  pgen_loader u_loader (
    .clk               (vclk),
    .rst_n             (vrst_sync_n),
    .test_enable       (scan_en),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .seq_start         (seq_start_pulse),
    .seq_stop          (seq_stop_pulse),
    .start_addr        (start_addr),
    .expect_delay      (expect_delay),
    .expect_delay_next (expect_delay_next),
    .stopped           (status_stopped),
    .seq_running       (seq_running),
    .seq_halted        (seq_halted),
    .seq_error         (seq_error),
    .seq_match_wait    (seq_match_wait),
    .seq_timeout       (seq_timeout),
    .seq_aborted       (seq_aborted),
    .err_code          (err_code),
    .err_addr          (err_addr),
    .cycle             (cycle),
    .shadow_busy       (shadow_busy),
    .imem_valid        (imem_valid),
    .imem_write        (imem_write),
    .imem_addr         (imem_addr),
    .imem_wdata        (imem_wdata),
    .imem_ack          (imem_ack),
    .imem_rdata        (imem_rdata),
    .flog_clear        (flog_clear),
    .flog_read         (flog_read),
    .flog_read_addr    (flog_read_addr),
    .flog_read_ack     (flog_read_ack),
    .flog_read_data    (flog_data),
    .flog_count        (flog_count),
    .flog_lost         (flog_lost),
    .flog_overflow     (flog_overflow),
    .flog_empty        (flog_empty),
    .pl_valid          (pl_valid),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack),
    .pl_rdata          (pl_rdata),
    .mbist_active      (mbist_active),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .status_error      (status_error),
    .status_mbist_done (status_mbist_done)
  );

  // ==========================================================================
  // Sequencer and shadow
  // ==========================================================================

  logic                  seq_valid;
  logic [VADDR_W-1:0]    seq_addr;
  logic                  seq_two;
  logic [REPEAT_W-1:0]   seq_repeat0;
  logic [REPEAT_W-1:0]   seq_repeat1;
  logic                  seq_hold;
  logic                  seq_start;
  logic                  seq_stop;
  logic [1:0]            credit_return;
  logic [2*PARTS-1:0]    fail_match_retimed;
  logic                  ibist_en;
  logic                  ibist_men;
  logic                  ibist_wen;
  logic                  ibist_ren;
  logic [7:0]            ibist_addr;
  logic [31:0]           ibist_din;
  logic [31:0]           ibist_bm;
  logic [127:0]          ibist_dout;
  logic [VADDR_W-1:0]    slot_addr0;
  logic [VADDR_W-1:0]    slot_addr1;
  logic [WAIT_TAG_W-1:0] wait_tag;
  logic [1:0]            slot_waited;
  logic [1:0]            tap_waited;

  pgen_seq u_seq (
    .clk                (vclk),
    .rst_n              (vrst_sync_n),
    .test_enable        (scan_en),
    .start              (seq_start_pulse),
    .stop               (seq_stop_pulse),
    .start_addr         (start_addr),
    .mbist_active       (mbist_active),
    .stopped            (status_stopped),
    .expect_delay       (expect_delay),
    .running            (seq_running),
    .halted             (seq_halted),
    .error              (seq_error),
    .match_wait         (seq_match_wait),
    .timeout            (seq_timeout),
    .aborted            (seq_aborted),
    .err_code           (err_code),
    .err_addr           (err_addr),
    .cycle              (cycle),
    .imem_valid         (imem_valid),
    .imem_write         (imem_write),
    .imem_addr          (imem_addr),
    .imem_wdata         (imem_wdata),
    .imem_ack           (imem_ack),
    .imem_rdata         (imem_rdata),
    .ibist_en           (ibist_en),
    .ibist_men          (ibist_men),
    .ibist_wen          (ibist_wen),
    .ibist_ren          (ibist_ren),
    .ibist_addr         (ibist_addr),
    .ibist_din          (ibist_din),
    .ibist_bm           (ibist_bm),
    .ibist_dout         (ibist_dout),
    .seq_valid          (seq_valid),
    .seq_addr           (seq_addr),
    .seq_two            (seq_two),
    .seq_repeat0        (seq_repeat0),
    .seq_repeat1        (seq_repeat1),
    .seq_hold           (seq_hold),
    .seq_start          (seq_start),
    .seq_stop           (seq_stop),
    .wait_tag           (wait_tag),
    .credit_return      (credit_return),
    .fail_match_retimed (fail_match_retimed),
    .slot_waited        (tap_waited)
  );

  // Valid and mark flags are not needed here: marked slots and fillers never fail
  pgen_shadow u_shadow (
    .clk           (vclk),
    .rst_n         (vrst_sync_n),
    .test_enable   (scan_en),
    .seq_valid     (seq_valid),
    .seq_addr      (seq_addr),
    .seq_two       (seq_two),
    .seq_repeat0   (seq_repeat0),
    .seq_repeat1   (seq_repeat1),
    .seq_hold      (seq_hold),
    .seq_start     (seq_start),
    .seq_stop      (seq_stop),
    .wait_tag      (wait_tag),
    .credit_return (credit_return),
    .busy          (shadow_busy),
    .slot_addr0    (slot_addr0),
    .slot_addr1    (slot_addr1),
    /* verilator lint_off PINCONNECTEMPTY */
    .slot_valid    (),
    .slot_mark     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .slot_waited   (slot_waited)
  );

  // ==========================================================================
  // Issue retiming, north of each partition
  // ==========================================================================

  logic [PARTS-1:0]    issue_valid;
  logic [VADDR_W-1:0]  issue_addr    [PARTS];
  logic [PARTS-1:0]    issue_two;
  logic [REPEAT_W-1:0] issue_repeat0 [PARTS];
  logic [REPEAT_W-1:0] issue_repeat1 [PARTS];
  logic [PARTS-1:0]    issue_hold;
  logic [PARTS-1:0]    issue_start;
  logic [PARTS-1:0]    issue_stop;

  always_ff @(posedge vclk or negedge vrst_sync_n) begin
    if (!vrst_sync_n) begin
      issue_valid <= '0;
      issue_two   <= '0;
      issue_hold  <= '0;
      issue_start <= '0;
      issue_stop  <= '0;
    end else begin
      issue_valid <= {PARTS{seq_valid}};
      issue_two   <= {PARTS{seq_two}};
      issue_hold  <= {PARTS{seq_hold}};
      issue_start <= {PARTS{seq_start}};
      issue_stop  <= {PARTS{seq_stop}};
    end
  end

  // The partitions read the data fields only with seq_valid. Each copy has
  // its own gate, placed with it north of its partition.
  for (genvar p = 0; p < PARTS; p++) begin : g_issue
    logic                issue_clk;
    logic [VADDR_W-1:0]  addr;
    logic [REPEAT_W-1:0] repeat0;
    logic [REPEAT_W-1:0] repeat1;

    pgen_cg u_issue_gate (
      .clk         (vclk),
      .rst_n       (vrst_sync_n),
      .enable      (seq_valid),
      .test_enable (scan_en),
      .gclk        (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        addr    <= '0;
        repeat0 <= '0;
        repeat1 <= '0;
      end else begin
        addr    <= seq_addr;
        repeat0 <= seq_repeat0;
        repeat1 <= seq_repeat1;
      end
    end

    assign issue_addr[p]    = addr;
    assign issue_repeat0[p] = repeat0;
    assign issue_repeat1[p] = repeat1;
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [PARTS-1:0]       part_mbist_done;
  logic [PARTS-1:0]       part_mbist_fail;
  logic [PARTS*SLOTS-1:0] part_fail_mask;
  logic [2*PARTS-1:0]     part_fail_match;

  pgen_part u_part0 (
    .vclk              (vclk),
    .vrst_n            (part_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .scan_in           (scan_in[8*0+7:8*0]),
    .scan_out          (scan_out[8*0+7:8*0]),
    .mbist_done        (part_mbist_done[0]),
    .mbist_fail        (part_mbist_fail[0]),
    .seq_valid         (issue_valid[0]),
    .seq_addr          (issue_addr[0]),
    .seq_two           (issue_two[0]),
    .seq_repeat0       (issue_repeat0[0]),
    .seq_repeat1       (issue_repeat1[0]),
    .seq_hold          (issue_hold[0]),
    .seq_start         (issue_start[0]),
    .seq_stop          (issue_stop[0]),
    .pl_valid          (pl_valid[0]),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack[0]),
    .pl_rdata          (pl_rdata[32*0+31:32*0]),
    .fail_mask         (part_fail_mask[SLOTS*0+SLOTS-1:SLOTS*0]),
    .fail_match        (part_fail_match[2*0+1:2*0]),
    .fmt_drive_level   (fmt_drive_level[SLOTS*0+SLOTS-1:SLOTS*0]),
    .fmt_drive_enable  (fmt_drive_enable[SLOTS*0+SLOTS-1:SLOTS*0]),
    .fmt_strobe_enable (fmt_strobe_enable[SLOTS*0+SLOTS-1:SLOTS*0]),
    .fmt_timing_set    (fmt_timing_set[2*SLOTS*0+2*SLOTS-1:2*SLOTS*0]),
    .cmp_high          (cmp_high[SLOTS*0+SLOTS-1:SLOTS*0]),
    .cmp_low           (cmp_low[SLOTS*0+SLOTS-1:SLOTS*0])
  );

  pgen_part u_part1 (
    .vclk              (vclk),
    .vrst_n            (part_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .scan_in           (scan_in[8*1+7:8*1]),
    .scan_out          (scan_out[8*1+7:8*1]),
    .mbist_done        (part_mbist_done[1]),
    .mbist_fail        (part_mbist_fail[1]),
    .seq_valid         (issue_valid[1]),
    .seq_addr          (issue_addr[1]),
    .seq_two           (issue_two[1]),
    .seq_repeat0       (issue_repeat0[1]),
    .seq_repeat1       (issue_repeat1[1]),
    .seq_hold          (issue_hold[1]),
    .seq_start         (issue_start[1]),
    .seq_stop          (issue_stop[1]),
    .pl_valid          (pl_valid[1]),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack[1]),
    .pl_rdata          (pl_rdata[32*1+31:32*1]),
    .fail_mask         (part_fail_mask[SLOTS*1+SLOTS-1:SLOTS*1]),
    .fail_match        (part_fail_match[2*1+1:2*1]),
    .fmt_drive_level   (fmt_drive_level[SLOTS*1+SLOTS-1:SLOTS*1]),
    .fmt_drive_enable  (fmt_drive_enable[SLOTS*1+SLOTS-1:SLOTS*1]),
    .fmt_strobe_enable (fmt_strobe_enable[SLOTS*1+SLOTS-1:SLOTS*1]),
    .fmt_timing_set    (fmt_timing_set[2*SLOTS*1+2*SLOTS-1:2*SLOTS*1]),
    .cmp_high          (cmp_high[SLOTS*1+SLOTS-1:SLOTS*1]),
    .cmp_low           (cmp_low[SLOTS*1+SLOTS-1:SLOTS*1])
  );

  pgen_part u_part2 (
    .vclk              (vclk),
    .vrst_n            (part_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .scan_in           (scan_in[8*2+7:8*2]),
    .scan_out          (scan_out[8*2+7:8*2]),
    .mbist_done        (part_mbist_done[2]),
    .mbist_fail        (part_mbist_fail[2]),
    .seq_valid         (issue_valid[2]),
    .seq_addr          (issue_addr[2]),
    .seq_two           (issue_two[2]),
    .seq_repeat0       (issue_repeat0[2]),
    .seq_repeat1       (issue_repeat1[2]),
    .seq_hold          (issue_hold[2]),
    .seq_start         (issue_start[2]),
    .seq_stop          (issue_stop[2]),
    .pl_valid          (pl_valid[2]),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack[2]),
    .pl_rdata          (pl_rdata[32*2+31:32*2]),
    .fail_mask         (part_fail_mask[SLOTS*2+SLOTS-1:SLOTS*2]),
    .fail_match        (part_fail_match[2*2+1:2*2]),
    .fmt_drive_level   (fmt_drive_level[SLOTS*2+SLOTS-1:SLOTS*2]),
    .fmt_drive_enable  (fmt_drive_enable[SLOTS*2+SLOTS-1:SLOTS*2]),
    .fmt_strobe_enable (fmt_strobe_enable[SLOTS*2+SLOTS-1:SLOTS*2]),
    .fmt_timing_set    (fmt_timing_set[2*SLOTS*2+2*SLOTS-1:2*SLOTS*2]),
    .cmp_high          (cmp_high[SLOTS*2+SLOTS-1:SLOTS*2]),
    .cmp_low           (cmp_low[SLOTS*2+SLOTS-1:SLOTS*2])
  );

  pgen_part u_part3 (
    .vclk              (vclk),
    .vrst_n            (part_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .scan_in           (scan_in[8*3+7:8*3]),
    .scan_out          (scan_out[8*3+7:8*3]),
    .mbist_done        (part_mbist_done[3]),
    .mbist_fail        (part_mbist_fail[3]),
    .seq_valid         (issue_valid[3]),
    .seq_addr          (issue_addr[3]),
    .seq_two           (issue_two[3]),
    .seq_repeat0       (issue_repeat0[3]),
    .seq_repeat1       (issue_repeat1[3]),
    .seq_hold          (issue_hold[3]),
    .seq_start         (issue_start[3]),
    .seq_stop          (issue_stop[3]),
    .pl_valid          (pl_valid[3]),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack[3]),
    .pl_rdata          (pl_rdata[32*3+31:32*3]),
    .fail_mask         (part_fail_mask[SLOTS*3+SLOTS-1:SLOTS*3]),
    .fail_match        (part_fail_match[2*3+1:2*3]),
    .fmt_drive_level   (fmt_drive_level[SLOTS*3+SLOTS-1:SLOTS*3]),
    .fmt_drive_enable  (fmt_drive_enable[SLOTS*3+SLOTS-1:SLOTS*3]),
    .fmt_strobe_enable (fmt_strobe_enable[SLOTS*3+SLOTS-1:SLOTS*3]),
    .fmt_timing_set    (fmt_timing_set[2*SLOTS*3+2*SLOTS-1:2*SLOTS*3]),
    .cmp_high          (cmp_high[SLOTS*3+SLOTS-1:SLOTS*3]),
    .cmp_low           (cmp_low[SLOTS*3+SLOTS-1:SLOTS*3])
  );

  assign scan_out[39:32] = '0;

  // ==========================================================================
  // Fail return retiming, north of each partition
  // ==========================================================================

  logic [PARTS*SLOTS-1:0] fail_mask_retimed;
  logic                   fail_next;

  always_ff @(posedge vclk or negedge vrst_sync_n) begin
    if (!vrst_sync_n) begin
      fail_match_retimed <= '0;
    end else begin
      fail_match_retimed <= part_fail_match;
    end
  end

  // Each partition's masks load only while a fail arrives or a held one
  // must clear, so a mask that stays zero is never clocked
  for (genvar p = 0; p < PARTS; p++) begin : g_fail_retime
    logic             mask_load;
    logic             mask_clk;
    logic [SLOTS-1:0] mask;

    assign mask_load = |part_fail_mask[SLOTS*p +: SLOTS] || |mask;

    pgen_cg u_mask_gate (
      .clk         (vclk),
      .rst_n       (vrst_sync_n),
      .enable      (mask_load),
      .test_enable (scan_en),
      .gclk        (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge vrst_sync_n) begin
      if (!vrst_sync_n) begin
        mask <= '0;
      end else begin
        mask <= part_fail_mask[SLOTS*p +: SLOTS];
      end
    end

    assign fail_mask_retimed[SLOTS*p +: SLOTS] = mask;
  end

  // Some slot fails in the next cycle; this only enables the fail log's
  // cycle register and stays off the fail return
  assign fail_next = |part_fail_mask;

  // ==========================================================================
  // Fail log
  // ==========================================================================

  logic         fbist_en;
  logic         fbist_men;
  logic         fbist_wen;
  logic         fbist_ren;
  logic [8:0]   fbist_addr;
  logic [63:0]  fbist_din;
  logic [63:0]  fbist_bm;

  pgen_flog u_flog (
    .clk               (vclk),
    .rst_n             (vrst_sync_n),
    .test_enable       (scan_en),
    .clear             (flog_clear),
    .expect_delay      (expect_delay),
    .expect_delay_next (expect_delay_next),
    .fail_mask         (fail_mask_retimed),
    .fail_next         (fail_next),
    .slot_addr0        (slot_addr0),
    .slot_addr1        (slot_addr1),
    .slot_waited       (slot_waited),
    .cycle             (cycle),
    .mbist_active      (mbist_active),
    .stopped           (status_stopped),
    .tap_waited        (tap_waited),
    .empty             (flog_empty),
    .overflow          (flog_overflow),
    .count             (flog_count),
    .lost              (flog_lost),
    .read_valid        (flog_read),
    .read_addr         (flog_read_addr),
    .read_ack          (flog_read_ack),
    .read_data         (flog_data),
    .bist_en           (fbist_en),
    .bist_men          (fbist_men),
    .bist_wen          (fbist_wen),
    .bist_ren          (fbist_ren),
    .bist_addr         (fbist_addr),
    .bist_din          (fbist_din),
    .bist_bm           (fbist_bm)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic tbist_done;
  logic tbist_fail;

  pgen_tbist u_tbist (
    .clk          (vclk),
    .rst_n        (vrst_sync_n),
    .test_enable  (scan_en),
    .mbist_en     (mbist_en),
    .mbist_active (mbist_active),
    .done         (tbist_done),
    .fail         (tbist_fail),
    .ibist_en     (ibist_en),
    .ibist_men    (ibist_men),
    .ibist_wen    (ibist_wen),
    .ibist_ren    (ibist_ren),
    .ibist_addr   (ibist_addr),
    .ibist_din    (ibist_din),
    .ibist_bm     (ibist_bm),
    .ibist_dout   (ibist_dout),
    .fbist_en     (fbist_en),
    .fbist_men    (fbist_men),
    .fbist_wen    (fbist_wen),
    .fbist_ren    (fbist_ren),
    .fbist_addr   (fbist_addr),
    .fbist_din    (fbist_din),
    .fbist_bm     (fbist_bm),
    .fbist_data   (flog_data)
  );

  // Registered so that the far partition's status does not reach the pins through gates
  always_ff @(posedge vclk or negedge vrst_sync_n) begin
    if (!vrst_sync_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= tbist_done && &part_mbist_done;
      mbist_fail <= tbist_fail || |part_mbist_fail;
    end
  end

endmodule
