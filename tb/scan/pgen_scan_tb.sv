// ----------------------------------------------------------------------------
// pgen_scan_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps
module pgen_scan_tb;

  `include "scan_table.svh"

  localparam time PERIOD = 40ns;

  logic clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  int shift_errors [CHAINS];
  int flop_errors  [CHAINS];
  int failures     = 0;

  `include "scan_dut.svh"

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // The first LONGEST bits of every chain are the flush pattern 0011, the
  // rest a pseudo-random stream seeded by the chain, so that a crossed or
  // shortened chain shows at its own output.

  function automatic logic stream_bit(int chain, int shift);
    int unsigned hash;
    if (shift < LONGEST)
      return shift[1];
    hash = shift * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    hash = (hash ^ (hash >> 15)) * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  task automatic check_flop(input int chain, input int position, input int shifts, input logic value);
    logic expected;
    expected = stream_bit(chain, shifts - 1 - position);
    if (value !== expected) begin
      if (flop_errors[chain] < 4)
        $display("chain %0d flop %0d holds %b, expected %b", CHAIN_PORT[chain], position, value, expected);
      flop_errors[chain]++;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change 5 ns after the falling edge and the outputs are sampled
  // 5 ns before the rising edge, so the zero-delay netlist has no race at
  // the ports.

  initial begin : shift
    int shifts;
    int total;
    logic expected;

    total = 2 * LONGEST + 8;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_errors[chain] = 0;
      flop_errors[chain]  = 0;
    end

    for (shifts = 0; shifts <= total; shifts++) begin
      #5ns;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[CHAIN_PORT[chain]] = stream_bit(chain, shifts);

      #(PERIOD / 2 - 10ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts >= CHAIN_LENGTH[chain]) begin
          expected = stream_bit(chain, shifts - CHAIN_LENGTH[chain]);
          if (scan_out[CHAIN_PORT[chain]] !== expected) begin
            if (shift_errors[chain] < 4)
              $display("chain %0d shift %0d: scan_out %b, expected %b", CHAIN_PORT[chain], shifts,
                       scan_out[CHAIN_PORT[chain]], expected);
            shift_errors[chain]++;
          end
        end
      end
      if (shifts == total)
        break;

      #5ns clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    check_flops(total);

    // Results by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d shift errors %4d flop errors %4d  %s", CHAIN_PORT[chain],
               CHAIN_LENGTH[chain], shift_errors[chain], flop_errors[chain],
               shift_errors[chain] == 0 && flop_errors[chain] == 0 ? "ok" : "FAIL");
      if (shift_errors[chain] != 0 || flop_errors[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shifts at %0t", CHAINS, total, PERIOD);
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
