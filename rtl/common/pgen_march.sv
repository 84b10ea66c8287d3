// ----------------------------------------------------------------------------
// pgen_march.sv : March C- engine for SRAM BIST ports
// ----------------------------------------------------------------------------

module pgen_march #(
  parameter int ADDR_W       = 8,
  parameter int READ_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic              bist_data,
  output logic              check,
  output logic              expect_data,
  output logic              done
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // ENTER gives the controller one cycle to drop its functional enables
  // before A_BIST_EN rises. SETTLE and LEAVE are the idle cycles that the
  // macros need on each side of an A_BIST_EN change.
  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    ENTER  = 3'd1,
    SETTLE = 3'd2,
    RUN    = 3'd3,
    LEAVE  = 3'd4,
    DRAIN  = 3'd5,
    DONE   = 3'd6
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                  state;
  logic                    testing;
  logic [2:0]              element;
  logic                    phase;
  logic [READ_LATENCY-1:0] check_pipe;
  logic [READ_LATENCY-1:0] expect_pipe;

  // Element properties
  logic paired;
  logic down;
  logic turn;
  logic address_done;
  logic last_address;
  logic final_op;
  logic write_op;
  logic read_op;

  assign paired       = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign turn         = (element == 3'd2) || (element == 3'd4);
  assign address_done = !paired || phase;
  assign last_address = down ? (bist_addr == '0) : (bist_addr == '1);
  assign final_op     = address_done && last_address && (element == LAST_ELEMENT);

  // Operation of the current cycle
  assign write_op = (element == 3'd0) || (paired && phase);
  assign read_op  = (element == LAST_ELEMENT) || (paired && !phase);

  // testing resets to 0 and the element, phase and address that decode the
  // operation are held through a reset, so a reset can only lower the enables
  assign bist_men = testing;
  assign bist_wen = testing && write_op;
  assign bist_ren = testing && read_op;

  // Reads of r0,w1 elements expect 0 and write 1, r1,w0 the reverse
  always_comb begin
    case (element)
      3'd1,
      3'd3:    bist_data = phase;
      3'd2,
      3'd4:    bist_data = !phase;
      default: bist_data = 1'b0;
    endcase
  end

  // ==========================================================================
  // State, element and address
  // ==========================================================================

  // done is high exactly in state DONE, as a register of its own, so that
  // the status leaves the controller from a flop (the partition's mbist_done
  // pin is this register)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      testing <= 1'b0;
      bist_en <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          bist_en <= 1'b1;
          state   <= SETTLE;
        end

        SETTLE: begin
          testing <= run;
          state   <= run ? RUN : LEAVE;
        end

        RUN: begin
          if (!run || final_op) begin
            testing <= 1'b0;
            state   <= LEAVE;
          end
        end

        LEAVE: begin
          bist_en <= 1'b0;
          state   <= DRAIN;
        end

        DRAIN: begin
          if (check_pipe == '0) begin
            state <= run ? DONE : IDLE;
            done  <= run;
          end
        end

        DONE: begin
          if (!run) begin
            state <= IDLE;
            done  <= 1'b0;
          end
        end

        default: begin
          state   <= IDLE;
          testing <= 1'b0;
          done    <= 1'b0;
        end
      endcase
    end
  end

  // Element, phase and address, held through a reset
  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      element   <= 3'd0;
      phase     <= 1'b0;
      bist_addr <= '0;
    end else if (testing && run && !final_op) begin
      if (!address_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
        end
        if (!(last_address && turn)) begin
          bist_addr <= down ? bist_addr - 1'b1 : bist_addr + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Compare timing
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe[0]  <= bist_ren;
      expect_pipe[0] <= bist_data;
      for (int i = 1; i < READ_LATENCY; i++) begin
        check_pipe[i]  <= check_pipe[i-1];
        expect_pipe[i] <= expect_pipe[i-1];
      end
    end
  end

  assign check       = check_pipe[READ_LATENCY-1];
  assign expect_data = expect_pipe[READ_LATENCY-1];

endmodule
