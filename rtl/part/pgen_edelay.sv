// ----------------------------------------------------------------------------
// pgen_edelay.sv : programmable expect delay of codes and marks
// ----------------------------------------------------------------------------

module pgen_edelay
  import pgen_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [DELAY_W-1:0] expect_delay,
  input  logic               delay_write,

  // Slots registered at the formatter outputs at this edge
  input  logic [2*SLOTS-1:0] expect_code,
  input  logic [1:0]         expect_mark,

  // The same slots, EXPECT_DELAY + 1 edges later
  output logic [2*SLOTS-1:0] delayed_code,
  output logic [1:0]         delayed_mark
);

  localparam int ENTRY_W = 2*SLOTS + 2;

  // An empty entry compares nothing and carries no mark
  localparam logic [ENTRY_W-1:0] EMPTY = {2'b00, {SLOTS{EXP_NONE}}};

  // ==========================================================================
  // Circular buffer
  // ==========================================================================

  // Each entry is written once every DELAY_MAX cycles through its own clock
  // gate, so only one entry and the output register clock in a cycle
  logic [DELAY_W-1:0]   write_ptr;
  logic [DELAY_W-1:0]   read_ptr;
  logic [ENTRY_W-1:0]   entry [DELAY_MAX];
  logic [DELAY_MAX-1:0] entry_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  for (genvar k = 0; k < DELAY_MAX; k++) begin : g_entry
    pgen_cg u_entry_cg (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_ptr == DELAY_W'(k)),
      .test_enable (test_enable),
      .gclk        (entry_gclk[k])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_gclk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value <= EMPTY;
      end else begin
        value <= {expect_mark, expect_code};
      end
    end

    assign entry[k] = value;
  end

  // ==========================================================================
  // Entries written since the last delay write
  // ==========================================================================

  // Every write of EXPECT_DELAY discards the slots held. The edge that loads
  // it restarts the count, and an entry is read only once it was written
  // after that edge, so no slot is compared twice.
  logic [DELAY_W:0] written;
  logic             written_gclk;
  logic             fresh;

  pgen_cg u_written_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (delay_write || written != (DELAY_W+1)'(DELAY_MAX)),
    .test_enable (test_enable),
    .gclk        (written_gclk)
  );

  always_ff @(posedge written_gclk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (delay_write) begin
      written <= '0;
    end else begin
      written <= written + 1'b1;
    end
  end

  assign fresh = written > {1'b0, expect_delay};

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The entry written E = EXPECT_DELAY + 1 edges ago sits at write_ptr - E,
  // which is write_ptr + ~EXPECT_DELAY
  assign read_ptr = write_ptr + ~expect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {delayed_mark, delayed_code} <= EMPTY;
    end else if (delay_write || !fresh) begin
      {delayed_mark, delayed_code} <= EMPTY;
    end else begin
      {delayed_mark, delayed_code} <= entry[read_ptr];
    end
  end

endmodule
