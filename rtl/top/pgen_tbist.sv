// ----------------------------------------------------------------------------
// pgen_tbist.sv : memory BIST of the top's six SRAMs
// ----------------------------------------------------------------------------

module pgen_tbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         mbist_en,
  output logic         mbist_active,
  output logic         done,
  output logic         fail,

  // Instruction SRAMs, one port shared by all four, read data registered at
  // their pins
  output logic         ibist_en,
  output logic         ibist_men,
  output logic         ibist_wen,
  output logic         ibist_ren,
  output logic [7:0]   ibist_addr,
  output logic [31:0]  ibist_din,
  output logic [31:0]  ibist_bm,
  input  logic [127:0] ibist_dout,

  // Fail log SRAMs, read data already registered at their pins
  output logic         fbist_en,
  output logic         fbist_men,
  output logic         fbist_wen,
  output logic         fbist_ren,
  output logic [8:0]   fbist_addr,
  output logic [63:0]  fbist_din,
  output logic [63:0]  fbist_bm,
  input  logic [127:0] fbist_data
);

  // ==========================================================================
  // Enable
  // ==========================================================================

  logic run_sync;
  logic run;
  logic bist_seen;
  logic active_last;
  logic march_clk;

  pgen_sync u_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (run_sync)
  );

  // Everything after the synchronizer is clocked from the request until the
  // engines are idle. An engine stopped in mid-test drains its read pipe
  // one cycle after mbist_active falls, hence active_last. After an
  // mbist_en pulse of one cycle, mbist_active falls for two cycles while
  // the engines still enter, hence the BIST enables.
  pgen_cg u_march_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (run_sync || mbist_active || active_last || ibist_en || fbist_en),
    .test_enable (test_enable),
    .gclk        (march_clk)
  );

  // The functional ports are told to stop one cycle after the synchronized
  // enable rises, by a register of its own, since the flag crosses the strip
  // to the loader, the sequencer and the fail log. The engines raise
  // A_BIST_EN two cycles later, so the SRAMs see at least one idle edge
  // before it, and the ports stay stopped two cycles after the last BIST
  // enable.
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      bist_seen    <= 1'b0;
      mbist_active <= 1'b0;
      active_last  <= 1'b0;
    end else begin
      run          <= run_sync;
      bist_seen    <= ibist_en || fbist_en;
      mbist_active <= run_sync || run || bist_seen;
      active_last  <= mbist_active;
    end
  end

  // ==========================================================================
  // March engines
  // ==========================================================================

  logic idata;
  logic icheck;
  logic iexpect;
  logic idone;
  logic fdata;
  logic fcheck;
  logic fexpect;
  logic fdone;

  // Instruction SRAM reads are captured at their pins one cycle after the
  // read edge and reduced one cycle later
  pgen_march #(
    .ADDR_W       (8),
    .READ_LATENCY (3)
  ) u_imarch (
    .clk         (march_clk),
    .rst_n       (rst_n),
    .run         (run),
    .bist_en     (ibist_en),
    .bist_men    (ibist_men),
    .bist_wen    (ibist_wen),
    .bist_ren    (ibist_ren),
    .bist_addr   (ibist_addr),
    .bist_data   (idata),
    .check       (icheck),
    .expect_data (iexpect),
    .done        (idone)
  );

  pgen_march #(
    .ADDR_W       (9),
    .READ_LATENCY (2)
  ) u_fmarch (
    .clk         (march_clk),
    .rst_n       (rst_n),
    .run         (run),
    .bist_en     (fbist_en),
    .bist_men    (fbist_men),
    .bist_wen    (fbist_wen),
    .bist_ren    (fbist_ren),
    .bist_addr   (fbist_addr),
    .bist_data   (fdata),
    .check       (fcheck),
    .expect_data (fexpect),
    .done        (fdone)
  );

  assign ibist_din = {32{idata}};
  assign ibist_bm  = '1;
  assign fbist_din = {64{fdata}};
  assign fbist_bm  = '1;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Solid backgrounds only: each captured instruction word is reduced to
  // all-ones and any-one flags, which is the registered compare
  logic [3:0] imem_ones;
  logic [3:0] imem_any;
  logic       ifail;
  logic       ffail;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_ones <= '0;
      imem_any  <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        imem_ones[m] <= &ibist_dout[32*m +: 32];
        imem_any[m]  <= |ibist_dout[32*m +: 32];
      end
    end
  end

  assign ifail = icheck && (iexpect ? !(&imem_ones) : |imem_any);
  assign ffail = fcheck && (fexpect ? !(&fbist_data) : |fbist_data);

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!run) begin
      fail <= 1'b0;
    end else if (ifail || ffail) begin
      fail <= 1'b1;
    end
  end

  assign done = idone && fdone;

endmodule
