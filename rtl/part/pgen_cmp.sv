// ----------------------------------------------------------------------------
// pgen_cmp.sv : comparator registers, compare and fail counters
// ----------------------------------------------------------------------------

module pgen_cmp
  import pgen_pkg::*;
#(
  parameter int COUNT_W = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Comparator levels and delayed expectation
  input  logic [SLOTS-1:0]            cmp_high,
  input  logic [SLOTS-1:0]            cmp_low,
  input  logic [2*SLOTS-1:0]          delayed_code,
  input  logic [1:0]                  delayed_mark,

  // Per-channel expect inversion and mask
  input  logic [CHANNELS-1:0]         expect_invert,
  input  logic [CHANNELS-1:0]         channel_mask,

  // Counter clears
  input  logic                        pattern_start,
  input  logic [CHANNELS-1:0]         count_clear,

  // Fail return and counters
  output logic [SLOTS-1:0]            fail_mask,
  output logic [1:0]                  fail_match,
  output logic [CHANNELS*COUNT_W-1:0] fail_count
);

  // ==========================================================================
  // Edge 1: comparator input registers
  // ==========================================================================

  logic [SLOTS-1:0] high_sampled;
  logic [SLOTS-1:0] low_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sampled <= '0;
      low_sampled  <= '0;
    end else begin
      high_sampled <= cmp_high;
      low_sampled  <= cmp_low;
    end
  end

  // ==========================================================================
  // Edge 2: compare
  // ==========================================================================

  // Sampled code: high alone 1, low alone 0, neither 2, both 3. Code 3 equals
  // no expected code that is compared, so both levels together never match.
  logic [SLOTS-1:0] slot_fail;
  logic [SLOTS-1:0] fail;
  logic [1:0]       mark;

  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    logic [1:0] sampled;
    logic [1:0] expected;
    logic [1:0] inverted;

    assign sampled      = {high_sampled[i] ~^ low_sampled[i], high_sampled[i]};
    assign expected     = delayed_code[2*i +: 2];
    assign inverted     = {expected[1], expected[0] ^ (expect_invert[i/2] && !expected[1])};
    assign slot_fail[i] = (expected != EXP_NONE) && (sampled != inverted);
  end

  // A masked channel never fails, so it also counts as matching in a marked slot
  logic [SLOTS-1:0] slot_mask;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_mask
    assign slot_mask[2*c+1:2*c] = {2{channel_mask[c]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      mark <= '0;
    end else begin
      fail <= slot_fail & ~slot_mask;
      mark <= delayed_mark;
    end
  end

  // ==========================================================================
  // Edge 3: fail return
  // ==========================================================================

  logic [SLOTS-1:0]    unmarked_fail;
  logic [CHANNELS-1:0] slot0_fail;
  logic [CHANNELS-1:0] slot1_fail;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_slot
    assign unmarked_fail[2*c]   = fail[2*c] && !mark[0];
    assign unmarked_fail[2*c+1] = fail[2*c+1] && !mark[1];
    assign slot0_fail[c]        = fail[2*c];
    assign slot1_fail[c]        = fail[2*c+1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask  <= '0;
      fail_match <= '0;
    end else begin
      fail_mask     <= unmarked_fail;
      fail_match[0] <= mark[0] && !(|slot0_fail);
      fail_match[1] <= mark[1] && !(|slot1_fail);
    end
  end

  // ==========================================================================
  // Fail counters
  // ==========================================================================

  // Each counter clocks only when it counts or clears
  for (genvar c = 0; c < CHANNELS; c++) begin : g_count
    logic               clear;
    logic [1:0]         increment;
    logic [COUNT_W:0]   sum;
    logic [COUNT_W-1:0] count;
    logic               count_gclk;

    assign clear     = pattern_start || count_clear[c];
    assign increment = 2'(unmarked_fail[2*c]) + 2'(unmarked_fail[2*c+1]);
    assign sum       = {1'b0, count} + (COUNT_W+1)'(increment);

    pgen_cg u_count_cg (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (clear || (increment != 2'd0)),
      .test_enable (test_enable),
      .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else if (sum[COUNT_W]) begin
        count <= '1;
      end else begin
        count <= sum[COUNT_W-1:0];
      end
    end

    assign fail_count[c*COUNT_W +: COUNT_W] = count;
  end

endmodule
