// ----------------------------------------------------------------------------
// pgen_vbank.sv : even and odd vector banks with pair read
// ----------------------------------------------------------------------------

module pgen_vbank
  import pgen_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Issue bus
  input  logic                seq_valid,
  input  logic [VADDR_W-1:0]  seq_addr,
  input  logic                seq_two,
  input  logic [REPEAT_W-1:0] seq_repeat0,
  input  logic [REPEAT_W-1:0] seq_repeat1,
  input  logic                seq_hold,
  input  logic                seq_start,
  input  logic                seq_stop,

  // FIFO push, with start and stop of the same stage
  output logic                flush,
  output logic                pattern_start,
  output logic [1:0]          push_count,
  output logic [STATE_W-1:0]  push_data0,
  output logic [STATE_W-1:0]  push_data1,
  output logic [REPEAT_W-1:0] push_repeat0,
  output logic [REPEAT_W-1:0] push_repeat1,
  output logic                push_hold0,
  output logic                push_hold1,

  // Vector access from the pattern-load slave
  input  logic                vec_request,
  input  logic                vec_write,
  input  logic [VADDR_W-1:0]  vec_addr,
  input  logic                vec_half,
  input  logic [31:0]         vec_wdata,
  output logic                vec_grant,
  output logic                vec_drop,
  output logic                vec_rvalid,
  output logic [31:0]         vec_rdata,

  // BIST port of the four SRAMs
  input  logic                mbist_active,
  input  logic                mbist_idle,
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [63:0]         bist_dout_e0,
  output logic [63:0]         bist_dout_e1,
  output logic [63:0]         bist_dout_o0,
  output logic [63:0]         bist_dout_o1
);

  localparam int WORD_W = 64;
  localparam int BANK_W = VADDR_W - 1;

  // SRAM order in the per-SRAM vectors
  localparam int E0 = 0;
  localparam int E1 = 1;
  localparam int O0 = 2;
  localparam int O1 = 3;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                issue_valid;
  logic                issue_idle;
  logic                issue_start;
  logic                issue_stop;
  logic [VADDR_W-1:0]  issue_addr;
  logic                issue_two;
  logic [REPEAT_W-1:0] issue_repeat0;
  logic [REPEAT_W-1:0] issue_repeat1;
  logic                issue_hold;
  logic                issue_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_idle  <= 1'b0;
      issue_start <= 1'b0;
      issue_stop  <= 1'b0;
    end else begin
      issue_valid <= seq_valid;
      issue_idle  <= !seq_valid;
      issue_start <= seq_start;
      issue_stop  <= seq_stop;
    end
  end

  pgen_cg u_issue_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (seq_valid),
    .test_enable (test_enable),
    .gclk        (issue_gclk)
  );

  always_ff @(posedge issue_gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_addr    <= '0;
      issue_two     <= 1'b0;
      issue_repeat0 <= '0;
      issue_repeat1 <= '0;
      issue_hold    <= 1'b0;
    end else begin
      issue_addr    <= seq_addr;
      issue_two     <= seq_two;
      issue_repeat0 <= seq_repeat0;
      issue_repeat1 <= seq_repeat1;
      issue_hold    <= seq_hold;
    end
  end

  // ==========================================================================
  // Bank addresses and SRAM controls
  // ==========================================================================

  logic [BANK_W-1:0] issue_word_even;
  logic [BANK_W-1:0] issue_word_odd;
  logic              issue_read_even;
  logic              issue_read_odd;
  logic              vec_odd;
  logic [BANK_W-1:0] word_even;
  logic [BANK_W-1:0] word_odd;
  logic              access_even;
  logic              access_odd;
  logic [3:0]        sram_men;
  logic              sram_wen;
  logic              sram_ren;
  logic [WORD_W-1:0] sram_din;
  logic [WORD_W-1:0] sram_bm;
  logic              bist_read;

  // Pair (v, v+1): even word (v+1)/2, odd word v/2, both rounded down
  assign issue_word_odd  = issue_addr[VADDR_W-1:1];
  assign issue_word_even = issue_addr[VADDR_W-1:1] + BANK_W'(issue_addr[0]);
  assign issue_read_even = issue_valid && (issue_two || !issue_addr[0]);
  assign issue_read_odd  = issue_valid && (issue_two || issue_addr[0]);

  // The issue bus goes first; a vector access waits for a free cycle.
  // The grant and the write enable are ANDs of flops that reset to 0, so
  // that vrst_n can only lower them. During a vector access issue_valid is
  // 0, and the word, half and bank select come from request registers that
  // are never reset. A request that meets the BIST's window is answered
  // without an SRAM access.
  assign vec_grant = vec_request && issue_idle && mbist_idle;
  assign vec_drop  = vec_request && !mbist_idle;
  assign vec_odd   = vec_addr[0];

  assign word_even   = issue_valid ? issue_word_even : vec_addr[VADDR_W-1:1];
  assign word_odd    = issue_valid ? issue_word_odd : vec_addr[VADDR_W-1:1];
  assign access_even = (issue_read_even && !mbist_active) || (vec_grant && !vec_odd);
  assign access_odd  = (issue_read_odd && !mbist_active) || (vec_grant && vec_odd);

  assign sram_men[E0] = access_even && !word_even[BANK_W-1];
  assign sram_men[E1] = access_even && word_even[BANK_W-1];
  assign sram_men[O0] = access_odd && !word_odd[BANK_W-1];
  assign sram_men[O1] = access_odd && word_odd[BANK_W-1];
  assign sram_wen     = vec_grant && vec_write;
  assign sram_ren     = !sram_wen;

  // A vector write changes one 32-bit half through the bit mask
  assign sram_din = {2{vec_wdata}};
  assign sram_bm  = vec_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic [WORD_W-1:0] sram_dout [4];
  logic [WORD_W-1:0] bist_din;

  assign bist_din = {WORD_W{bist_data}};

  pgen_sram_256x64 u_vram_e0 (
    .clk       (clk),
    .men       (sram_men[E0]),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (word_even[7:0]),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout[E0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({WORD_W{1'b1}})
  );

  pgen_sram_256x64 u_vram_e1 (
    .clk       (clk),
    .men       (sram_men[E1]),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (word_even[7:0]),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout[E1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({WORD_W{1'b1}})
  );

  pgen_sram_256x64 u_vram_o0 (
    .clk       (clk),
    .men       (sram_men[O0]),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (word_odd[7:0]),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout[O0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({WORD_W{1'b1}})
  );

  pgen_sram_256x64 u_vram_o1 (
    .clk       (clk),
    .men       (sram_men[O1]),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (word_odd[7:0]),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout[O1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({WORD_W{1'b1}})
  );

  // ==========================================================================
  // Bank address stage
  // ==========================================================================

  logic                bank_valid;
  logic                bank_start;
  logic                bank_stop;
  logic [3:0]          bank_read;
  logic                bank_vec_read;
  logic                bank_two;
  logic                bank_hold;
  logic                bank_order;
  logic [REPEAT_W-1:0] bank_repeat0;
  logic [REPEAT_W-1:0] bank_repeat1;
  logic                bank_gclk;

  assign bist_read = bist_en && bist_men && bist_ren;

  // An entry whose read was dropped for the BIST goes no further
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid    <= 1'b0;
      bank_start    <= 1'b0;
      bank_stop     <= 1'b0;
      bank_read     <= '0;
      bank_vec_read <= 1'b0;
    end else begin
      bank_valid    <= issue_valid && !mbist_active;
      bank_start    <= issue_start;
      bank_stop     <= issue_stop;
      bank_read     <= (sram_men & {4{sram_ren}}) | {4{bist_read}};
      bank_vec_read <= vec_grant && !vec_write;
    end
  end

  pgen_cg u_bank_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gclk        (bank_gclk)
  );

  always_ff @(posedge bank_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_two     <= 1'b0;
      bank_hold    <= 1'b0;
      bank_order   <= 1'b0;
      bank_repeat0 <= '0;
      bank_repeat1 <= '0;
    end else begin
      bank_two     <= issue_two;
      bank_hold    <= issue_hold;
      bank_order   <= issue_addr[0];
      bank_repeat0 <= issue_repeat0;
      bank_repeat1 <= issue_repeat1;
    end
  end

  // ==========================================================================
  // Read data stage
  // ==========================================================================

  // Read data is registered at the SRAM pins, one register per SRAM, clocked
  // only after that SRAM was read
  logic [WORD_W-1:0]   read_data [4];
  logic [3:0]          read_gclk;
  logic                data_valid;
  logic                data_start;
  logic                data_stop;
  logic                data_even_high;
  logic                data_odd_high;
  logic                data_two;
  logic                data_hold;
  logic                data_order;
  logic [REPEAT_W-1:0] data_repeat0;
  logic [REPEAT_W-1:0] data_repeat1;
  logic                data_gclk;

  for (genvar m = 0; m < 4; m++) begin : g_read
    pgen_cg u_read_cg (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (bank_read[m]),
      .test_enable (test_enable),
      .gclk        (read_gclk[m])
    );

    logic [WORD_W-1:0] value;

    always_ff @(posedge read_gclk[m] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sram_dout[m];
      end
    end

    assign read_data[m] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid     <= 1'b0;
      data_start     <= 1'b0;
      data_stop      <= 1'b0;
      data_even_high <= 1'b0;
      data_odd_high  <= 1'b0;
      vec_rvalid     <= 1'b0;
    end else begin
      data_valid     <= bank_valid;
      data_start     <= bank_start;
      data_stop      <= bank_stop;
      data_even_high <= bank_read[E1];
      data_odd_high  <= bank_read[O1];
      vec_rvalid     <= bank_vec_read;
    end
  end

  pgen_cg u_data_cg (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (bank_valid),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_two     <= 1'b0;
      data_hold    <= 1'b0;
      data_order   <= 1'b0;
      data_repeat0 <= '0;
      data_repeat1 <= '0;
    end else begin
      data_two     <= bank_two;
      data_hold    <= bank_hold;
      data_order   <= bank_order;
      data_repeat0 <= bank_repeat0;
      data_repeat1 <= bank_repeat1;
    end
  end

  // ==========================================================================
  // Pair in FIFO order
  // ==========================================================================

  logic [WORD_W-1:0] even_data;
  logic [WORD_W-1:0] odd_data;
  logic [WORD_W-1:0] vec_word;

  assign even_data = data_even_high ? read_data[E1] : read_data[E0];
  assign odd_data  = data_odd_high ? read_data[O1] : read_data[O0];

  // An odd first vector comes from the odd bank
  assign push_data0    = data_order ? odd_data[STATE_W-1:0] : even_data[STATE_W-1:0];
  assign push_data1    = data_order ? even_data[STATE_W-1:0] : odd_data[STATE_W-1:0];
  assign push_count    = {data_valid && data_two, data_valid && !data_two};
  assign push_repeat0  = data_repeat0;
  assign push_repeat1  = data_repeat1;
  assign push_hold0    = data_hold && !data_two;
  assign push_hold1    = data_hold;
  assign pattern_start = data_start;

  // While the BIST controller holds the banks the FIFO and packer are
  // emptied and take nothing, so only fillers follow until the STOP from
  // the sequencer arrives
  assign flush = data_stop || mbist_active;

  // Vector read data; the request fields hold until the access is acknowledged
  assign vec_word  = vec_odd ? odd_data : even_data;
  assign vec_rdata = vec_half ? vec_word[63:32] : vec_word[31:0];

  // BIST compare data
  assign bist_dout_e0 = read_data[E0];
  assign bist_dout_e1 = read_data[E1];
  assign bist_dout_o0 = read_data[O0];
  assign bist_dout_o1 = read_data[O1];

endmodule
