// ----------------------------------------------------------------------------
// pgen_vfifo.sv : two-in two-out FIFO of single vectors
// ----------------------------------------------------------------------------

module pgen_vfifo
  import pgen_pkg::*;
#(
  parameter int WIDTH = STATE_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Write side
  input  logic                flush,
  input  logic [1:0]          push_count,
  input  logic [WIDTH-1:0]    push_data0,
  input  logic [WIDTH-1:0]    push_data1,
  input  logic [REPEAT_W-1:0] push_repeat0,
  input  logic [REPEAT_W-1:0] push_repeat1,
  input  logic                push_hold0,
  input  logic                push_hold1,

  // Read side
  input  logic [1:0]          pop_count,
  output logic [WIDTH-1:0]    head_data0,
  output logic [WIDTH-1:0]    head_data1,
  output logic [REPEAT_W-1:0] head_repeat0,
  output logic [REPEAT_W-1:0] head_repeat1,
  output logic                head_hold0,
  output logic                head_hold1,

  // Level
  output logic [4:0]          count,
  output logic                overflow
);

  localparam int ENTRY_W = WIDTH + REPEAT_W + 1;
  localparam int PTR_W   = 4;

  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      write_next_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [PTR_W-1:0]      read_next_ptr;
  logic [5:0]            level_after;
  logic                  no_room;
  logic [1:0]            write_count;
  logic [ENTRY_W-1:0]    entry_in0;
  logic [ENTRY_W-1:0]    entry_in1;
  logic [ENTRY_W-1:0]    entry [FIFO_DEPTH];
  logic [ENTRY_W-1:0]    head0;
  logic [ENTRY_W-1:0]    head1;
  logic [FIFO_DEPTH-1:0] write_first;
  logic [FIFO_DEPTH-1:0] write_second;
  logic [FIFO_DEPTH-1:0] entry_clk;

  // ==========================================================================
  // Overflow check
  // ==========================================================================

  // The credits leave room for every push, so the write does not wait for the pop decision. Entries popped
  // at this edge make room for the push at the same edge.
  assign level_after = {1'b0, count} - {4'd0, pop_count} + {4'd0, push_count};
  assign no_room     = level_after > 6'(FIFO_DEPTH);
  assign write_count = flush ? 2'd0 : push_count;

  // ==========================================================================
  // Pointers and level
  // ==========================================================================

  assign write_next_ptr = write_ptr + PTR_W'(1);
  assign read_next_ptr  = read_ptr + PTR_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_count);
      read_ptr  <= read_ptr + PTR_W'(pop_count);
      count     <= count - 5'(pop_count) + 5'(write_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (!flush && no_room && push_count != 2'd0) begin
      overflow <= 1'b1;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  assign entry_in0 = {push_hold0, push_repeat0, push_data0};
  assign entry_in1 = {push_hold1, push_repeat1, push_data1};

  // Each entry is clocked only at the edge that writes it.
  for (genvar j = 0; j < FIFO_DEPTH; j++) begin : g_entry
    assign write_first[j]  = write_count != 2'd0 && write_ptr == PTR_W'(j);
    assign write_second[j] = write_count == 2'd2 && write_next_ptr == PTR_W'(j);

    pgen_cg u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_first[j] || write_second[j]),
      .test_enable (test_enable),
      .gclk        (entry_clk[j])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (write_first[j]) begin
        stored <= entry_in0;
      end else begin
        stored <= entry_in1;
      end
    end

    assign entry[j] = stored;
  end

  // ==========================================================================
  // Head entries
  // ==========================================================================

  assign head0 = entry[read_ptr];
  assign head1 = entry[read_next_ptr];

  assign head_data0   = head0[WIDTH-1:0];
  assign head_data1   = head1[WIDTH-1:0];
  assign head_repeat0 = head0[WIDTH +: REPEAT_W];
  assign head_repeat1 = head1[WIDTH +: REPEAT_W];
  assign head_hold0   = head0[ENTRY_W-1];
  assign head_hold1   = head1[ENTRY_W-1];

endmodule
