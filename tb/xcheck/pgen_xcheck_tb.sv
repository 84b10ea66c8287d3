// ----------------------------------------------------------------------------
// pgen_xcheck_tb.sv : no unknown output after both resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Unloaded SRAM words and read ports read as X here, where the models hold
// random values, so that no output can rest on memory that was never written.
module pgen_xcheck_unknown_sram;
  initial begin
    #1ns;
    for (int word = 0; word < $size(pgen_tb_sram.memory); word++)
      pgen_tb_sram.memory[word] = 'x;
    pgen_tb_sram.A_DOUT = 'x;
  end
endmodule

module pgen_xcheck_tb;
  import pgen_pkg::*;

  localparam time VCLK_PERIOD  = 8ns;
  localparam time HCLK_PERIOD  = 10ns;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 200;

  bind pgen_tb_sram pgen_xcheck_unknown_sram u_unknown ();

  logic                     vclk   = 1'b0;
  logic                     hclk   = 1'b0;
  logic                     vrst_n = 1'b1;
  logic                     hrst_n = 1'b1;
  logic [39:0]              scan_out;
  logic                     mbist_done;
  logic                     mbist_fail;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic                     irq;
  logic [PARTS*SLOTS-1:0]   fmt_drive_level;
  logic [PARTS*SLOTS-1:0]   fmt_drive_enable;
  logic [PARTS*SLOTS-1:0]   fmt_strobe_enable;
  logic [2*PARTS*SLOTS-1:0] fmt_timing_set;

  always #(VCLK_PERIOD / 2) vclk = ~vclk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Functional mode, idle bus, quiet comparators
  pgen_top dut (
    .vclk              (vclk),
    .hclk              (hclk),
    .vrst_n            (vrst_n),
    .hrst_n            (hrst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .mbist_en          (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .fmt_drive_level   (fmt_drive_level),
    .fmt_drive_enable  (fmt_drive_enable),
    .fmt_strobe_enable (fmt_strobe_enable),
    .fmt_timing_set    (fmt_timing_set),
    .cmp_high          ('0),
    .cmp_low           ('0)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "irq", "mbist_done", "mbist_fail",
                             "fmt_drive_level", "fmt_drive_enable", "fmt_strobe_enable", "fmt_timing_set",
                             "scan_out"};
  int    unknown [OUTPUTS];
  time   first   [OUTPUTS];
  bit    checking = 1'b0;
  int    samples  = 0;

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(fmt_timing_set), $isunknown(fmt_strobe_enable),
            $isunknown(fmt_drive_enable), $isunknown(fmt_drive_level), $isunknown(mbist_fail),
            $isunknown(mbist_done), $isunknown(irq), $isunknown(ahb_hrdata), $isunknown(ahb_hresp),
            $isunknown(ahb_hreadyout)};
  endfunction

  // Sampled at every edge of either clock while checking
  always @(vclk or hclk) begin
    bit [OUTPUTS-1:0] found;
    if (checking) begin
      #0.5ns;
      found = unknown_outputs();
      samples++;
      for (int i = 0; i < OUTPUTS; i++)
        if (found[i]) begin
          if (unknown[i] == 0)
            first[i] = $time;
          unknown[i]++;
        end
    end
  end

  // ==========================================================================
  // Resets and check
  // ==========================================================================
  // Both resets start high and fall after a few cycles, since a reset held
  // low from time 0 gives no falling edge to the asynchronous resets.

  initial begin
    int failures;

    repeat (3) @(posedge vclk);
    #1ns;
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge vclk);
    #3ns hrst_n = 1'b1;
    repeat (2) @(posedge vclk);
    #1ns vrst_n = 1'b1;
    $display("resets released at %0t", $time);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge vclk);
    checking = 1'b0;
    #1ns;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%s: known in all %0d samples", names[i], samples);
      else begin
        $display("%s: UNKNOWN in %0d of %0d samples, first at %0t", names[i], unknown[i], samples, first[i]);
        failures++;
      end
    end
    if (failures == 0)
      $display("XCHECK PASS: every output known for %0d vclk cycles after both resets", CHECK_CYCLES);
    else
      $error("XCHECK FAIL: %0d outputs unknown after both resets", failures);
    $finish;
  end

endmodule
