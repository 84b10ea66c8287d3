// ----------------------------------------------------------------------------
// pgen_pack.sv : repeat expansion into slot pairs
// ----------------------------------------------------------------------------

module pgen_pack
  import pgen_pkg::*;
#(
  parameter int WIDTH = STATE_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // FIFO head
  input  logic [4:0]          fifo_count,
  input  logic [WIDTH-1:0]    head_data0,
  input  logic [WIDTH-1:0]    head_data1,
  input  logic [REPEAT_W-1:0] head_repeat0,
  input  logic [REPEAT_W-1:0] head_repeat1,
  input  logic                head_hold0,
  input  logic                head_hold1,
  output logic [1:0]          pop_count,

  // Slot pair
  output logic [WIDTH-1:0]    slot_data0,
  output logic [WIDTH-1:0]    slot_data1,
  output logic [1:0]          slot_valid,
  output logic [1:0]          slot_mark,
  output logic                busy
);

  typedef enum logic [1:0] {
    FROM_CURRENT = 2'd0,
    FROM_HEAD0   = 2'd1,
    FROM_HEAD1   = 2'd2
  } source_t;

  // The current vector is the one last presented, kept in slot_data1. Every slot of a held vector is marked.
  logic [REPEAT_W-1:0] rest;
  logic                held;

  logic                have_one;
  logic                have_two;
  source_t             source0;
  source_t             source1;
  logic                take0;
  logic                take1;
  logic                valid0;
  logic                valid1;
  logic                mark0;
  logic                mark1;
  logic [REPEAT_W-1:0] rest0;
  logic                more0;
  logic [REPEAT_W-1:0] rest1;
  logic                held0;
  logic                held1;

  assign have_one = fifo_count != 5'd0;
  assign have_two = fifo_count[4:1] != 4'd0;

  // ==========================================================================
  // Slot 0
  // ==========================================================================

  always_comb begin
    source0 = FROM_CURRENT;
    take0   = 1'b0;
    valid0  = 1'b0;
    mark0   = 1'b0;
    rest0   = '0;
    more0   = 1'b0;
    held0   = 1'b0;
    if (rest != '0) begin
      valid0 = 1'b1;
      mark0  = held;
      rest0  = rest - REPEAT_W'(1);
      more0  = rest[REPEAT_W-1:1] != '0;
      held0  = held;
    end else if (have_one) begin
      source0 = FROM_HEAD0;
      take0   = 1'b1;
      valid0  = 1'b1;
      mark0   = head_hold0;
      rest0   = head_repeat0;
      more0   = head_repeat0 != '0;
      held0   = head_hold0;
    end else if (held) begin
      valid0 = 1'b1;
      mark0  = 1'b1;
      held0  = 1'b1;
    end
  end

  // ==========================================================================
  // Slot 1
  // ==========================================================================

  // The vector of slot 0 continues while it has presentations left

  always_comb begin
    source1 = source0;
    take1   = 1'b0;
    valid1  = 1'b0;
    mark1   = 1'b0;
    rest1   = '0;
    held1   = 1'b0;
    if (more0) begin
      valid1 = 1'b1;
      mark1  = held0;
      rest1  = rest0 - REPEAT_W'(1);
      held1  = held0;
    end else if (take0 && have_two) begin
      source1 = FROM_HEAD1;
      take1   = 1'b1;
      valid1  = 1'b1;
      mark1   = head_hold1;
      rest1   = head_repeat1;
      held1   = head_hold1;
    end else if (!take0 && have_one) begin
      source1 = FROM_HEAD0;
      take1   = 1'b1;
      valid1  = 1'b1;
      mark1   = head_hold0;
      rest1   = head_repeat0;
      held1   = head_hold0;
    end else if (held0) begin
      valid1 = 1'b1;
      mark1  = 1'b1;
      held1  = 1'b1;
    end
  end

  assign pop_count = {1'b0, take0} + {1'b0, take1};

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_mark  <= '0;
      rest       <= '0;
      held       <= 1'b0;
    end else if (flush) begin
      slot_valid <= '0;
      slot_mark  <= '0;
      rest       <= '0;
      held       <= 1'b0;
    end else begin
      slot_valid <= {valid1, valid0};
      slot_mark  <= {mark1, mark0};
      rest       <= rest1;
      held       <= held1;
    end
  end

  // Slot 1 keeps the last presented vector also when it is a filler.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data0 <= '0;
      slot_data1 <= '0;
    end else begin
      slot_data0 <= (source0 == FROM_HEAD0) ? head_data0 : slot_data1;
      case (source1)
        FROM_HEAD0: slot_data1 <= head_data0;
        FROM_HEAD1: slot_data1 <= head_data1;
        default:    slot_data1 <= slot_data1;
      endcase
    end
  end

  assign busy = rest != '0 || held;

endmodule
