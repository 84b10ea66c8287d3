// ----------------------------------------------------------------------------
// pgen_pbist.sv : memory BIST of the four vector SRAMs
// ----------------------------------------------------------------------------

module pgen_pbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        mbist_active,

  // BIST port of the four SRAMs
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  // Read data registered at the SRAM pins
  input  logic [63:0] bist_dout_e0,
  input  logic [63:0] bist_dout_e1,
  input  logic [63:0] bist_dout_o0,
  input  logic [63:0] bist_dout_o1
);

  logic run;
  logic check;
  logic expect_data;
  logic bist_en_last;
  logic mismatch;

  pgen_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (run)
  );

  pgen_march #(
    .ADDR_W       (8),
    .READ_LATENCY (2)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .check       (check),
    .expect_data (expect_data),
    .done        (mbist_done)
  );

  // ==========================================================================
  // Compare and sticky fail
  // ==========================================================================

  assign mismatch = |({bist_dout_e0, bist_dout_e1, bist_dout_o0, bist_dout_o1} ^ {256{expect_data}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail   <= 1'b0;
      bist_en_last <= 1'b0;
    end else begin
      mbist_fail   <= run && (mbist_fail || (check && mismatch));
      bist_en_last <= bist_en;
    end
  end

  // ==========================================================================
  // Functional hold-off
  // ==========================================================================

  // Functional accesses stay off from the rise of the synchronized enable
  // until one cycle after A_BIST_EN has fallen
  assign mbist_active = run || bist_en || bist_en_last;

endmodule
