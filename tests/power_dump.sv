// ----------------------------------------------------------------------------
// power_dump.sv : bench wrapper dumping the registers to a VCD
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pgen_power_dump;

  pgen_tb tb ();

  initial begin
    string path;
    if (!$value$plusargs("power_vcd=%s", path)) begin
      $display("power_dump: +power_vcd=PATH is missing");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(1, tb.vclk, tb.hclk);
    $dumpvars(1, tb.dut);
    $dumpvars(0, tb.dut.u_rst, tb.dut.u_ahb, tb.dut.u_bridge, tb.dut.u_loader, tb.dut.u_seq,
              tb.dut.u_shadow, tb.dut.u_flog, tb.dut.u_tbist, tb.dut.u_part0);
  end

endmodule
