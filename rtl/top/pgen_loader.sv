// ----------------------------------------------------------------------------
// pgen_loader.sv : sequencer registers and pattern-load master
// ----------------------------------------------------------------------------

module pgen_loader
  import pgen_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Bridge, vclk half
  input  logic                      access_valid,
  input  logic [13:0]               access_addr,
  input  logic                      access_write,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic                      access_error,
  output logic [31:0]               access_rdata,

  // Sequencer control and status
  output logic                      seq_start,
  output logic                      seq_stop,
  output logic [VADDR_W-1:0]        start_addr,
  output logic [DELAY_W-1:0]        expect_delay,
  output logic [DELAY_W-1:0]        expect_delay_next,
  output logic                      stopped,
  input  logic                      seq_running,
  input  logic                      seq_halted,
  input  logic                      seq_error,
  input  logic                      seq_match_wait,
  input  logic                      seq_timeout,
  input  logic                      seq_aborted,
  input  logic [3:0]                err_code,
  input  logic [VADDR_W-1:0]        err_addr,
  input  logic [CYCLE_W-1:0]        cycle,
  input  logic                      shadow_busy,

  // Instruction load port
  output logic                      imem_valid,
  output logic                      imem_write,
  output logic [VADDR_W-1:0]        imem_addr,
  output logic [31:0]               imem_wdata,
  input  logic                      imem_ack,
  input  logic [31:0]               imem_rdata,

  // Fail log
  output logic                      flog_clear,
  output logic                      flog_read,
  output logic [8:0]                flog_read_addr,
  input  logic                      flog_read_ack,
  input  logic [127:0]              flog_read_data,
  input  logic [9:0]                flog_count,
  input  logic [31:0]               flog_lost,
  input  logic                      flog_overflow,
  input  logic                      flog_empty,

  // Pattern-load bus
  output logic [PARTS-1:0]          pl_valid,
  output logic                      pl_write,
  output logic [PL_ADDR_W-1:0]      pl_addr,
  output logic [31:0]               pl_wdata,
  input  logic [PARTS-1:0]          pl_ack,
  input  logic [32*PARTS-1:0]       pl_rdata,

  // MBIST and registered status for the hclk side
  input  logic                      mbist_active,
  input  logic                      mbist_done,
  input  logic                      mbist_fail,
  output logic                      status_error,
  output logic                      status_mbist_done
);

  // ==========================================================================
  // Access capture
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_IMEM,
    PHASE_FLOG,
    PHASE_PART,
    PHASE_BROADCAST
  } phase_t;

  localparam logic [3:0] REG_CTRL         = 4'd0;
  localparam logic [3:0] REG_START_ADDR   = 4'd1;
  localparam logic [3:0] REG_STATUS       = 4'd2;
  localparam logic [3:0] REG_ERROR        = 4'd3;
  localparam logic [3:0] REG_EXPECT_DELAY = 4'd4;
  localparam logic [3:0] REG_FLOG_COUNT   = 4'd5;
  localparam logic [3:0] REG_FLOG_LOST    = 4'd6;
  localparam logic [3:0] REG_CYCLE_LO     = 4'd7;
  localparam logic [3:0] REG_CYCLE_HI     = 4'd8;

  phase_t      phase;
  logic [13:0] word_addr;
  logic        write;
  logic [31:0] wdata;
  logic        access_clk;

  // The payload is held by the bridge only until the acknowledge
  pgen_cg u_access_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_addr <= '0;
      write     <= 1'b0;
      wdata     <= '0;
    end else begin
      word_addr <= access_addr;
      write     <= access_write;
      wdata     <= access_wdata;
    end
  end

  // ==========================================================================
  // Decode and access rules
  // ==========================================================================

  logic                 seq_target;
  logic                 imem_target;
  logic                 flog_target;
  logic                 preg_target;
  logic                 vmem_target;
  logic                 memory_target;
  logic [3:0]           reg_index;
  logic [1:0]           part_index;
  logic                 refuse;
  logic                 start_request;
  logic                 stop_request;
  logic                 delay_write;

  assign seq_target    = word_addr[13:6] == 8'h01;
  assign imem_target   = word_addr[13:10] == 4'h1;
  assign flog_target   = word_addr[13:11] == 3'b001;
  assign preg_target   = word_addr[13:10] == 4'h4;
  assign vmem_target   = word_addr[13];
  assign memory_target = imem_target || flog_target || vmem_target;
  assign reg_index     = word_addr[3:0];
  assign part_index    = vmem_target ? word_addr[12:11] : word_addr[9:8];

  always_comb begin
    refuse = 1'b0;
    if (memory_target && (!stopped || mbist_active)) begin
      refuse = 1'b1;
    end else if (write && seq_target && (reg_index == REG_START_ADDR || reg_index == REG_EXPECT_DELAY) && !stopped) begin
      refuse = 1'b1;
    end else if (write && seq_target && reg_index == REG_CTRL && wdata[0] && (!stopped || mbist_active)) begin
      refuse = 1'b1;
    end else if (write && preg_target && (word_addr[7:4] == 4'h0 || word_addr[7:1] == PREG_RESERVED[7:1]) && !stopped) begin
      refuse = 1'b1;
    end
  end

  // START wins over STOP in one CTRL write
  assign start_request = phase == PHASE_DECODE && !refuse && write && seq_target && reg_index == REG_CTRL && wdata[0];
  assign stop_request  = phase == PHASE_DECODE && !refuse && write && seq_target && reg_index == REG_CTRL && !wdata[0] && wdata[1];
  assign delay_write   = phase == PHASE_DECODE && !refuse && write && seq_target && reg_index == REG_EXPECT_DELAY;

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================

  logic        running_status;
  logic        mbist_fail_status;
  logic [31:0] status_word;
  logic [31:0] reg_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_addr        <= '0;
      expect_delay      <= '0;
      status_error      <= 1'b0;
      status_mbist_done <= 1'b0;
      mbist_fail_status <= 1'b0;
      running_status    <= 1'b0;
    end else begin
      status_error      <= seq_error;
      status_mbist_done <= mbist_done;
      mbist_fail_status <= mbist_fail;
      running_status    <= seq_running;
      if (phase == PHASE_DECODE && !refuse && write && seq_target && reg_index == REG_START_ADDR) begin
        start_addr <= wdata[VADDR_W-1:0];
      end
      if (delay_write) begin
        expect_delay <= wdata[DELAY_W-1:0];
      end
    end
  end

  // The value after this edge, for the fail log's registered tap
  assign expect_delay_next = delay_write ? wdata[DELAY_W-1:0] : expect_delay;

  assign status_word = {22'd0,
                        seq_aborted,
                        mbist_fail_status,
                        status_mbist_done,
                        flog_overflow,
                        seq_timeout,
                        seq_match_wait,
                        status_error,
                        seq_halted,
                        stopped,
                        running_status};

  always_comb begin
    case (reg_index)
      REG_START_ADDR:   reg_rdata = {22'd0, start_addr};
      REG_STATUS:       reg_rdata = status_word;
      REG_ERROR:        reg_rdata = {6'd0, err_addr, 12'd0, err_code};
      REG_EXPECT_DELAY: reg_rdata = {28'd0, expect_delay};
      REG_FLOG_COUNT:   reg_rdata = {22'd0, flog_count};
      REG_FLOG_LOST:    reg_rdata = flog_lost;
      REG_CYCLE_LO:     reg_rdata = cycle[31:0];
      REG_CYCLE_HI:     reg_rdata = {16'd0, cycle[47:32]};
      default:          reg_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Stopped condition
  // ==========================================================================

  // After the shadow empties, the last slot reaches the fmt_ register one
  // cycle later, returns E cycles after that, takes three edges to the
  // retiming register and one more into the fail log queue. One spare cycle
  // covers a busy flag that falls with the last slot pair.
  localparam int DRAIN_EXTRA = 7;

  logic       drain_busy;
  logic [4:0] drain_count;

  assign drain_busy = seq_running || shadow_busy || seq_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      stopped     <= 1'b1;
    end else begin
      if (drain_busy) begin
        drain_count <= 5'(expect_delay) + 5'(DRAIN_EXTRA);
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
      stopped <= !drain_busy && drain_count == 5'd0 && flog_empty && !start_request;
    end
  end

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  // The read choice takes two cycles. When an access finishes, the chosen
  // word is registered in resp_rdata through an AND-OR of sources, each
  // enabled by a one-hot select register loaded when the access leaves
  // DECODE; the response registers take it one cycle later, together with
  // the acknowledge to the bridge. So no select is decoded on the way from
  // the far sources (partitions, fail log, instruction SRAMs) to the bridge.
  logic [PARTS-1:0] broadcast_acks;
  logic [31:0]      pl_rdata_any;
  logic             finish;
  logic             finish_error;
  logic             sel_reg;
  logic             sel_imem;
  logic [3:0]       sel_flog;
  logic             sel_part;
  logic [31:0]      flog_rdata_any;
  logic [31:0]      finish_rdata;
  logic             resp_done;
  logic             resp_error;
  logic [31:0]      resp_rdata;

  always_comb begin
    pl_rdata_any = '0;
    for (int p = 0; p < PARTS; p++) begin
      pl_rdata_any = pl_rdata_any | pl_rdata[32*p +: 32];
    end
  end

  always_comb begin
    flog_rdata_any = '0;
    for (int w = 0; w < 4; w++) begin
      flog_rdata_any = flog_rdata_any | (flog_read_data[32*w +: 32] & {32{sel_flog[w]}});
    end
  end

  always_comb begin
    finish = 1'b0;
    case (phase)
      PHASE_DECODE: begin
        finish = refuse || !(imem_target || flog_target || preg_target || vmem_target || delay_write);
      end
      PHASE_IMEM: begin
        finish = imem_ack;
      end
      PHASE_FLOG: begin
        finish = flog_read_ack;
      end
      PHASE_PART: begin
        finish = |pl_ack;
      end
      PHASE_BROADCAST: begin
        finish = &(broadcast_acks | pl_ack);
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  assign finish_error = phase == PHASE_DECODE && refuse;
  assign finish_rdata = (reg_rdata & {32{sel_reg}}) | (imem_rdata & {32{sel_imem}}) | flog_rdata_any
                        | (pl_rdata_any & {32{sel_part}});

  // Selects of the word that the access returns: the loader's registers in
  // DECODE and for a broadcast, else the source of the phase, and none while
  // idle, so that the choice stays still between accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_reg  <= 1'b0;
      sel_imem <= 1'b0;
      sel_flog <= '0;
      sel_part <= 1'b0;
    end else if (access_valid || finish) begin
      sel_reg  <= access_valid;
      sel_imem <= 1'b0;
      sel_flog <= '0;
      sel_part <= 1'b0;
    end else if (phase == PHASE_DECODE) begin
      sel_reg  <= delay_write;
      sel_imem <= !delay_write && imem_target;
      sel_flog <= (!delay_write && !imem_target && flog_target) ? 4'(1) << word_addr[1:0] : 4'd0;
      sel_part <= !delay_write && !imem_target && !flog_target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_done  <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      resp_done  <= finish;
      resp_error <= finish_error;
    end
  end

  // Chosen word, taken as the access finishes and read only at resp_done
  logic choice_clk;
  logic response_clk;

  pgen_cg u_choice_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (finish),
    .test_enable (test_enable),
    .gclk        (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    resp_rdata <= finish_rdata;
  end

  assign access_done = resp_done;

  // Response, never reset: the hclk side may still be reading it. Its gate
  // is therefore kept shut during reset.
  pgen_cg u_response_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (resp_done),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    access_rdata <= resp_rdata;
    access_error <= resp_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      seq_start      <= 1'b0;
      seq_stop       <= 1'b0;
      imem_valid     <= 1'b0;
      flog_read      <= 1'b0;
      pl_valid       <= '0;
      broadcast_acks <= '0;
    end else begin
      seq_start      <= start_request;
      seq_stop       <= stop_request;
      imem_valid     <= 1'b0;
      flog_read      <= 1'b0;
      pl_valid       <= '0;
      broadcast_acks <= broadcast_acks | pl_ack;
      if (access_valid) begin
        phase <= PHASE_DECODE;
      end else if (finish) begin
        phase <= PHASE_IDLE;
      end else if (phase == PHASE_DECODE) begin
        broadcast_acks <= '0;
        if (delay_write) begin
          phase    <= PHASE_BROADCAST;
          pl_valid <= '1;
        end else if (imem_target) begin
          phase      <= PHASE_IMEM;
          imem_valid <= 1'b1;
        end else if (flog_target) begin
          phase     <= PHASE_FLOG;
          flog_read <= 1'b1;
        end else begin
          phase                <= PHASE_PART;
          pl_valid[part_index] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================

  assign imem_write     = write;
  assign imem_addr      = word_addr[VADDR_W-1:0];
  assign imem_wdata     = wdata;
  assign flog_clear     = seq_start;
  assign flog_read_addr = word_addr[10:2];
  assign pl_write       = write;
  assign pl_wdata       = wdata;

  always_comb begin
    if (phase == PHASE_BROADCAST) begin
      pl_addr = {4'd0, PREG_DELAY};
    end else if (vmem_target) begin
      pl_addr = {1'b1, word_addr[10:0]};
    end else begin
      pl_addr = {4'd0, word_addr[7:0]};
    end
  end

endmodule
