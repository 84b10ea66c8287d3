// ----------------------------------------------------------------------------
// pgen_tb_sram.sv : single-port SRAM with BIST port, for simulation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pgen_tb_sram #(
  parameter int WORDS = 256,
  parameter int BITS  = 64,
  parameter int ADDR  = 8
) (
  input  logic            A_CLK,
  input  logic            A_MEN,
  input  logic            A_WEN,
  input  logic            A_REN,
  input  logic [ADDR-1:0] A_ADDR,
  input  logic [BITS-1:0] A_DIN,
  input  logic            A_DLY,
  output logic [BITS-1:0] A_DOUT,
  input  logic [BITS-1:0] A_BM,
  input  logic            A_BIST_CLK,
  input  logic            A_BIST_EN,
  input  logic            A_BIST_MEN,
  input  logic            A_BIST_WEN,
  input  logic            A_BIST_REN,
  input  logic [ADDR-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0] A_BIST_DIN,
  input  logic [BITS-1:0] A_BIST_BM
);

  logic [BITS-1:0] memory [WORDS];

  // ==========================================================================
  // Faults: +sram_fault=PATTERN:ADDR:BIT:VALUE holds a bit stuck, and
  // +sram_coupling=PATTERN:AGGRESSOR:VICTIM:BIT sets the victim word's bit
  // whenever a write leaves that bit of the aggressor word at 0
  // ==========================================================================

  bit fault_on           = 1'b0;
  int fault_addr         = 0;
  int fault_bit          = 0;
  bit fault_value        = 1'b0;
  bit coupling_on        = 1'b0;
  int coupling_aggressor = 0;
  int coupling_victim    = 0;
  int coupling_bit       = 0;

  // PATTERN pieces separated by '*' must appear in this instance's path in order.
  function automatic bit path_matches(string path, string pattern);
    int    from;
    string piece;
    from  = 0;
    piece = "";
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == "*") begin
        if (piece.len() > 0) begin
          int found;
          found = -1;
          for (int j = from; j + piece.len() <= path.len(); j++)
            if (path.substr(j, j + piece.len() - 1) == piece) begin
              found = j;
              break;
            end
          if (found < 0)
            return 1'b0;
          from = found + piece.len();
        end
        piece = "";
      end else begin
        piece = {piece, pattern.substr(i, i)};
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [BITS-1:0] stuck(int addr, logic [BITS-1:0] word);
    if (fault_on && addr == fault_addr)
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // Fields of PATTERN:A:B:C, last first; 1 when there are four
  function automatic bit split_spec(string spec, output string fields [4]);
    int field;
    field = 0;
    for (int i = 0; i < 4; i++)
      fields[i] = "";
    for (int i = spec.len() - 1; i >= 0; i--) begin
      if (spec.getc(i) == ":" && field < 3)
        field++;
      else
        fields[field] = {spec.substr(i, i), fields[field]};
    end
    return field == 3;
  endfunction

  initial begin : contents
    string spec;
    string fields [4];
    string path;

    // Unknown contents as in silicon
    for (int i = 0; i < WORDS; i++)
      for (int j = 0; j < BITS; j += 32)
        memory[i][j +: 32] = $urandom;
    A_DOUT = {(BITS + 31) / 32 {$urandom}};
    path = $sformatf("%m");

    if ($value$plusargs("sram_fault=%s", spec) && split_spec(spec, fields) && path_matches(path, fields[3])) begin
      fault_addr  = fields[2].atoi();
      fault_bit   = fields[1].atoi();
      fault_value = fields[0].atoi() != 0;
      fault_on    = fault_addr < WORDS && fault_bit < BITS;
      memory[fault_addr % WORDS] = stuck(fault_addr, memory[fault_addr % WORDS]);
      $display("SRAM fault in %s: word %0d bit %0d stuck at %0d", path, fault_addr, fault_bit, fault_value);
    end

    if ($value$plusargs("sram_coupling=%s", spec) && split_spec(spec, fields) && path_matches(path, fields[3])) begin
      coupling_aggressor = fields[2].atoi();
      coupling_victim    = fields[1].atoi();
      coupling_bit       = fields[0].atoi();
      coupling_on        = coupling_aggressor < WORDS && coupling_victim < WORDS && coupling_bit < BITS &&
                           coupling_aggressor != coupling_victim;
      $display("SRAM fault in %s: a 0 written to word %0d bit %0d sets the same bit of word %0d",
               path, coupling_aggressor, coupling_bit, coupling_victim);
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic            bist_before = 1'b0;
  logic            op_before   = 1'b0;
  int              edges       = 0;
  bit              bist_rule   = 1'b1;

  // Scan shift drives the pins at random, so shift runs may switch the check off.
  initial
    if ($test$plusargs("sram_no_bist_rule"))
      bist_rule = 1'b0;

  // A_BIST_EN selects the clock pin as well as the port, so a dead A_CLK stops
  // functional accesses even though both pins carry vclk in this design.
  wire port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge port_clk) begin : access
    logic            enable;
    logic            read;
    logic            write;
    logic [ADDR-1:0] addr;
    logic [BITS-1:0] data;
    logic [BITS-1:0] mask;
    logic            operation;

    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    read   = enable && (A_BIST_EN ? A_BIST_REN : A_REN);
    write  = enable && (A_BIST_EN ? A_BIST_WEN : A_WEN);
    addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    data   = A_BIST_EN ? A_BIST_DIN : A_DIN;
    mask   = A_BIST_EN ? A_BIST_BM : A_BM;

    // No operation in the cycle before and the cycle after A_BIST_EN changes
    operation = (A_MEN && (A_REN || A_WEN)) || (A_BIST_MEN && (A_BIST_REN || A_BIST_WEN));
    if (bist_rule && edges > 4 && A_BIST_EN !== bist_before && (operation || op_before))
      $error("%m: access next to an A_BIST_EN change");
    bist_before = A_BIST_EN;
    op_before   = operation;
    if (edges < 8)
      edges++;

    if (write && int'(addr) < WORDS) begin
      logic [BITS-1:0] written;
      written      = (memory[addr] & ~mask) | (data & mask);
      memory[addr] <= stuck(int'(addr), written);
      if (coupling_on && int'(addr) == coupling_aggressor && !written[coupling_bit])
        memory[coupling_victim][coupling_bit] <= 1'b1;
    end
    if (read && int'(addr) < WORDS)
      A_DOUT <= write ? stuck(int'(addr), (memory[addr] & ~mask) | (data & mask)) : memory[addr];
  end

endmodule
