// ----------------------------------------------------------------------------
// pgen_tb_pkg.sv : testbench constants and case image layout
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package pgen_tb_pkg;

  // ==========================================================================
  // Design sizes from the specification
  // ==========================================================================

  localparam int TB_PARTS    = 4;
  localparam int TB_CHANNELS = 16;
  localparam int TB_LANES    = 2 * TB_PARTS * TB_CHANNELS;
  localparam int TB_VECTORS  = 1024;
  localparam int TB_RECORDS  = 512;

  // ==========================================================================
  // AHB map
  // ==========================================================================

  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_SCRATCH      = 16'h0004;
  localparam logic [15:0] A_IRQ_ENABLE   = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] A_HSTATUS      = 16'h0010;
  localparam logic [15:0] A_CTRL         = 16'h0100;
  localparam logic [15:0] A_START_ADDR   = 16'h0104;
  localparam logic [15:0] A_STATUS       = 16'h0108;
  localparam logic [15:0] A_ERROR        = 16'h010C;
  localparam logic [15:0] A_EXPECT_DELAY = 16'h0110;
  localparam logic [15:0] A_FLOG_COUNT   = 16'h0114;
  localparam logic [15:0] A_FLOG_LOST    = 16'h0118;
  localparam logic [15:0] A_CYCLE_LO     = 16'h011C;
  localparam logic [15:0] A_CYCLE_HI     = 16'h0120;
  localparam logic [15:0] A_IMEM         = 16'h1000;
  localparam logic [15:0] A_FLOG         = 16'h2000;
  localparam logic [15:0] A_PREGS        = 16'h4000;
  localparam logic [15:0] A_VMEM         = 16'h8000;

  localparam logic [15:0] P_MAP          = 16'h0000;
  localparam logic [15:0] P_DELAY        = 16'h0040;
  localparam logic [15:0] P_STATUS       = 16'h0044;
  localparam logic [15:0] P_COUNT        = 16'h0080;
  localparam logic [15:0] P_RESERVED     = 16'h0100;
  localparam logic [15:0] P_INVERT       = 16'h0100;
  localparam logic [15:0] P_MASK         = 16'h0104;
  localparam logic [15:0] P_SPARE        = 16'h0108;

  localparam int ID_VALUE = 32'h50474E31;

  // STATUS bits
  localparam int S_RUNNING    = 0;
  localparam int S_STOPPED    = 1;
  localparam int S_HALTED     = 2;
  localparam int S_ERROR      = 3;
  localparam int S_MATCH_WAIT = 4;
  localparam int S_TIMEOUT    = 5;
  localparam int S_OVERFLOW   = 6;
  localparam int S_MBIST_DONE = 7;
  localparam int S_MBIST_FAIL = 8;
  localparam int S_ABORTED    = 9;

  function automatic logic [15:0] part_reg(int part, logic [15:0] offset);
    return A_PREGS + 16'(part * 16'h400) + offset;
  endfunction

  function automatic logic [15:0] vector_addr(int part, int vector, int half);
    return A_VMEM + 16'(part * 16'h2000) + 16'(8 * vector) + 16'(4 * half);
  endfunction

  // ==========================================================================
  // Case image written by the model's case generator
  // ==========================================================================

  localparam int IMAGE_WORDS  = 32'h10000;
  localparam int I_HEADER     = 32'h0000;
  localparam int I_MAPS       = 32'h0040;
  localparam int I_FORCES     = 32'h0080;
  localparam int I_COUNTS     = 32'h0100;
  localparam int I_LOADMAP    = 32'h0140;
  localparam int I_INSTR      = 32'h0400;
  localparam int I_VECTORS    = 32'h0800;
  localparam int I_VPART      = 32'h0800;
  localparam int I_FLOG       = 32'h2800;
  localparam int I_STREAM     = 32'h3000;
  localparam int FORCE_MAX    = 16;
  localparam int FORMAT_ID    = 32'h50474331;

  localparam int H_FORMAT     = 0;
  localparam int H_START      = 1;
  localparam int H_DELAY      = 2;
  localparam int H_TRIP       = 3;
  localparam int H_LENGTH     = 4;
  localparam int H_FIRST      = 5;
  localparam int H_STATUS     = 6;
  localparam int H_STATUS_MSK = 7;
  localparam int H_ERROR      = 8;
  localparam int H_FLOG_LO    = 9;
  localparam int H_FLOG_HI    = 10;
  localparam int H_FAILING    = 11;
  localparam int H_RECORDS    = 12;
  localparam int H_FORCES     = 13;
  localparam int H_FLAGS      = 14;
  localparam int H_LOSS       = 15;
  localparam int H_PRESENTED  = 16;
  localparam int H_WINDOW     = 17;
  localparam int H_LAST       = 18;
  localparam int H_MATCHES    = 19;
  localparam int H_MATCH_EDGE = 20;
  localparam int H_EXIT_EDGE  = 21;
  localparam int H_TIMEOUTS   = 22;
  localparam int H_END        = 23;
  localparam int H_HELD       = 24;
  localparam int H_PULSE      = 25;
  localparam int H_INVERT_LO  = 26;
  localparam int H_INVERT_HI  = 27;
  localparam int H_MASK_LO    = 28;
  localparam int H_MASK_HI    = 29;
  localparam int H_CONFIGS    = 30;

  localparam int FLAG_ROTATED = 1;
  localparam int FLAG_CLEAN   = 2;
  localparam int FLAG_CONFIG  = 8;

  // Sweep images: one block per INVERT and MASK setting
  localparam int I_CONFIGS    = 32'h4000;
  localparam int CONFIG_WORDS = 32'h80;
  localparam int C_INVERT     = 0;
  localparam int C_MASK       = 2;
  localparam int C_STATUS     = 4;
  localparam int C_FAILING    = 5;
  localparam int C_RECORDS    = 6;
  localparam int C_COUNTS     = 32'h08;
  localparam int C_FLOG       = 32'h48;

  // Expected codes
  localparam logic [1:0] E_LOW     = 2'd0;
  localparam logic [1:0] E_HIGH    = 2'd1;
  localparam logic [1:0] E_BETWEEN = 2'd2;
  localparam logic [1:0] E_NONE    = 2'd3;

  // Reset map
  function automatic logic [6:0] reset_map(int state);
    case (state)
      0:       return 7'h62;
      1:       return 7'h63;
      2:       return 7'h0C;
      3:       return 7'h2C;
      4:       return 7'h4C;
      default: return 7'h60;
    endcase
  endfunction

endpackage
