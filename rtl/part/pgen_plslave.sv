// ----------------------------------------------------------------------------
// pgen_plslave.sv : pattern-load slave and partition registers
// ----------------------------------------------------------------------------

module pgen_plslave
  import pgen_pkg::*;
#(
  parameter int COUNT_W = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // Pattern-load bus
  input  logic                        pl_valid,
  input  logic                        pl_write,
  input  logic [PL_ADDR_W-1:0]        pl_addr,
  input  logic [31:0]                 pl_wdata,
  output logic                        pl_ack,
  output logic [31:0]                 pl_rdata,

  // Registers of the pipeline
  output logic [16*MAP_W-1:0]         state_map,
  output logic [DELAY_W-1:0]          expect_delay,
  output logic                        delay_write,
  input  logic                        fifo_overflow,
  input  logic [CHANNELS*COUNT_W-1:0] fail_count,
  output logic [CHANNELS-1:0]         count_clear,
  output logic [CHANNELS-1:0]         expect_invert,
  output logic [CHANNELS-1:0]         channel_mask,

  // Vector access
  output logic                        vec_request,
  output logic                        vec_write,
  output logic [VADDR_W-1:0]          vec_addr,
  output logic                        vec_half,
  output logic [31:0]                 vec_wdata,
  input  logic                        vec_grant,
  input  logic                        vec_drop,
  input  logic                        vec_rvalid,
  input  logic [31:0]                 vec_rdata
);

  localparam int VECTOR_SPACE = PL_ADDR_W - 1;

  localparam logic [7:0] PREG_INVERT = PREG_RESERVED;
  localparam logic [7:0] PREG_MASK   = PREG_RESERVED + 8'h01;

  // State map after reset: drive low, drive high, compare low, high, between
  localparam logic [MAP_W-1:0] MAP_RESET [16] = '{
    7'h62, 7'h63, 7'h0C, 7'h2C, 7'h4C, 7'h60, 7'h60, 7'h60,
    7'h60, 7'h60, 7'h60, 7'h60, 7'h60, 7'h60, 7'h60, 7'h60
  };

  // ==========================================================================
  // Request register
  // ==========================================================================

  // The loader keeps one request in flight, so these fields hold until the
  // acknowledge and also drive the vector access
  logic                 req_valid;
  logic                 req_write;
  logic [PL_ADDR_W-1:0] req_addr;
  logic [31:0]          req_wdata;
  logic                 req_gclk;
  logic                 payload_gclk;
  logic                 vec_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      vec_pending <= 1'b0;
    end else begin
      req_valid   <= pl_valid;
      vec_pending <= (pl_valid && pl_addr[VECTOR_SPACE]) || (vec_pending && !vec_grant && !vec_drop);
    end
  end

  pgen_cg u_req_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pl_valid),
    .test_enable (test_enable),
    .gclk        (req_gclk)
  );

  always_ff @(posedge req_gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
    end else begin
      req_write <= pl_write;
    end
  end

  // Address and data give a vector write its word, half and data, so they
  // are never reset, and their gate is kept shut during reset: a vrst_n in
  // the cycle of a write cannot move it to another word.
  pgen_cg u_payload_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (pl_valid),
    .test_enable (test_enable),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    req_addr  <= pl_addr;
    req_wdata <= pl_wdata;
  end

  assign vec_request = vec_pending;
  assign vec_write   = req_write;
  assign vec_addr    = req_addr[VADDR_W:1];
  assign vec_half    = req_addr[0];
  assign vec_wdata   = req_wdata;

  // ==========================================================================
  // Register decode
  // ==========================================================================

  logic       reg_access;
  logic       reg_write;
  logic       reg_read;
  logic [7:0] word;

  assign reg_access = req_valid && !req_addr[VECTOR_SPACE];
  assign reg_write  = reg_access && req_write;
  assign reg_read   = reg_access && !req_write;
  assign word       = req_addr[7:0];

  // Write selects, decoded from the bus when the request is taken and
  // registered beside the request, so that each register's enable starts at
  // a flop: they are high in the cycle in which reg_write is high for the
  // same word, which keeps every write at its edge
  logic       pl_reg_write;
  logic [7:0] pl_word;
  logic [15:0] write_map;
  logic        write_delay;
  logic        write_invert;
  logic        write_mask;
  logic [CHANNELS-1:0] write_count;
  logic        strobe_gclk;

  assign pl_reg_write = pl_valid && pl_write && !pl_addr[VECTOR_SPACE];
  assign pl_word      = pl_addr[7:0];

  // A select that is set is always seen as reg_write in the next cycle, so
  // the gate opens to set the selects and once more to clear them
  pgen_cg u_strobe_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pl_reg_write || reg_write),
    .test_enable (test_enable),
    .gclk        (strobe_gclk)
  );

  always_ff @(posedge strobe_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_map    <= '0;
      write_delay  <= 1'b0;
      write_invert <= 1'b0;
      write_mask   <= 1'b0;
      write_count  <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        write_map[s] <= pl_reg_write && pl_word == PREG_MAP + 8'(s);
      end
      write_delay  <= pl_reg_write && pl_word == PREG_DELAY;
      write_invert <= pl_reg_write && pl_word == PREG_INVERT;
      write_mask   <= pl_reg_write && pl_word == PREG_MASK;
      for (int c = 0; c < CHANNELS; c++) begin
        write_count[c] <= pl_reg_write && pl_word == PREG_COUNT + 8'(c);
      end
    end
  end

  // ==========================================================================
  // State map and expect delay
  // ==========================================================================

  logic [MAP_W-1:0] map_entry [16];
  logic [15:0]      map_gclk;
  logic             delay_gclk;

  for (genvar s = 0; s < 16; s++) begin : g_map
    pgen_cg u_map_cg (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_map[s]),
      .test_enable (test_enable),
      .gclk        (map_gclk[s])
    );

    logic [MAP_W-1:0] value;

    always_ff @(posedge map_gclk[s] or negedge rst_n) begin
      if (!rst_n) begin
        value <= MAP_RESET[s];
      end else begin
        value <= req_wdata[MAP_W-1:0];
      end
    end

    assign map_entry[s]                = value;
    assign state_map[s*MAP_W +: MAP_W] = value;
  end

  pgen_cg u_delay_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_delay),
    .test_enable (test_enable),
    .gclk        (delay_gclk)
  );

  always_ff @(posedge delay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      expect_delay <= '0;
    end else begin
      expect_delay <= req_wdata[DELAY_W-1:0];
    end
  end

  assign delay_write = write_delay;

  // ==========================================================================
  // Expect inversion and mask
  // ==========================================================================

  logic invert_gclk;
  logic mask_gclk;

  pgen_cg u_invert_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_invert),
    .test_enable (test_enable),
    .gclk        (invert_gclk)
  );

  always_ff @(posedge invert_gclk or negedge rst_n) begin
    if (!rst_n) begin
      expect_invert <= '0;
    end else begin
      expect_invert <= req_wdata[CHANNELS-1:0];
    end
  end

  pgen_cg u_mask_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_mask),
    .test_enable (test_enable),
    .gclk        (mask_gclk)
  );

  always_ff @(posedge mask_gclk or negedge rst_n) begin
    if (!rst_n) begin
      channel_mask <= '0;
    end else begin
      channel_mask <= req_wdata[CHANNELS-1:0];
    end
  end

  // Any write of a counter clears it
  assign count_clear = write_count;

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] reg_rdata;

  // The reserved window and unmapped words read 0
  always_comb begin
    reg_rdata = '0;
    case (word[7:4])
      PREG_MAP[7:4]: begin
        reg_rdata[MAP_W-1:0] = map_entry[word[3:0]];
      end
      PREG_DELAY[7:4]: begin
        if (word == PREG_DELAY) begin
          reg_rdata[DELAY_W-1:0] = expect_delay;
        end
        if (word == PREG_STATUS) begin
          reg_rdata[0] = fifo_overflow;
        end
      end
      PREG_COUNT[7:4]: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (word[3:0] == 4'(c)) begin
            reg_rdata[COUNT_W-1:0] = fail_count[c*COUNT_W +: COUNT_W];
          end
        end
      end
      PREG_INVERT[7:4]: begin
        if (word == PREG_INVERT) begin
          reg_rdata[CHANNELS-1:0] = expect_invert;
        end
        if (word == PREG_MASK) begin
          reg_rdata[CHANNELS-1:0] = channel_mask;
        end
      end
      default: begin
        reg_rdata = '0;
      end
    endcase
  end

  // The read multiplexer ends in its own register, so that the choice over
  // the fail counters and the route to the north pins each get a cycle.
  // Register writes answer two cycles after the request and register reads
  // three, vector writes at the grant and vector reads when the data is
  // registered at the SRAM pins (four cycles when the bank is free). A
  // vector request that the BIST's window meets is answered two cycles after
  // the request, a read with 0.
  logic        read_pending;
  logic [31:0] read_word;
  logic        read_gclk;
  logic        rdata_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= reg_read;
    end
  end

  pgen_cg u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (reg_read),
    .test_enable (test_enable),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= reg_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_ack <= 1'b0;
    end else begin
      pl_ack <= reg_write || read_pending || (vec_grant && req_write) || vec_rvalid || vec_drop;
    end
  end

  // pl_rdata is 0 in every cycle in which pl_ack is 0, so the gate opens for
  // each answer and for the cycle after it, in which the data returns to 0
  pgen_cg u_rdata_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pending || vec_rvalid || pl_ack),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pl_rdata <= '0;
    end else if (read_pending) begin
      pl_rdata <= read_word;
    end else if (vec_rvalid) begin
      pl_rdata <= vec_rdata;
    end else begin
      pl_rdata <= '0;
    end
  end

endmodule
