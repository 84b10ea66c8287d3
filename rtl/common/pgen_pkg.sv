// ----------------------------------------------------------------------------
// pgen_pkg.sv : shared sizes, codes and address map
// ----------------------------------------------------------------------------

package pgen_pkg;

  // Sizing
  localparam int CHANNELS    = 16;
  localparam int PARTS       = 4;
  localparam int SLOTS       = 2 * CHANNELS;
  localparam int STATE_W     = 4 * CHANNELS;
  localparam int VADDR_W     = 10;
  localparam int REPEAT_W    = 16;
  localparam int FIFO_DEPTH  = 16;
  localparam int DELAY_MAX   = 16;
  localparam int DELAY_W     = 4;
  localparam int LOOPS       = 4;
  localparam int STACK_DEPTH = 8;
  localparam int SCAN_CHAINS = 8;
  localparam int WAIT_TAG_W  = 5;

  // Instruction fields
  localparam int OP_MSB      = 31;
  localparam int OP_LSB      = 28;
  localparam int SEL_MSB     = 27;
  localparam int SEL_LSB     = 26;
  localparam int TARGET_MSB  = 25;
  localparam int TARGET_LSB  = 16;
  localparam int FIELD_MSB   = 15;
  localparam int FIELD_LSB   = 0;

  // Opcodes
  localparam logic [3:0] OP_NEXT    = 4'h0;
  localparam logic [3:0] OP_JUMP    = 4'h1;
  localparam logic [3:0] OP_CALL    = 4'h2;
  localparam logic [3:0] OP_RETURN  = 4'h3;
  localparam logic [3:0] OP_LOOPSET = 4'h4;
  localparam logic [3:0] OP_LOOPEND = 4'h5;
  localparam logic [3:0] OP_MATCH   = 4'h6;
  localparam logic [3:0] OP_HALT    = 4'h7;

  // Sequencer error codes
  localparam logic [3:0] ERR_NONE      = 4'h0;
  localparam logic [3:0] ERR_OPCODE    = 4'h1;
  localparam logic [3:0] ERR_OVERFLOW  = 4'h2;
  localparam logic [3:0] ERR_UNDERFLOW = 4'h3;
  localparam logic [3:0] ERR_LOOPZERO  = 4'h4;
  localparam logic [3:0] ERR_COUNTER   = 4'h5;

  // Expected comparator codes
  localparam logic [1:0] EXP_LOW     = 2'd0;
  localparam logic [1:0] EXP_HIGH    = 2'd1;
  localparam logic [1:0] EXP_BETWEEN = 2'd2;
  localparam logic [1:0] EXP_NONE    = 2'd3;

  // State map entry bits
  localparam int MAP_W       = 7;
  localparam int MAP_LEVEL   = 0;
  localparam int MAP_ENABLE  = 1;
  localparam int MAP_STROBE  = 2;
  localparam int MAP_TSET    = 3;
  localparam int MAP_EXPECT  = 5;

  // Pattern-load bus
  localparam int PL_ADDR_W   = 12;

  // Partition registers, word addresses on the pattern-load bus (pl_addr[11] = 0)
  localparam logic [7:0] PREG_MAP      = 8'h00;
  localparam logic [7:0] PREG_DELAY    = 8'h10;
  localparam logic [7:0] PREG_STATUS   = 8'h11;
  localparam logic [7:0] PREG_COUNT    = 8'h20;
  localparam logic [7:0] PREG_RESERVED = 8'h40;

  // AHB byte addresses
  localparam logic [15:0] AHB_HREGS    = 16'h0000;
  localparam logic [15:0] AHB_SEQREGS  = 16'h0100;
  localparam logic [15:0] AHB_IMEM     = 16'h1000;
  localparam logic [15:0] AHB_FLOG     = 16'h2000;
  localparam logic [15:0] AHB_PREGS    = 16'h4000;
  localparam logic [15:0] AHB_VMEM     = 16'h8000;

  // Fail log
  localparam int FLOG_DEPTH  = 512;
  localparam int FLOG_QUEUE  = 8;
  localparam int CYCLE_W     = 48;

endpackage
