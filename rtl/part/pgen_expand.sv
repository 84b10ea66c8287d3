// ----------------------------------------------------------------------------
// pgen_expand.sv : state map lookup and formatter output registers
// ----------------------------------------------------------------------------

module pgen_expand
  import pgen_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Slot pair from the packer
  input  logic [STATE_W-1:0]  slot_data0,
  input  logic [STATE_W-1:0]  slot_data1,
  input  logic [1:0]          slot_valid,
  input  logic [1:0]          slot_mark,
  input  logic [16*MAP_W-1:0] state_map,

  // Formatter
  output logic [SLOTS-1:0]    fmt_drive_level,
  output logic [SLOTS-1:0]    fmt_drive_enable,
  output logic [SLOTS-1:0]    fmt_strobe_enable,
  output logic [2*SLOTS-1:0]  fmt_timing_set,

  // Expected codes and match marks of the slots being registered
  output logic [2*SLOTS-1:0]  expect_code,
  output logic [1:0]          expect_mark
);

  logic [MAP_W-1:0]   map_entry [16];
  logic [SLOTS-1:0]   level_next;
  logic [SLOTS-1:0]   enable_next;
  logic [SLOTS-1:0]   strobe_next;
  logic [2*SLOTS-1:0] timing_next;

  for (genvar s = 0; s < 16; s++) begin : g_map
    assign map_entry[s] = state_map[s*MAP_W +: MAP_W];
  end

  // ==========================================================================
  // Lookup per channel
  // ==========================================================================

  // A filler slot keeps the drive level and enable of the channel's previous
  // slot, which for slot 0 is slot 1 of the last cycle
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [MAP_W-1:0] entry0;
    logic [MAP_W-1:0] entry1;

    assign entry0 = map_entry[slot_data0[4*c +: 4]];
    assign entry1 = map_entry[slot_data1[4*c +: 4]];

    assign level_next[2*c]    = slot_valid[0] ? entry0[MAP_LEVEL] : fmt_drive_level[2*c+1];
    assign level_next[2*c+1]  = slot_valid[1] ? entry1[MAP_LEVEL] : level_next[2*c];
    assign enable_next[2*c]   = slot_valid[0] ? entry0[MAP_ENABLE] : fmt_drive_enable[2*c+1];
    assign enable_next[2*c+1] = slot_valid[1] ? entry1[MAP_ENABLE] : enable_next[2*c];
    assign strobe_next[2*c]   = slot_valid[0] && entry0[MAP_STROBE];
    assign strobe_next[2*c+1] = slot_valid[1] && entry1[MAP_STROBE];

    assign timing_next[4*c +: 2]   = slot_valid[0] ? entry0[MAP_TSET +: 2] : 2'd0;
    assign timing_next[4*c+2 +: 2] = slot_valid[1] ? entry1[MAP_TSET +: 2] : 2'd0;
    assign expect_code[4*c +: 2]   = slot_valid[0] ? entry0[MAP_EXPECT +: 2] : EXP_NONE;
    assign expect_code[4*c+2 +: 2] = slot_valid[1] ? entry1[MAP_EXPECT +: 2] : EXP_NONE;
  end

  assign expect_mark = slot_mark;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_drive_level   <= '0;
      fmt_drive_enable  <= '0;
      fmt_strobe_enable <= '0;
      fmt_timing_set    <= '0;
    end else begin
      fmt_drive_level   <= level_next;
      fmt_drive_enable  <= enable_next;
      fmt_strobe_enable <= strobe_next;
      fmt_timing_set    <= timing_next;
    end
  end

endmodule
