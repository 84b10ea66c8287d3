// ----------------------------------------------------------------------------
// pgen_shadow.sv : address mirror of the partition FIFO and packer
// ----------------------------------------------------------------------------

module pgen_shadow
  import pgen_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Issue bus
  input  logic                  seq_valid,
  input  logic [VADDR_W-1:0]    seq_addr,
  input  logic                  seq_two,
  input  logic [REPEAT_W-1:0]   seq_repeat0,
  input  logic [REPEAT_W-1:0]   seq_repeat1,
  input  logic                  seq_hold,
  input  logic                  seq_start,
  input  logic                  seq_stop,
  input  logic [WAIT_TAG_W-1:0] wait_tag,

  // Credits and drain
  output logic [1:0]            credit_return,
  output logic                  busy,

  // Slot pair for the fail log
  output logic [VADDR_W-1:0]    slot_addr0,
  output logic [VADDR_W-1:0]    slot_addr1,
  output logic [1:0]            slot_valid,
  output logic [1:0]            slot_mark,
  output logic [1:0]            slot_waited
);

  // Issue register to FIFO write, as in the partition: retiming, partition input, bank address, bank data
  localparam int STAGES  = 4;
  localparam int ENTRY_W = 2 + WAIT_TAG_W + VADDR_W + 2 * REPEAT_W;
  localparam int SLOT_W  = WAIT_TAG_W + VADDR_W;

  logic                  valid [STAGES];
  logic                  stop  [STAGES];
  logic [ENTRY_W-1:0]    stage_in  [STAGES];
  logic [ENTRY_W-1:0]    stage_out [STAGES];
  logic [STAGES-1:0]     stage_load;
  logic [STAGES-1:0]     stage_clk;
  logic                  two;
  logic                  hold;
  logic [WAIT_TAG_W-1:0] tag;
  logic [VADDR_W-1:0]    addr;
  logic [REPEAT_W-1:0]   repeat0;
  logic [REPEAT_W-1:0]   repeat1;
  logic [VADDR_W-1:0]    second_addr;

  logic [1:0]            push_count;
  logic [1:0]            pop_count;
  logic [SLOT_W-1:0]     head_slot0;
  logic [SLOT_W-1:0]     head_slot1;
  logic [SLOT_W-1:0]     slot0;
  logic [SLOT_W-1:0]     slot1;
  logic [REPEAT_W-1:0]   head_repeat0;
  logic [REPEAT_W-1:0]   head_repeat1;
  logic                  head_hold0;
  logic                  head_hold1;
  logic [4:0]            fifo_count;
  // The mirror cannot overflow, and it has no use for the start flag
  // verilator lint_off UNUSEDSIGNAL
  logic                  fifo_overflow;
  logic                  start_unused;
  // verilator lint_on UNUSEDSIGNAL
  logic                  pack_busy;

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  // Flags of every stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        valid[k] <= 1'b0;
        stop[k]  <= 1'b0;
      end
    end else begin
      valid[0] <= seq_valid;
      stop[0]  <= seq_stop;
      for (int k = 1; k < STAGES; k++) begin
        valid[k] <= valid[k-1];
        stop[k]  <= stop[k-1];
      end
    end
  end

  // Entry fields move only with a valid entry
  assign stage_in[0]   = {seq_two, seq_hold, wait_tag, seq_addr, seq_repeat0, seq_repeat1};
  assign stage_load[0] = seq_valid;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [ENTRY_W-1:0] fields;

    if (k > 0) begin : g_link
      assign stage_in[k]   = stage_out[k-1];
      assign stage_load[k] = valid[k-1];
    end

    pgen_cg u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (stage_load[k]),
      .test_enable (test_enable),
      .gclk        (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= stage_in[k];
      end
    end

    assign stage_out[k] = fields;
  end

  assign {two, hold, tag, addr, repeat0, repeat1} = stage_out[STAGES-1];

  assign second_addr = addr + VADDR_W'(1);

  // ==========================================================================
  // Mirrored FIFO and packer
  // ==========================================================================

  assign start_unused = seq_start;

  assign push_count = !valid[STAGES-1] ? 2'd0 : two ? 2'd2 : 2'd1;

  pgen_vfifo #(
    .WIDTH (SLOT_W)
  ) u_vfifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .flush        (stop[STAGES-1]),
    .push_count   (push_count),
    .push_data0   ({tag, addr}),
    .push_data1   ({tag, second_addr}),
    .push_repeat0 (repeat0),
    .push_repeat1 (repeat1),
    .push_hold0   (hold && !two),
    .push_hold1   (hold),
    .pop_count    (pop_count),
    .head_data0   (head_slot0),
    .head_data1   (head_slot1),
    .head_repeat0 (head_repeat0),
    .head_repeat1 (head_repeat1),
    .head_hold0   (head_hold0),
    .head_hold1   (head_hold1),
    .count        (fifo_count),
    .overflow     (fifo_overflow)
  );

  pgen_pack #(
    .WIDTH (SLOT_W)
  ) u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (stop[STAGES-1]),
    .fifo_count   (fifo_count),
    .head_data0   (head_slot0),
    .head_data1   (head_slot1),
    .head_repeat0 (head_repeat0),
    .head_repeat1 (head_repeat1),
    .head_hold0   (head_hold0),
    .head_hold1   (head_hold1),
    .pop_count    (pop_count),
    .slot_data0   (slot0),
    .slot_data1   (slot1),
    .slot_valid   (slot_valid),
    .slot_mark    (slot_mark),
    .busy         (pack_busy)
  );

  // A marked slot presents the waited vector when it carries the tag of the
  // wait in progress. The mirror holds at most FIFO_DEPTH vectors on credit
  // and the packer's current one, so fewer than 2^WAIT_TAG_W waits are in it
  // and no two of them share a tag.
  assign slot_addr0  = slot0[VADDR_W-1:0];
  assign slot_addr1  = slot1[VADDR_W-1:0];
  assign slot_waited = {slot_mark[1] && slot1[SLOT_W-1:VADDR_W] == wait_tag,
                        slot_mark[0] && slot0[SLOT_W-1:VADDR_W] == wait_tag};

  // The sequencer counts a credit back in the cycle the packer takes the vector.
  assign credit_return = pop_count;
  always_comb begin
    busy = fifo_count != 5'd0 || pack_busy;
    for (int k = 0; k < STAGES; k++) begin
      busy = busy || valid[k];
    end
  end

endmodule
