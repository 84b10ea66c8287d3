// ----------------------------------------------------------------------------
// pgen_ahb.sv : AHB-Lite slave and hclk registers
// ----------------------------------------------------------------------------

module pgen_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        test_enable,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // Bridge, hclk half
  output logic        host_start,
  output logic [13:0] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_ready,
  input  logic        host_busy,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        vclk_down,

  // vclk status bits for the interrupt
  input  logic        status_stopped,
  input  logic        status_error,
  input  logic        status_mbist_done
);

  // ==========================================================================
  // Address phase
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_BRIDGE,
    PHASE_ERROR
  } phase_t;

  localparam logic [31:0] ID_VALUE = 32'h5047_4E31;

  phase_t      phase;
  logic        take;
  logic [13:0] word_addr;
  logic        write;
  logic        size_ok;
  logic        readyout;
  logic        resp;
  logic [31:0] rdata;
  logic        address_clk;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;

  pgen_cg u_address_gate (
    .clk         (hclk),
    .rst_n       (hrst_n),
    .enable      (phase == PHASE_IDLE && take),
    .test_enable (test_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      word_addr <= '0;
      write     <= 1'b0;
      size_ok   <= 1'b0;
    end else begin
      word_addr <= ahb_haddr[15:2];
      write     <= ahb_hwrite;
      size_ok   <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       hreg_target;
  logic       seq_target;
  logic       imem_target;
  logic       flog_target;
  logic       preg_target;
  logic       vmem_target;
  logic       vclk_target;
  logic       refuse;
  logic [2:0] hreg_index;

  assign hreg_target = word_addr[13:6] == 8'h00 && word_addr[5:0] <= 6'd4;
  assign seq_target  = word_addr[13:6] == 8'h01 && word_addr[5:0] <= 6'd8;
  assign imem_target = word_addr[13:10] == 4'h1;
  assign flog_target = word_addr[13:11] == 3'b001;
  assign preg_target = word_addr[13:10] == 4'h4;
  assign vmem_target = word_addr[13];
  assign vclk_target = seq_target || imem_target || flog_target || preg_target || vmem_target;
  assign hreg_index  = word_addr[2:0];

  // Refusals known on this side; the vclk side adds the stopped and MBIST rules
  always_comb begin
    refuse = 1'b0;
    if (!size_ok) begin
      refuse = 1'b1;
    end else if (!hreg_target && !vclk_target) begin
      refuse = 1'b1;
    end else if (vclk_target && vclk_down) begin
      refuse = 1'b1;
    end else if (write && flog_target) begin
      refuse = 1'b1;
    end else if (write && preg_target && word_addr[7:0] == 8'h10) begin
      refuse = 1'b1;
    end
  end

  // ==========================================================================
  // hclk registers
  // ==========================================================================

  logic [31:0] scratch;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  status_sync;
  logic [2:0]  status_last;
  logic [2:0]  status_rise;
  logic        hreg_write;
  logic [31:0] hreg_rdata;

  pgen_sync u_stopped_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_stopped),
    .q     (status_sync[0])
  );

  pgen_sync u_error_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_error),
    .q     (status_sync[1])
  );

  pgen_sync u_mbist_done_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_mbist_done),
    .q     (status_sync[2])
  );

  assign status_rise = status_sync & ~status_last;
  assign hreg_write  = phase == PHASE_DECODE && !refuse && hreg_target && write;

  logic scratch_clk;

  pgen_cg u_scratch_gate (
    .clk         (hclk),
    .rst_n       (hrst_n),
    .enable      (hreg_write && hreg_index == 3'd1),
    .test_enable (test_enable),
    .gclk        (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      scratch <= '0;
    end else begin
      scratch <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_enable  <= '0;
      irq_status  <= '0;
      status_last <= '0;
    end else begin
      status_last <= status_sync;
      if (hreg_write && hreg_index == 3'd2) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      if (hreg_write && hreg_index == 3'd3) begin
        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | status_rise;
      end else begin
        irq_status <= irq_status | status_rise;
      end
    end
  end

  always_comb begin
    case (hreg_index)
      3'd0:    hreg_rdata = ID_VALUE;
      3'd1:    hreg_rdata = scratch;
      3'd2:    hreg_rdata = {29'd0, irq_enable};
      3'd3:    hreg_rdata = {29'd0, irq_status};
      3'd4:    hreg_rdata = {30'd0, host_busy, vclk_down};
      default: hreg_rdata = '0;
    endcase
  end

  assign irq = |(irq_enable & irq_status);

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign host_start = phase == PHASE_DECODE && !refuse && vclk_target;
  assign host_addr  = word_addr;
  assign host_write = write;
  assign host_wdata = ahb_hwdata;

  // Every response is registered, so the slave inserts at least one wait
  // state. An ERROR is one wait state with HRESP high, then HREADYOUT high.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase    <= PHASE_IDLE;
      readyout <= 1'b0;
      resp     <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          readyout <= !take;
          resp     <= 1'b0;
          if (take) begin
            phase <= PHASE_DECODE;
          end
        end
        PHASE_DECODE: begin
          if (refuse) begin
            resp  <= 1'b1;
            phase <= PHASE_ERROR;
          end else if (hreg_target) begin
            readyout <= 1'b1;
            phase    <= PHASE_IDLE;
          end else if (host_ready) begin
            phase <= PHASE_BRIDGE;
          end
        end
        PHASE_BRIDGE: begin
          if (host_done && host_error) begin
            resp  <= 1'b1;
            phase <= PHASE_ERROR;
          end else if (host_done) begin
            readyout <= 1'b1;
            phase    <= PHASE_IDLE;
          end
        end
        default: begin
          readyout <= 1'b1;
          phase    <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Read data, loaded with an OKAY response that ends a read or a write
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (phase == PHASE_DECODE && !refuse && hreg_target)
                      || (phase == PHASE_BRIDGE && host_done && !host_error);

  pgen_cg u_rdata_gate (
    .clk         (hclk),
    .rst_n       (hrst_n),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      rdata <= '0;
    end else if (phase == PHASE_BRIDGE) begin
      rdata <= host_rdata;
    end else begin
      rdata <= hreg_rdata;
    end
  end

  assign ahb_hreadyout = readyout;
  assign ahb_hresp     = resp;
  assign ahb_hrdata    = rdata;

endmodule
