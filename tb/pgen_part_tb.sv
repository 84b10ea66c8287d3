// ----------------------------------------------------------------------------
// pgen_part_tb.sv : partition bench for MBIST entry and exit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pgen_part_tb;
  import pgen_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                 vclk        = 1'b0;
  logic                 vrst_n      = 1'b0;
  logic                 mbist_en    = 1'b0;
  logic                 seq_valid   = 1'b0;
  logic [VADDR_W-1:0]   seq_addr    = '0;
  logic                 seq_two     = 1'b0;
  logic [REPEAT_W-1:0]  seq_repeat0 = '0;
  logic [REPEAT_W-1:0]  seq_repeat1 = '0;
  logic                 seq_start   = 1'b0;
  logic                 seq_stop    = 1'b0;
  wire                  mbist_done;
  wire                  mbist_fail;
  wire  [7:0]           scan_out;
  wire                  pl_ack;
  wire  [31:0]          pl_rdata;
  wire  [SLOTS-1:0]     fail_mask;
  wire  [1:0]           fail_match;
  wire  [SLOTS-1:0]     fmt_drive_level;
  wire  [SLOTS-1:0]     fmt_drive_enable;
  wire  [SLOTS-1:0]     fmt_strobe_enable;
  wire  [2*SLOTS-1:0]   fmt_timing_set;

  pgen_part dut (
    .vclk              (vclk),
    .vrst_n            (vrst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .mbist_en          (mbist_en),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .seq_valid         (seq_valid),
    .seq_addr          (seq_addr),
    .seq_two           (seq_two),
    .seq_repeat0       (seq_repeat0),
    .seq_repeat1       (seq_repeat1),
    .seq_hold          (1'b0),
    .seq_start         (seq_start),
    .seq_stop          (seq_stop),
    .pl_valid          (1'b0),
    .pl_write          (1'b0),
    .pl_addr           ('0),
    .pl_wdata          ('0),
    .pl_ack            (pl_ack),
    .pl_rdata          (pl_rdata),
    .fail_mask         (fail_mask),
    .fail_match        (fail_match),
    .fmt_drive_level   (fmt_drive_level),
    .fmt_drive_enable  (fmt_drive_enable),
    .fmt_strobe_enable (fmt_strobe_enable),
    .fmt_timing_set    (fmt_timing_set),
    .cmp_high          ('0),
    .cmp_low           ('0)
  );

  // ==========================================================================
  // Clock and verdict
  // ==========================================================================

  real vperiod = 8.0;
  int  failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", vperiod));
    forever #(vperiod / 2.0) vclk = ~vclk;
  end

  task automatic fail_check(string message);
    failures++;
    $display("BENCH ERROR [%0t] %s", $time, message);
  endtask

  initial begin
    #5ms;
    fail_check("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Entries of two vectors every cycle, as the sequencer issues them at full rate
  task automatic issue(int cycles);
    repeat (cycles) begin
      @(negedge vclk);
      seq_valid = 1'b1;
      seq_two   = 1'b1;
      seq_addr  = seq_addr + VADDR_W'(2);
    end
    @(negedge vclk);
    seq_valid = 1'b0;
  endtask

  task automatic wait_done(int limit, string what);
    int cycles;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < limit) begin
      @(posedge vclk);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      fail_check($sformatf("%s: mbist_done not set within %0d cycles", what, limit));
    else if (mbist_fail !== 1'b0)
      fail_check($sformatf("%s: mbist_fail set on fault-free SRAMs", what));
  endtask

  // The controller holds mbist_done only while mbist_en is high
  task automatic leave(string what);
    int edges;
    @(negedge vclk);
    mbist_en = 1'b0;
    edges = 0;
    while (mbist_done !== 1'b0 && edges < 8) begin
      @(posedge vclk);
      edges++;
    end
    if (mbist_done !== 1'b0)
      fail_check($sformatf("%s: mbist_done still high %0d edges after mbist_en fell", what, edges));
    else if (edges > 4)
      fail_check($sformatf("%s: mbist_done fell %0d edges after mbist_en, at most 4", what, edges));
  endtask

  task automatic check_idle(int cycles, string what);
    repeat (cycles) begin
      @(posedge vclk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail_check($sformatf("%s: mbist_done %b, mbist_fail %b with mbist_en low", what, mbist_done, mbist_fail));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Issue entries arrive before, during and after MBIST. The partition must
  // keep every bank read off the cycles next to an A_BIST_EN change, which
  // the SRAM models report, and give mbist_done only while mbist_en is high.
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "part_mbist";
    $display("test %s, vclk %0.2f ns", test_name, vperiod);
    repeat (3) @(negedge vclk);
    vrst_n = 1'b1;
    check_idle(40, "after reset");

    // A whole march with entries issued across its entry and exit
    fork
      issue(30);
      begin
        repeat (10) @(negedge vclk);
        mbist_en = 1'b1;
      end
    join
    wait_done(40000, "whole march");
    repeat (20) @(negedge vclk);
    fork
      issue(40);
      begin
        repeat (5) @(negedge vclk);
        leave("whole march");
      end
    join
    check_idle(40, "after the whole march");

    // Exits in mid-march, each with entries issued across it
    for (int exit_cycle = 20; exit_cycle < 30; exit_cycle++) begin
      @(negedge vclk);
      mbist_en = 1'b1;
      repeat (exit_cycle) @(negedge vclk);
      fork
        issue(30);
        begin
          repeat (exit_cycle % 4) @(negedge vclk);
          @(negedge vclk);
          mbist_en = 1'b0;
        end
      join
      check_idle(30, $sformatf("exit after %0d cycles", exit_cycle));
    end

    if (failures == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
