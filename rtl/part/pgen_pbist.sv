// ----------------------------------------------------------------------------
// pgen_pbist.sv : memory BIST of the four vector SRAMs
// ----------------------------------------------------------------------------

module pgen_pbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        mbist_active,
  output logic        mbist_idle,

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

  logic       run;
  logic [2:0] run_delay;
  logic       march_run;
  logic       check;
  logic       expect_data;
  logic       bist_en_last;
  logic       mismatch;
  logic       march_en;
  logic       march_men;
  logic       march_wen;
  logic       march_ren;
  logic [7:0] march_addr;
  logic       march_data;

  pgen_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (run)
  );

  // ==========================================================================
  // Entry
  // ==========================================================================

  // The loader refuses on the top's synchronized mbist_en, registered once,
  // and that synchronizer can resolve a cycle after this one. A vector
  // request that it still sends reaches vec_request at most three edges after
  // run rises, so the engine starts three edges late and that request is
  // granted before mbist_idle falls. The engine stops with run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[1:0], run};
    end
  end

  assign march_run = run && run_delay[2];

  // One read latency more for the port register
  pgen_march #(
    .ADDR_W       (8),
    .READ_LATENCY (3)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (march_run),
    .bist_en     (march_en),
    .bist_men    (march_men),
    .bist_wen    (march_wen),
    .bist_ren    (march_ren),
    .bist_addr   (march_addr),
    .bist_data   (march_data),
    .check       (check),
    .expect_data (expect_data),
    .done        (mbist_done)
  );

  // ==========================================================================
  // BIST port register
  // ==========================================================================

  // The engine decodes its enables from state flops that a reset clears one
  // by one, which can raise a write for a moment. Every BIST pin is therefore
  // a register: the enables reset to 0, and address and data are never reset.
  logic control_gclk;
  logic payload_gclk;

  pgen_cg u_control_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mbist_active),
    .test_enable (test_enable),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en  <= march_en;
      bist_men <= march_men;
      bist_wen <= march_wen;
      bist_ren <= march_ren;
    end
  end

  // Kept shut during reset, so the address and data hold
  pgen_cg u_payload_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (mbist_active),
    .test_enable (test_enable),
    .gclk        (payload_gclk)
  );

  always_ff @(posedge payload_gclk) begin
    bist_addr <= march_addr;
    bist_data <= march_data;
  end

  // ==========================================================================
  // Compare and sticky fail
  // ==========================================================================

  assign mismatch = |({bist_dout_e0, bist_dout_e1, bist_dout_o0, bist_dout_o1} ^ {256{expect_data}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail   <= 1'b0;
      bist_en_last <= 1'b0;
      mbist_idle   <= 1'b0;
    end else begin
      mbist_fail   <= run && (mbist_fail || (check && mismatch));
      bist_en_last <= bist_en;
      mbist_idle   <= !(march_run || march_en || bist_en || bist_en_last);
    end
  end

  // ==========================================================================
  // Functional hold-off
  // ==========================================================================

  // Issue reads stay off from the rise of run until one cycle after
  // A_BIST_EN has fallen. Vector accesses are granted until the engine starts
  // and again one cycle after A_BIST_EN has fallen. mbist_idle is a register
  // that resets to 0, so that a reset can only lower it.
  assign mbist_active = run || march_en || bist_en || bist_en_last;

endmodule
