// ----------------------------------------------------------------------------
// pgen_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pgen_tb;
  import pgen_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                 vclk       = 1'b0;
  logic                 hclk       = 1'b0;
  logic                 vrst_n     = 1'b1;
  logic                 hrst_n     = 1'b1;
  logic                 test_mode  = 1'b0;
  logic                 scan_en    = 1'b0;
  logic                 mbist_en   = 1'b0;
  logic [39:0]          scan_in    = '0;
  wire  [39:0]          scan_out;
  wire                  mbist_done;
  wire                  mbist_fail;

  logic                 ahb_hsel   = 1'b0;
  logic [15:0]          ahb_haddr  = '0;
  logic [1:0]           ahb_htrans = 2'b00;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize  = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  wire                  ahb_hready;
  wire  [31:0]          ahb_hrdata;
  wire                  ahb_hreadyout;
  wire                  ahb_hresp;
  wire                  irq;

  wire  [TB_LANES-1:0]   fmt_drive_level;
  wire  [TB_LANES-1:0]   fmt_drive_enable;
  wire  [TB_LANES-1:0]   fmt_strobe_enable;
  wire  [2*TB_LANES-1:0] fmt_timing_set;
  logic [TB_LANES-1:0]   cmp_high   = '0;
  logic [TB_LANES-1:0]   cmp_low    = '1;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pgen_top dut (
    .vclk              (vclk),
    .hclk              (hclk),
    .vrst_n            (vrst_n),
    .hrst_n            (hrst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .fmt_drive_level   (fmt_drive_level),
    .fmt_drive_enable  (fmt_drive_enable),
    .fmt_strobe_enable (fmt_strobe_enable),
    .fmt_timing_set    (fmt_timing_set),
    .cmp_high          (cmp_high),
    .cmp_low           (cmp_low)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real   vperiod = 8.0;
  real   hperiod = 10.0;
  string period_text;
  int    vedge   = 0;
  int    hedge   = 0;

  initial begin
    if ($value$plusargs("period_ns=%s", period_text))
      vperiod = period_text.atoreal();
    forever #(vperiod / 2.0) vclk = ~vclk;
  end

  initial begin
    #3.3;
    forever #(hperiod / 2.0) hclk = ~hclk;
  end

  always @(posedge vclk) vedge <= vedge + 1;
  always @(posedge hclk) hedge <= hedge + 1;

  // Loop bounds held in variables keep the simulator from unrolling the checks
  int parts_n    = TB_PARTS;
  int channels_n = TB_CHANNELS;
  int lanes_n    = TB_LANES;
  int slots_n    = 2;
  int states_n   = 16;
  int words_n    = 4;

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================

  string test_name  = "";
  string case_name  = "";
  int    errors     = 0;

  function automatic void fail_check(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH ERROR [%s/%s] vclk %0d: %s", test_name, case_name, vedge, message);
  endfunction

  task automatic finish_bench();
    #100;
    if (errors == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_us = 2000.0;

  initial begin
    string text;
    if ($test$plusargs("test=mbist_access_full"))
      watchdog_us = 10000.0;
    if ($value$plusargs("watchdog_us=%s", text))
      watchdog_us = text.atoreal();
    #(watchdog_us * 1000.0);
    fail_check($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Case image
  // ==========================================================================

  logic [31:0] image [0:IMAGE_WORDS-1];

  // The ECO's images are generated beside its patched sources
  task automatic load_image(string name);
    string path;
    string folder;
    for (int i = 0; i < IMAGE_WORDS; i++)
      image[i] = '0;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/";
    path = {folder, name, ".hex"};
    $readmemh(path, image);
    case_name = name;
    if (image[I_HEADER + H_FORMAT] != FORMAT_ID) begin
      fail_check($sformatf("case image %s missing or unreadable", path));
      finish_bench();
    end
  endtask

  function automatic int hdr(int index);
    return int'(image[I_HEADER + index]);
  endfunction

  function automatic logic [63:0] image_vector(int part, int addr);
    int base;
    base = I_VECTORS + I_VPART * part + 2 * addr;
    return {image[base + 1], image[base]};
  endfunction

  function automatic logic [6:0] image_map(int part, int state);
    return image[I_MAPS + 16 * part + state][6:0];
  endfunction

  function automatic bit image_loads(int addr);
    return image[I_LOADMAP + addr / 32][addr % 32];
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int ahb_transfers = 0;

  // One transfer; the data phase ends with OKAY, ERROR, or an abort by hrst_n.
  task automatic ahb_transfer(input  bit          write,
                            input  logic [15:0] addr,
                            input  logic [31:0] wdata,
                            input  logic [2:0]  size,
                            output logic [31:0] rdata,
                            output bit          error,
                            output bit          aborted);
    int  waited;
    bit  error_first;

    error   = 1'b0;
    aborted = 1'b0;
    rdata   = '0;
    ahb_transfers++;

    // Address phase
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    waited     = 0;
    forever begin
      @(negedge hclk);
      if (!hrst_n) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waited++;
      if (waited > 4000) begin
        fail_check($sformatf("AHB address phase at 0x%04h never accepted", addr));
        aborted = 1'b1;
        break;
      end
      @(posedge hclk);
      #1;
    end

    // Data phase
    @(posedge hclk);
    #1;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hwdata  = write ? wdata : 32'h0;
    if (aborted)
      return;
    waited      = 0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      if (!hrst_n) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        error = (ahb_hresp === 1'b1);
        rdata = ahb_hrdata;
        if (error && !error_first)
          fail_check($sformatf("ERROR response at 0x%04h without its first cycle", addr));
        if (!error && error_first)
          fail_check($sformatf("ERROR first cycle at 0x%04h ended as OKAY", addr));
        break;
      end
      if (ahb_hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        fail_check($sformatf("ERROR response at 0x%04h dropped hresp", addr));
      waited++;
      if (waited > 4000) begin
        fail_check($sformatf("AHB data phase at 0x%04h never completed", addr));
        aborted = 1'b1;
        break;
      end
      @(posedge hclk);
      #1;
    end
  endtask

  // Every test calls the bus through one server process, so the transfer and its checks
  // exist once in the compiled bench.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  bit          bus_request = 1'b0;
  bit          bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  int          bus_check;
  logic [31:0] bus_expected;
  logic [31:0] bus_mask;
  string       bus_what;
  logic [31:0] bus_rdata;
  bit          bus_error;
  bit          bus_aborted;

  initial begin : bus_server
    forever begin
      wait (bus_request);
      ahb_transfer(bus_write, bus_addr, bus_wdata, bus_size, bus_rdata, bus_error, bus_aborted);
      case (bus_check)
        CHECK_OKAY:
          if (bus_error || bus_aborted)
            fail_check($sformatf("%s 0x%04h%s got %s", bus_write ? "write to" : "read of", bus_addr,
                                 bus_write ? $sformatf(" (0x%08h)", bus_wdata) : "",
                                 bus_aborted ? "no answer" : "ERROR"));
        CHECK_VALUE:
          if (bus_error || bus_aborted)
            fail_check($sformatf("%s: read of 0x%04h got %s", bus_what, bus_addr, bus_aborted ? "no answer" : "ERROR"));
          else if ((bus_rdata & bus_mask) !== (bus_expected & bus_mask))
            fail_check($sformatf("%s at 0x%04h: expected 0x%08h, read 0x%08h (mask 0x%08h)",
                                 bus_what, bus_addr, bus_expected, bus_rdata, bus_mask));
        CHECK_ERROR:
          if (!bus_error)
            fail_check($sformatf("%s (%s 0x%04h) was not refused with ERROR", bus_what,
                                 bus_write ? "write" : "read", bus_addr));
        default: ;
      endcase
      bus_request = 1'b0;
    end
  end

  task automatic bus_call(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size,
                          int check, logic [31:0] expected, logic [31:0] mask, string what);
    bus_write    = write;
    bus_addr     = addr;
    bus_wdata    = wdata;
    bus_size     = size;
    bus_check    = check;
    bus_expected = expected;
    bus_mask     = mask;
    bus_what     = what;
    bus_request  = 1'b1;
    wait (!bus_request);
  endtask

  task automatic ahb_access(input  bit          write,
                            input  logic [15:0] addr,
                            input  logic [31:0] wdata,
                            input  logic [2:0]  size,
                            output logic [31:0] rdata,
                            output bit          error,
                            output bit          aborted);
    bus_call(write, addr, wdata, size, CHECK_NONE, 32'h0, 32'h0, "");
    rdata   = bus_rdata;
    error   = bus_error;
    aborted = bus_aborted;
  endtask

  task automatic write32(logic [15:0] addr, logic [31:0] data);
    bus_call(1'b1, addr, data, 3'd2, CHECK_OKAY, 32'h0, 32'h0, "");
  endtask

  task automatic read32(logic [15:0] addr, output logic [31:0] data);
    bus_call(1'b0, addr, 32'h0, 3'd2, CHECK_OKAY, 32'h0, 32'h0, "");
    data = bus_rdata;
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    bus_call(1'b0, addr, 32'h0, 3'd2, CHECK_VALUE, expected, mask, what);
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, string what, logic [2:0] size = 3'd2);
    bus_call(write, addr, 32'hDEAD_BEEF, size, CHECK_ERROR, 32'h0, 32'h0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read32(A_STATUS, status);
  endtask

  task automatic wait_stopped(int limit_cycles, output logic [31:0] status);
    int started;
    started = vedge;
    forever begin
      read_status(status);
      if (status[S_STOPPED])
        break;
      if (vedge - started > limit_cycles) begin
        fail_check($sformatf("STATUS.STOPPED not set within %0d cycles (STATUS 0x%03h)", limit_cycles, status));
        break;
      end
      repeat (8) @(posedge vclk);
    end
  endtask

  // ==========================================================================
  // Pin model: drives cmp_ from the fmt_ outputs after the round trip
  // ==========================================================================

  localparam int HISTORY = 64;

  logic [TB_LANES-1:0]   hist_level  [0:HISTORY-1];
  logic [TB_LANES-1:0]   hist_enable [0:HISTORY-1];
  logic [TB_LANES-1:0]   hist_strobe [0:HISTORY-1];
  logic [2*TB_LANES-1:0] hist_tset   [0:HISTORY-1];
  logic [TB_LANES-1:0]   seen_high   [0:HISTORY-1];
  logic [TB_LANES-1:0]   seen_low    [0:HISTORY-1];

  int                  pin_trip    = 1;
  int                  force_count = 0;
  int                  force_first [FORCE_MAX];
  int                  force_last  [FORCE_MAX];
  logic [1:0]          force_code  [FORCE_MAX];
  logic [TB_LANES-1:0] force_mask  [FORCE_MAX];

  // Model edge = bench edge - model_offset, valid while aligned
  int model_offset = 0;
  bit aligned      = 1'b0;

  // INVERT and MASK as the bench last set them, die channel 16p + c
  logic [63:0] config_invert = '0;
  logic [63:0] config_mask   = '0;
  bit          keep_config   = 1'b0;
  int          config_index  = -1;

  function automatic logic [1:0] pin_response(int source, int lane);
    logic [1:0] code;
    logic [1:0] tset;
    int         slot;
    if (source < 1)
      return E_LOW;
    slot = source % HISTORY;
    tset = hist_tset[slot][2*lane +: 2];
    code = (tset == 2'd3) ? E_BETWEEN : {1'b0, hist_level[slot][lane]};
    if (aligned) begin
      for (int f = 0; f < force_count; f++)
        if (force_mask[f][lane] && source - model_offset >= force_first[f] && source - model_offset <= force_last[f])
          code = force_code[f];
    end
    return code;
  endfunction

  // ==========================================================================
  // Scoreboard against the model's slot stream
  // ==========================================================================

  typedef enum int {SB_IDLE, SB_ARMED, SB_COMPARE, SB_AFTER} sb_state_t;

  sb_state_t sb_state       = SB_IDLE;
  int        sb_index       = 0;
  bit        sb_truncate_ok = 1'b0;
  bit        sb_truncated   = 1'b0;
  int        sb_mismatches  = 0;
  int        sb_first_edge  = 0;
  int        sb_last_edge   = 0;
  int        sb_vectors     = 0;
  int        sb_compared    = 0;
  bit        sb_rotated     = 1'b0;
  logic      held_level      [TB_PARTS*TB_CHANNELS];
  logic      held_enable     [TB_PARTS*TB_CHANNELS];
  logic      observed_level  [TB_PARTS*TB_CHANNELS];
  logic      observed_enable [TB_PARTS*TB_CHANNELS];

  // Match exit measurement at the pins
  bit        measure_on     = 1'b0;
  int        measure_vector = 0;
  int        measure_sample = 0;
  int        measure_exit   = 0;

  task automatic clear_held();
    for (int i = 0; i < parts_n * channels_n; i++) begin
      held_level[i]      = 1'b0;
      held_enable[i]     = 1'b0;
      observed_level[i]  = 1'b0;
      observed_enable[i] = 1'b0;
    end
  endtask

  initial clear_held();

  // Observed filler test of one slot against the previous slot of each channel
  function automatic bit observed_filler(logic [TB_LANES-1:0] level, logic [TB_LANES-1:0] enable,
                                         logic [TB_LANES-1:0] strobe, logic [2*TB_LANES-1:0] tset, int slot);
    for (int part = 0; part < parts_n; part++)
      for (int channel = 0; channel < channels_n; channel++) begin
        int index;
        int lane;
        index = part * TB_CHANNELS + channel;
        lane  = part * 2 * TB_CHANNELS + 2 * channel + slot;
        if (strobe[lane] || tset[2*lane +: 2] != 2'b00 ||
            level[lane] != observed_level[index] || enable[lane] != observed_enable[index])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic observe_slot(logic [TB_LANES-1:0] level, logic [TB_LANES-1:0] enable, int slot);
    for (int index = 0; index < parts_n * channels_n; index++) begin
      observed_level[index]  = level[2 * index + slot];
      observed_enable[index] = enable[2 * index + slot];
    end
  endtask

  always @(negedge vclk) begin : pins_and_scoreboard
    int                    slot_index;
    logic [TB_LANES-1:0]   level;
    logic [TB_LANES-1:0]   enable;
    logic [TB_LANES-1:0]   strobe;
    logic [2*TB_LANES-1:0] tset;
    logic [31:0]           stream_word;
    bit                    filler [2];
    int                    model_edge;

    slot_index = vedge % HISTORY;
    level      = fmt_drive_level;
    enable     = fmt_drive_enable;
    strobe     = fmt_strobe_enable;
    tset       = fmt_timing_set;

    // Record the presented slots and the levels sampled at this edge
    hist_level[slot_index]  = level;
    hist_enable[slot_index] = enable;
    hist_strobe[slot_index] = strobe;
    hist_tset[slot_index]   = tset;
    seen_high[slot_index]   = cmp_high;
    seen_low[slot_index]    = cmp_low;

    // Drive the levels for the next edge
    for (int lane = 0; lane < lanes_n; lane++) begin
      logic [1:0] code;
      code = pin_response(vedge + 1 - pin_trip, lane);
      cmp_high[lane] <= (code == E_HIGH) || (code == 2'd3);
      cmp_low[lane]  <= (code == E_LOW) || (code == 2'd3);
    end

    // Which observed slots are fillers
    filler[0] = observed_filler(level, enable, strobe, tset, 0);
    observe_slot(level, enable, 0);
    filler[1] = observed_filler(level, enable, strobe, tset, 1);
    observe_slot(level, enable, 1);

    if (sb_state != SB_IDLE) begin

      // Alignment at the first slot that is not a filler
      if (sb_state == SB_ARMED && !(filler[0] && filler[1])) begin
        sb_state     = SB_COMPARE;
        sb_index     = 0;
        model_offset = vedge - hdr(H_FIRST);
        aligned      = 1'b1;
      end

      stream_word = (sb_state == SB_COMPARE) ? image[I_STREAM + sb_index] : 32'h0;

      // Truncation by STOP or MBIST: the rest of the stream becomes fillers
      if (sb_state == SB_COMPARE && sb_truncate_ok && (stream_word[11] || stream_word[27]) &&
          filler[0] && filler[1]) begin
        sb_truncated = 1'b1;
        sb_state     = SB_AFTER;
        stream_word  = 32'h0;
        $display("stream of %s ends at vclk %0d (model edge %0d) on request", case_name, vedge, vedge - model_offset);
      end

      // Expected slots: the model's stream, fillers before and after it
      model_edge = vedge - model_offset;
      for (int slot = 0; slot < slots_n; slot++) begin
        logic [11:0] slot_word;
        slot_word = stream_word[16*slot +: 12];
        for (int part = 0; part < parts_n; part++)
          for (int channel = 0; channel < channels_n; channel++) begin
            int         index;
            int         lane;
            logic       exp_level;
            logic       exp_enable;
            logic       exp_strobe;
            logic [1:0] exp_tset;
            index = part * TB_CHANNELS + channel;
            lane  = part * 2 * TB_CHANNELS + 2 * channel + slot;
            if (slot_word[11]) begin
              logic [63:0] word;
              logic [6:0]  entry;
              word       = image_vector(part, int'(slot_word[9:0]));
              entry      = image_map(part, int'(word[4*channel +: 4]));
              exp_level  = entry[0];
              exp_enable = entry[1];
              exp_strobe = entry[2];
              exp_tset   = entry[4:3];
              held_level[index]  = entry[0];
              held_enable[index] = entry[1];
            end else begin
              exp_level  = held_level[index];
              exp_enable = held_enable[index];
              exp_strobe = 1'b0;
              exp_tset   = 2'b00;
            end
            if (level[lane] !== exp_level || enable[lane] !== exp_enable ||
                strobe[lane] !== exp_strobe || tset[2*lane +: 2] !== exp_tset) begin
              sb_mismatches++;
              if (sb_mismatches <= 12)
                fail_check($sformatf("fmt_ mismatch at model edge %0d slot %0d partition %0d channel %0d: expected %s level %0b enable %0b strobe %0b tset %0d, seen level %0b enable %0b strobe %0b tset %0d",
                                     model_edge, slot, part, channel,
                                     slot_word[11] ? $sformatf("vector %0d%s", slot_word[9:0], slot_word[10] ? " (held)" : "") : "filler",
                                     exp_level, exp_enable, exp_strobe, exp_tset,
                                     level[lane], enable[lane], strobe[lane], tset[2*lane +: 2]));
              else if (sb_mismatches == 13)
                fail_check("further fmt_ mismatches not shown");
            end
          end

        // Throughput as seen at the pins
        if (sb_state != SB_ARMED && !filler[slot]) begin
          if (sb_vectors == 0)
            sb_first_edge = vedge;
          sb_last_edge = vedge;
          sb_vectors++;
        end
      end

      if (sb_state == SB_COMPARE) begin
        sb_compared++;
        sb_index++;
        if (sb_index >= hdr(H_LENGTH))
          sb_state = SB_AFTER;
      end

      // All four partitions present the same vector in the same cycle
      if (sb_rotated && sb_state != SB_ARMED) begin
        bit same;
        same = 1'b1;
        for (int part = 1; part < parts_n; part++)
          for (int channel = 0; channel < channels_n; channel++)
            for (int slot = 0; slot < slots_n; slot++) begin
              int lane;
              int base_lane;
              lane      = part * 2 * TB_CHANNELS + 2 * channel + slot;
              base_lane = 2 * ((channel - part + TB_CHANNELS) % TB_CHANNELS) + slot;
              if (level[lane] !== level[base_lane] || enable[lane] !== enable[base_lane] ||
                  strobe[lane] !== strobe[base_lane] || tset[2*lane +: 2] !== tset[2*base_lane +: 2])
                same = 1'b0;
            end
        same_cycle_in_all_partitions: assert (same)
          else $error("partitions present different vectors at vclk %0d", vedge);
        if (!same)
          fail_check("the four partitions do not present the same vector in this cycle");
      end
    end

    // Match exit latency at the pins
    if (measure_on && aligned) begin
      int          shown;
      bit          held_shown;
      bit          matched;
      bit          held_now;
      logic [63:0] word;
      shown      = (vedge - pin_trip) % HISTORY;
      held_shown = (vedge - pin_trip >= 1);
      held_now   = 1'b1;
      matched    = 1'b1;
      for (int part = 0; part < parts_n; part++) begin
        word = image_vector(part, measure_vector);
        for (int channel = 0; channel < channels_n; channel++) begin
          logic [6:0] entry;
          int         lane;
          logic [1:0] seen;
          logic [1:0] expected;
          entry = image_map(part, int'(word[4*channel +: 4]));
          lane  = part * 2 * TB_CHANNELS + 2 * channel;
          if (hist_level[shown][lane] != entry[0] || hist_enable[shown][lane] != entry[1] ||
              hist_strobe[shown][lane] != entry[2] || hist_tset[shown][2*lane +: 2] != entry[4:3])
            held_shown = 1'b0;
          if (level[lane] != entry[0] || enable[lane] != entry[1] ||
              strobe[lane] != entry[2] || tset[2*lane +: 2] != entry[4:3])
            held_now = 1'b0;
          seen = (seen_high[slot_index][lane] && seen_low[slot_index][lane]) ? 2'd3 :
                 seen_high[slot_index][lane] ? E_HIGH : seen_low[slot_index][lane] ? E_LOW : E_BETWEEN;
          expected = entry[6:5];
          if (config_invert[part * TB_CHANNELS + channel] && expected inside {E_LOW, E_HIGH})
            expected = expected ^ 2'd1;
          if (expected != E_NONE && seen != expected && !config_mask[part * TB_CHANNELS + channel])
            matched = 1'b0;
        end
      end
      if (measure_sample != 0 && measure_exit == 0 && !held_now)
        measure_exit = vedge;
      if (measure_sample == 0 && held_shown && matched)
        measure_sample = vedge;
    end
  end

  // ==========================================================================
  // hreadyout during the hclk reset
  // ==========================================================================

  int hrst_released_edges = 99;

  always @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n)
      hrst_released_edges <= 0;
    else if (hrst_released_edges < 99)
      hrst_released_edges <= hrst_released_edges + 1;
  end

  // In test_mode the internal reset follows the pin (specification, section 2.2)
  always @(negedge hclk) begin
    if (hedge > 2 && (test_mode ? !hrst_n : hrst_released_edges < 2) && ahb_hreadyout !== 1'b0)
      fail_check($sformatf("ahb_hreadyout is %b during the hclk reset (%0d edges after release)",
                           ahb_hreadyout, hrst_released_edges));
  end

  // ==========================================================================
  // Expect inversion and mask
  // ==========================================================================

  task automatic write_config(logic [63:0] invert, logic [63:0] mask);
    for (int part = 0; part < parts_n; part++) begin
      write32(part_reg(part, P_INVERT), {16'h0, invert[TB_CHANNELS*part +: TB_CHANNELS]});
      write32(part_reg(part, P_MASK), {16'h0, mask[TB_CHANNELS*part +: TB_CHANNELS]});
    end
    config_invert = invert;
    config_mask   = mask;
  endtask

  task automatic check_config(logic [63:0] invert, logic [63:0] mask, string what);
    for (int part = 0; part < parts_n; part++) begin
      expect_read(part_reg(part, P_INVERT), {16'h0, invert[TB_CHANNELS*part +: TB_CHANNELS]}, 32'hFFFF_FFFF,
                  $sformatf("INVERT of partition %0d %s", part, what));
      expect_read(part_reg(part, P_MASK), {16'h0, mask[TB_CHANNELS*part +: TB_CHANNELS]}, 32'hFFFF_FFFF,
                  $sformatf("MASK of partition %0d %s", part, what));
    end
  endtask

  // Copies one setting of a sweep image over the header, counters and fail log
  function automatic void apply_config(int index);
    int block;
    block = I_CONFIGS + CONFIG_WORDS * index;
    image[I_HEADER + H_INVERT_LO] = image[block + C_INVERT];
    image[I_HEADER + H_INVERT_HI] = image[block + C_INVERT + 1];
    image[I_HEADER + H_MASK_LO]   = image[block + C_MASK];
    image[I_HEADER + H_MASK_HI]   = image[block + C_MASK + 1];
    image[I_HEADER + H_STATUS]    = image[block + C_STATUS];
    image[I_HEADER + H_FAILING]   = image[block + C_FAILING];
    image[I_HEADER + H_RECORDS]   = image[block + C_RECORDS];
    image[I_HEADER + H_FLOG_LO]   = image[block + C_RECORDS];
    image[I_HEADER + H_FLOG_HI]   = image[block + C_RECORDS];
    for (int channel = 0; channel < parts_n * channels_n; channel++)
      image[I_COUNTS + channel] = image[block + C_COUNTS + channel];
    for (int word = 0; word < CONFIG_WORDS - C_FLOG; word++)
      image[I_FLOG + word] = image[block + C_FLOG + word];
  endfunction

  // ==========================================================================
  // Pattern flow
  // ==========================================================================

  task automatic load_memories();
    for (int addr = 0; addr < TB_VECTORS; addr++) begin
      if (!image_loads(addr))
        continue;
      write32(A_IMEM + 16'(4 * addr), image[I_INSTR + addr]);
      for (int part = 0; part < parts_n; part++) begin
        logic [63:0] word;
        word = image_vector(part, addr);
        write32(vector_addr(part, addr, 0), word[31:0]);
        write32(vector_addr(part, addr, 1), word[63:32]);
      end
    end
  endtask

  task automatic load_config();
    for (int part = 0; part < parts_n; part++)
      for (int state = 0; state < states_n; state++)
        write32(part_reg(part, P_MAP + 16'(4 * state)), {25'b0, image_map(part, state)});
    write32(A_EXPECT_DELAY, 32'(hdr(H_DELAY)));
    write32(A_START_ADDR, 32'(hdr(H_START)));
    if ((hdr(H_FLAGS) & FLAG_CONFIG) && !keep_config)
      write_config({image[I_HEADER + H_INVERT_HI], image[I_HEADER + H_INVERT_LO]},
                   {image[I_HEADER + H_MASK_HI], image[I_HEADER + H_MASK_LO]});
  endtask

  task automatic arm_pins();
    pin_trip    = hdr(H_TRIP);
    force_count = hdr(H_FORCES);
    for (int f = 0; f < force_count; f++) begin
      int base;
      base           = I_FORCES + 8 * f;
      force_first[f] = int'(image[base]);
      force_last[f]  = int'(image[base + 1]);
      force_code[f]  = image[base + 2][1:0];
      force_mask[f]  = {image[base + 7], image[base + 6], image[base + 5], image[base + 4]};
    end
  endtask

  task automatic start_case(string name, bit load = 1'b1, bit truncate_ok = 1'b0);
    load_image(name);
    if (config_index >= 0)
      apply_config(config_index);
    if (load)
      load_memories();
    load_config();
    aligned        = 1'b0;
    arm_pins();
    sb_state       = SB_ARMED;
    sb_index       = 0;
    sb_truncate_ok = truncate_ok;
    sb_truncated   = 1'b0;
    sb_mismatches  = 0;
    sb_vectors     = 0;
    sb_compared    = 0;
    sb_rotated     = (hdr(H_FLAGS) & FLAG_ROTATED) != 0;
    write32(A_CTRL, 32'h1);
  endtask

  task automatic wait_stream(int extra_cycles = 400);
    int started;
    started = vedge;
    while (!(sb_state == SB_AFTER) && vedge - started < hdr(H_END) + extra_cycles)
      @(posedge vclk);
    if (sb_state == SB_ARMED)
      fail_check("no vector reached the fmt_ outputs after START");
    else if (sb_state != SB_AFTER)
      fail_check($sformatf("stream not finished: %0d of %0d cycles compared", sb_index, hdr(H_LENGTH)));
  endtask

  task automatic check_results(bit truncated = 1'b0);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] lo;
    logic [31:0] hi;
    int          stored;
    int          failing;
    longint      cycle;
    longint      last;

    wait_stopped(4000, status);
    failing = hdr(H_FAILING);

    // Status and error
    if (!truncated) begin
      if ((status & hdr(H_STATUS_MSK)) !== (32'(hdr(H_STATUS)) & hdr(H_STATUS_MSK)))
        fail_check($sformatf("STATUS 0x%03h, model expects 0x%03h (mask 0x%03h)",
                             status, hdr(H_STATUS), hdr(H_STATUS_MSK)));
      if (hdr(H_STATUS) & (1 << S_ERROR))
        expect_read(A_ERROR, 32'(hdr(H_ERROR)), 32'h03FF_000F, "ERROR register");
    end

    // Fail counters
    for (int part = 0; part < parts_n; part++)
      for (int channel = 0; channel < channels_n; channel++) begin
        logic [31:0] expected;
        expected = truncated ? 32'h0 : image[I_COUNTS + part * TB_CHANNELS + channel];
        if (truncated && !(hdr(H_FLAGS) & FLAG_CLEAN))
          continue;
        expect_read(part_reg(part, P_COUNT + 16'(4 * channel)), expected, 32'h0000_FFFF,
                    $sformatf("fail counter of partition %0d channel %0d", part, channel));
      end

    // Fail log
    read32(A_FLOG_COUNT, data);
    stored = int'(data[9:0]);
    if (truncated) begin
      if ((hdr(H_FLAGS) & FLAG_CLEAN) && stored != 0)
        fail_check($sformatf("FLOG_COUNT %0d on a good device", stored));
    end else begin
      if (stored < hdr(H_FLOG_LO) || stored > hdr(H_FLOG_HI))
        fail_check($sformatf("FLOG_COUNT %0d, expected %0d to %0d", stored, hdr(H_FLOG_LO), hdr(H_FLOG_HI)));
      expect_read(A_FLOG_LOST, 32'(failing - stored), 32'hFFFF_FFFF, "FLOG_LOST");
      if (status[S_OVERFLOW] != (stored < failing))
        fail_check($sformatf("STATUS.FLOG_OVERFLOW %0b with %0d of %0d failing slots stored",
                             status[S_OVERFLOW], stored, failing));
      for (int record = 0; record < stored && record < hdr(H_RECORDS); record++)
        for (int word = 0; word < words_n; word++)
          expect_read(A_FLOG + 16'(16 * record + 4 * word), image[I_FLOG + 4 * record + word],
                      32'hFFFF_FFFF,
                      $sformatf("fail log record %0d word %0d", record, word));
      if (stored > 0)
        $display("fail log of %s: %0d records stored, %0d failing slots, %0d lost",
                 case_name, stored, failing, failing - stored);
    end

    // Cycle counter
    if (!truncated) begin
      read32(A_CYCLE_LO, lo);
      read32(A_CYCLE_HI, hi);
      cycle = {hi[15:0], lo};
      last  = hdr(H_LAST) + hdr(H_TRIP);
      if (cycle < last || cycle > last + 40)
        fail_check($sformatf("cycle counter %0d, expected %0d to %0d", cycle, last, last + 40));
    end
  endtask

  // Pattern steps run in one server process as well.
  localparam int STEP_START  = 0;
  localparam int STEP_FINISH = 1;
  localparam int STEP_CHECK  = 2;

  bit    step_request = 1'b0;
  int    step_kind;
  string step_name;
  bit    step_load;
  bit    step_truncate;

  initial begin : step_server
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_START:  start_case(step_name, step_load, step_truncate);
        STEP_FINISH: begin
          wait_stream();
          check_results();
          $display("case %s compared %0d cycles, %0d slots presented (model %0d)",
                   case_name, sb_compared, count_presented(), hdr(H_PRESENTED));
        end
        default:     check_results(1'b1);
      endcase
      step_request = 1'b0;
    end
  end

  task automatic step(int kind, string name = "", bit load = 1'b1, bit truncate_ok = 1'b0);
    step_kind     = kind;
    step_name     = name;
    step_load     = load;
    step_truncate = truncate_ok;
    step_request  = 1'b1;
    wait (!step_request);
  endtask

  task automatic run_case(string name, bit load = 1'b1);
    step(STEP_START, name, load);
    step(STEP_FINISH);
  endtask

  function automatic int count_presented();
    int count;
    count = 0;
    for (int i = 0; i < hdr(H_LENGTH); i++)
      count += int'(image[I_STREAM + i][11]) + int'(image[I_STREAM + i][27]);
    return count;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_vclk_ready();
    logic [31:0] data;
    int          tries;
    tries = 0;
    forever begin
      read32(A_HSTATUS, data);
      if (!data[0])
        break;
      tries++;
      if (tries > 200) begin
        fail_check("HSTATUS still shows the vclk side in reset");
        break;
      end
    end
  endtask

  // Both resets fall from high, so that asynchronous resets see an edge.
  task automatic reset_all();
    #1.0;
    vrst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (20) @(posedge hclk);
    #2.7;
    vrst_n = 1'b1;
    #1.9;
    hrst_n = 1'b1;
    clear_held();
    repeat (4) @(posedge hclk);
    wait_vclk_ready();
    expect_read(A_STATUS, 32'h2, 32'h3, "STATUS.STOPPED after reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real rate;
    run_case("wl");
    rate = real'(sb_vectors) / real'(2 * (sb_last_edge - sb_first_edge + 1)) * 2000.0 / vperiod;
    $display("workload: %0d slots from vclk %0d to %0d, %0d filler slots (model %0d)",
             sb_vectors, sb_first_edge, sb_last_edge,
             2 * (sb_last_edge - sb_first_edge + 1) - sb_vectors, hdr(H_LOSS));
    $display("FIGURE mvectors_per_s %0.1f", rate);
    $display("FIGURE cycles %0d", sb_last_edge - sb_first_edge + 1);
    $display("FIGURE workload_from_ns %0d", int'(sb_first_edge * vperiod));
    $display("FIGURE workload_to_ns %0d", int'(sb_last_edge * vperiod));
    if (rate < 250.0)
      fail_check($sformatf("sustained workload at %0.1f Mvector/s", rate));
  endtask

  task automatic test_short();
    int window;
    int loss;
    run_case("wl_short");
    window = sb_last_edge - sb_first_edge + 1;
    loss   = 2 * window - sb_vectors;
    $display("one slot short: %0d filler slots lost in %0d cycles (%0.1f Mvector/s), model predicts %0d",
             loss, window, real'(sb_vectors) / real'(2 * window) * 2000.0 / vperiod, hdr(H_LOSS));
    if (loss != hdr(H_LOSS))
      fail_check($sformatf("measured loss %0d slots, model predicts %0d", loss, hdr(H_LOSS)));
  endtask

  task automatic test_match();
    int latency;

    // Exit latency
    load_image("mw_fast");
    measure_vector = hdr(H_HELD);
    measure_sample = 0;
    measure_exit   = 0;
    measure_on     = 1'b1;
    run_case("mw_fast");
    measure_on = 1'b0;
    latency    = measure_exit - measure_sample;
    $display("match exit at the pins: matching levels sampled at vclk %0d, next vector at vclk %0d, %0d edges (model %0d)",
             measure_sample, measure_exit, latency, hdr(H_EXIT_EDGE) - hdr(H_MATCH_EDGE));
    if (measure_sample == 0 || measure_exit == 0)
      fail_check("match exit not measured");
    else begin
      if (latency != 14)
        fail_check($sformatf("match exit latency %0d edges, the specification gives 14", latency));
      $display("FIGURE fail_return_cycles %0d", latency - 8);
    end

    // Late match, with the wait visible in STATUS
    step(STEP_START, "mw_late");
    repeat (150) @(posedge vclk);
    expect_read(A_STATUS, 32'h011, 32'h013, "STATUS during a match-wait");
    step(STEP_FINISH);

    // Timeouts
    run_case("mw_timeout");
    run_case("mw_backlog");
  endtask

  task automatic test_flow();
    string names [9] = '{"flow_nested", "flow_calls", "flow_loopset", "flow_repeat", "err_opcode",
                         "err_discarded", "err_loopzero", "err_counter", "err_overflow"};
    write32(A_IRQ_ENABLE, 32'h2);
    run_case("err_underflow");
    if (irq !== 1'b1)
      fail_check("irq not raised by the error interrupt");
    expect_read(A_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS error bit");
    write32(A_IRQ_STATUS, 32'h2);
    expect_read(A_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS after clearing");
    if (irq !== 1'b0)
      fail_check("irq still high after IRQ_STATUS was cleared");
    write32(A_IRQ_ENABLE, 32'h0);
    foreach (names[i])
      run_case(names[i]);
  endtask

  task automatic test_flog();
    string names [6] = '{"cmp_reset", "cmp_short", "flog_burst", "flog_full", "cnt_sat", "cnt_all"};
    foreach (names[i])
      run_case(names[i]);
    check_counter_clears();
  endtask

  // Each counter is cleared by a write of its own register and by no other write. After each
  // write the bench reads that counter, the uncleared ones whose channel differs in one bit and
  // the next one to be cleared. Channel 7 goes first, so a clear that every counter write fires
  // is seen on all channels but 7, which the loadback test covers.
  task automatic check_counter_clears();
    for (int part = 0; part < parts_n; part++)
      write32(part_reg(part, P_MAP + 16'h3C), {25'b0, image_map(part, 15)});
    for (int part = 0; part < parts_n; part++) begin
      logic [15:0] cleared;
      cleared = '0;
      for (int step = 0; step < channels_n; step++) begin
        int          channel;
        int          next;
        logic [15:0] checked;
        channel = (step == 0) ? 7 : (step < 8) ? step - 1 : step;
        next    = (step + 1 < 8) ? step : step + 1;
        if (image[I_COUNTS + part * TB_CHANNELS + channel] == 0)
          fail_check($sformatf("%s leaves no count in partition %0d channel %0d to clear", case_name, part, channel));

        write32(part_reg(part, P_COUNT + 16'(4 * channel)), 32'h0000_A5A5 ^ 32'(channel));
        cleared[channel] = 1'b1;
        expect_read(part_reg(part, P_COUNT + 16'(4 * channel)), 32'h0, 32'hFFFF,
                    $sformatf("fail counter of partition %0d channel %0d after its write", part, channel));

        checked = '0;
        for (int k = 0; k < 5; k++) begin
          int other;
          other = (k < 4) ? channel ^ (1 << k) : next;
          if (other >= channels_n || cleared[other] || checked[other])
            continue;
          checked[other] = 1'b1;
          expect_read(part_reg(part, P_COUNT + 16'(4 * other)), image[I_COUNTS + part * TB_CHANNELS + other], 32'hFFFF,
                      $sformatf("fail counter of partition %0d channel %0d after channel %0d was cleared",
                                part, other, channel));
        end
      end
      expect_read(part_reg(part, P_DELAY), 32'(hdr(H_DELAY)), 32'hF,
                  $sformatf("EXPECT_DELAY copy of partition %0d after counter writes", part));
    end
  endtask

  task automatic test_random();
    string names [4] = '{"rnd1", "rnd2", "rnd3", "rnd4"};
    foreach (names[i])
      run_case(names[i]);
  endtask

  task automatic test_vreset();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          aborted;

    step(STEP_START, "long");
    repeat (300) @(posedge vclk);

    // vrst_n while a vclk read is in flight
    fork
      ahb_access(1'b0, A_CYCLE_LO, 32'h0, 3'd2, data, error, aborted);
      begin
        repeat (2) @(posedge hclk);
        #1.3;
        vrst_n   = 1'b0;
        sb_state = SB_IDLE;
        aligned  = 1'b0;
      end
    join
    if (!error)
      fail_check("a vclk access in flight at vrst_n did not end with ERROR");
    repeat (6) @(posedge vclk);
    #1;
    if (fmt_drive_level !== '0 || fmt_drive_enable !== '0 || fmt_strobe_enable !== '0 || fmt_timing_set !== '0)
      fail_check("fmt_ outputs not at their reset value during vrst_n");

    // The slave serves hclk registers only
    expect_read(A_HSTATUS, 32'h1, 32'h1, "HSTATUS vclk reset bit");
    write32(A_SCRATCH, 32'h5A5A_0F0F);
    expect_read(A_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH during vrst_n");
    expect_error(1'b0, A_STATUS, "STATUS read during vrst_n");
    expect_error(1'b1, A_START_ADDR, "START_ADDR write during vrst_n");
    expect_error(1'b0, A_IMEM, "instruction read during vrst_n");
    expect_error(1'b0, part_reg(1, P_MAP), "state map read during vrst_n");
    repeat (20) @(posedge vclk);
    #1;
    if (fmt_drive_level !== '0 || fmt_strobe_enable !== '0)
      fail_check("fmt_ outputs changed during vrst_n");

    // Access in the first cycle after the reset ends
    @(posedge hclk);
    #2.1;
    vrst_n = 1'b1;
    clear_held();
    ahb_access(1'b0, A_START_ADDR, 32'h0, 3'd2, data, error, aborted);
    if (aborted)
      fail_check("access right after vrst_n got no answer");
    else if (!error && data[9:0] !== 10'h0)
      fail_check($sformatf("START_ADDR read right after vrst_n gave 0x%03h", data[9:0]));
    $display("access in the first cycle after vrst_n: %s", error ? "ERROR (vclk side still in reset)" : "OKAY");
    wait_vclk_ready();

    // Every vclk register at its reset value
    read_status(status);
    if (status[S_STOPPED] !== 1'b1 || status[S_RUNNING] || status[S_HALTED] || status[S_ERROR] ||
        status[S_TIMEOUT] || status[S_OVERFLOW] || status[S_ABORTED])
      fail_check($sformatf("STATUS 0x%03h after vrst_n", status));
    expect_read(A_FLOG_COUNT, 32'h0, 32'h3FF, "FLOG_COUNT after vrst_n");
    expect_read(A_FLOG_LOST, 32'h0, 32'hFFFF_FFFF, "FLOG_LOST after vrst_n");
    expect_read(A_CYCLE_LO, 32'h0, 32'hFFFF_FFFF, "CYCLE_LO after vrst_n");
    for (int part = 0; part < parts_n; part++) begin
      for (int state = 0; state < states_n; state++)
        expect_read(part_reg(part, P_MAP + 16'(4 * state)), {25'b0, reset_map(state)}, 32'h7F,
                    $sformatf("state map %0d of partition %0d after vrst_n", state, part));
      expect_read(part_reg(part, P_COUNT), 32'h0, 32'hFFFF, "fail counter after vrst_n");
    end
    expect_read(A_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH kept through vrst_n");
    if (fmt_drive_level !== '0 || fmt_drive_enable !== '0)
      fail_check("drive level or enable not 0 before the first vector after reset");

    // Memory contents survive: the same pattern again without loading
    run_case("long", 1'b0);

    // Short pulses in mid-traffic, then patterns that fill the FIFO and log fails
    pulse_vreset(1'b0, 1'b1);
    pulse_vreset(1'b1, 1'b0);
    run_case("rate", 1'b0);
    run_case("cmp_short");
  endtask

  // A vrst_n pulse between two edges at the case's pulse edge, with the sequencer issuing.
  // In test_mode the pin resets the flops directly, also in the partitions.
  task automatic pulse_vreset(bit in_test_mode, bit load);
    logic [31:0] status;

    test_mode = in_test_mode;
    step(STEP_START, "rate", load);
    while (!(aligned && vedge - model_offset >= hdr(H_PULSE)))
      @(negedge vclk);
    #(vperiod / 8.0);
    sb_state = SB_IDLE;
    aligned  = 1'b0;
    vrst_n   = 1'b0;
    #(vperiod / 16.0);
    if (fmt_drive_level !== '0 || fmt_drive_enable !== '0 || fmt_strobe_enable !== '0 || fmt_timing_set !== '0)
      fail_check($sformatf("fmt_ outputs not at their reset value during a vrst_n pulse (test_mode %0b)", in_test_mode));
    #(vperiod / 8.0);
    vrst_n = 1'b1;
    clear_held();

    // Nothing is presented after the pulse
    repeat (40) begin
      @(negedge vclk);
      if (fmt_drive_level !== '0 || fmt_drive_enable !== '0 || fmt_strobe_enable !== '0 || fmt_timing_set !== '0)
        fail_check($sformatf("fmt_ outputs changed after a vrst_n pulse (test_mode %0b)", in_test_mode));
    end
    wait_vclk_ready();

    // Idle with every vclk register at its reset value
    read_status(status);
    if (status[S_STOPPED] !== 1'b1 || status[S_RUNNING] || status[S_HALTED] || status[S_ERROR] ||
        status[S_TIMEOUT] || status[S_OVERFLOW] || status[S_ABORTED])
      fail_check($sformatf("STATUS 0x%03h after a vrst_n pulse (test_mode %0b)", status, in_test_mode));
    expect_read(A_CYCLE_LO, 32'h0, 32'hFFFF_FFFF, "CYCLE_LO after a vrst_n pulse");
    expect_read(A_CYCLE_HI, 32'h0, 32'hFFFF, "CYCLE_HI after a vrst_n pulse");
    expect_read(A_FLOG_COUNT, 32'h0, 32'h3FF, "FLOG_COUNT after a vrst_n pulse");
    expect_read(A_FLOG_LOST, 32'h0, 32'hFFFF_FFFF, "FLOG_LOST after a vrst_n pulse");
    for (int part = 0; part < parts_n; part++) begin
      expect_read(part_reg(part, P_STATUS), 32'h0, 32'h1, "PSTATUS after a vrst_n pulse");
      for (int channel = 0; channel < channels_n; channel++)
        expect_read(part_reg(part, P_COUNT + 16'(4 * channel)), 32'h0, 32'hFFFF,
                    $sformatf("fail counter of partition %0d channel %0d after a vrst_n pulse", part, channel));
    end
    test_mode = 1'b0;
  endtask

  task automatic test_hreset();
    logic [31:0] data;
    logic [31:0] cycle_before;
    bit          error;
    bit          aborted;

    write32(A_SCRATCH, 32'h1234_5678);
    write32(A_IRQ_ENABLE, 32'h5);
    step(STEP_START, "long");
    repeat (250) @(posedge vclk);
    read32(A_CYCLE_LO, cycle_before);

    // hrst_n while a vclk read is in flight; the pattern keeps running
    fork
      ahb_access(1'b0, A_STATUS, 32'h0, 3'd2, data, error, aborted);
      begin
        repeat (2) @(posedge hclk);
        #4.1;
        hrst_n = 1'b0;
      end
    join
    if (!aborted)
      $display("read in flight finished before hrst_n");
    repeat (3) @(posedge hclk);
    #3.0;
    hrst_n = 1'b1;

    // Access in the first cycle after the reset ends
    ahb_access(1'b0, A_CYCLE_LO, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail_check("CYCLE_LO read right after hrst_n failed");
    else if (data <= cycle_before)
      fail_check($sformatf("CYCLE_LO read after hrst_n gave %0d, before it %0d", data, cycle_before));
    expect_read(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after hrst_n");
    expect_read(A_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after hrst_n");
    expect_read(A_STATUS, 32'h1, 32'h3, "STATUS running through hrst_n");

    // The pattern finished as if nothing happened
    step(STEP_FINISH);

    // Stopped: a read in flight at hrst_n, then the first write after reset must be done
    fork
      ahb_access(1'b0, A_START_ADDR, 32'h0, 3'd2, data, error, aborted);
      begin
        repeat (3) @(posedge hclk);
        #2.2;
        hrst_n = 1'b0;
      end
    join
    #7.7;
    hrst_n = 1'b1;
    write32(A_START_ADDR, 32'h155);
    expect_read(A_START_ADDR, 32'h155, 32'h3FF, "START_ADDR written first after hrst_n");
    write32(A_EXPECT_DELAY, 32'h6);
    expect_read(A_EXPECT_DELAY, 32'h6, 32'hF, "EXPECT_DELAY after hrst_n");
  endtask

  task automatic test_loadback();
    logic [31:0] data;
    logic [31:0] status;
    int          instructions [17] = '{0, 1, 2, 3, 254, 255, 256, 257, 510, 511, 512, 513, 766, 767, 768, 1022, 1023};
    int          vectors      [11] = '{0, 1, 2, 3, 510, 511, 512, 513, 1021, 1022, 1023};

    // hclk registers
    expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset value");
    write32(A_SCRATCH, 32'hA5C3_3C5A);
    expect_read(A_SCRATCH, 32'hA5C3_3C5A, 32'hFFFF_FFFF, "SCRATCH");
    write32(A_ID, 32'h0);
    expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(A_HSTATUS, 32'h0, 32'h1, "HSTATUS");
    expect_read(A_STATUS, 32'h2, 32'h27F, "STATUS after reset");
    expect_read(A_CTRL, 32'h0, 32'h3, "CTRL reads 0");

    // State map reset values and the four partitions' own maps
    for (int part = 0; part < parts_n; part++)
      for (int state = 0; state < states_n; state++)
        expect_read(part_reg(part, P_MAP + 16'(4 * state)), {25'b0, reset_map(state)}, 32'h7F,
                    $sformatf("state map %0d of partition %0d reset value", state, part));
    for (int part = 0; part < parts_n; part++)
      for (int state = 0; state < states_n; state++)
        write32(part_reg(part, P_MAP + 16'(4 * state)), 32'((state * 37 + part * 11 + 5) % 128));
    for (int part = 0; part < parts_n; part++)
      for (int state = 0; state < states_n; state++)
        expect_read(part_reg(part, P_MAP + 16'(4 * state)), 32'((state * 37 + part * 11 + 5) % 128), 32'h7F,
                    $sformatf("state map %0d of partition %0d", state, part));

    // Expect delay broadcast
    write32(A_EXPECT_DELAY, 32'hB);
    expect_read(A_EXPECT_DELAY, 32'hB, 32'hF, "EXPECT_DELAY");
    for (int part = 0; part < parts_n; part++)
      expect_read(part_reg(part, P_DELAY), 32'hB, 32'hF, $sformatf("EXPECT_DELAY copy of partition %0d", part));
    expect_error(1'b1, part_reg(2, P_DELAY), "write to a partition EXPECT_DELAY");
    expect_read(part_reg(2, P_DELAY), 32'hB, 32'hF, "partition EXPECT_DELAY after a refused write");
    for (int part = 0; part < parts_n; part++) begin
      expect_read(part_reg(part, P_STATUS), 32'h0, 32'h1, "PSTATUS");
      expect_read(part_reg(part, P_RESERVED), 32'h0, 32'hFFFF_FFFF, "reserved register");
      write32(part_reg(part, P_RESERVED + 16'h7C), 32'hFFFF_FFFF);
      expect_read(part_reg(part, P_RESERVED + 16'h7C), 32'h0, 32'hFFFF_FFFF, "reserved register after a write");
    end
    for (int part = 0; part < parts_n; part++)
      expect_read(part_reg(part, P_DELAY), 32'hB, 32'hF,
                  $sformatf("EXPECT_DELAY copy of partition %0d after other register writes", part));

    // Instructions and vector halves across both SRAMs of every bank
    foreach (instructions[i])
      write32(A_IMEM + 16'(4 * instructions[i]), 32'hC000_0000 ^ (32'(instructions[i]) * 32'h0001_0193));
    foreach (instructions[i])
      expect_read(A_IMEM + 16'(4 * instructions[i]), 32'hC000_0000 ^ (32'(instructions[i]) * 32'h0001_0193),
                  32'hFFFF_FFFF, $sformatf("instruction %0d", instructions[i]));
    for (int part = 0; part < parts_n; part++)
      foreach (vectors[i]) begin
        write32(vector_addr(part, vectors[i], 0), 32'h1111_0000 * (part + 1) + 32'(vectors[i]));
        write32(vector_addr(part, vectors[i], 1), 32'h0000_2222 * (part + 1) + (32'(vectors[i]) << 16));
      end
    for (int part = 0; part < parts_n; part++)
      foreach (vectors[i]) begin
        expect_read(vector_addr(part, vectors[i], 0), 32'h1111_0000 * (part + 1) + 32'(vectors[i]), 32'hFFFF_FFFF,
                    $sformatf("vector %0d low half of partition %0d", vectors[i], part));
        expect_read(vector_addr(part, vectors[i], 1), 32'h0000_2222 * (part + 1) + (32'(vectors[i]) << 16), 32'hFFFF_FFFF,
                    $sformatf("vector %0d high half of partition %0d", vectors[i], part));
      end

    // A half write keeps the other half
    write32(vector_addr(3, 512, 0), 32'hFEED_F00D);
    expect_read(vector_addr(3, 512, 1), 32'h0000_2222 * 4 + (32'd512 << 16), 32'hFFFF_FFFF, "vector high half after a low-half write");
    write32(vector_addr(1, 3, 1), 32'hCAFE_0001);
    expect_read(vector_addr(1, 3, 0), 32'h1111_0000 * 2 + 32'd3, 32'hFFFF_FFFF, "vector low half after a high-half write");

    // Refused accesses
    expect_error(1'b0, 16'h0400, "read of an unmapped address");
    expect_error(1'b1, 16'h5000, "write to an unmapped address");
    expect_error(1'b0, 16'h7FFC, "read of an unmapped address");
    expect_error(1'b1, A_FLOG, "write to the fail log");
    expect_error(1'b0, A_SCRATCH, "byte read", 3'd0);
    expect_error(1'b1, A_SCRATCH, "halfword write", 3'd1);
    expect_read(A_SCRATCH, 32'hA5C3_3C5A, 32'hFFFF_FFFF, "SCRATCH after a refused halfword write");
    expect_error(1'b0, A_IMEM + 16'h10, "doubleword instruction read", 3'd3);
    write32(A_STATUS, 32'hFFFF_FFFF);
    expect_read(A_STATUS, 32'h2, 32'h27F, "STATUS after a write");

    // Fail counters are written to clear
    run_case("cmp_short");
    read32(part_reg(0, P_COUNT), data);
    if (data[15:0] == 16'h0)
      fail_check("cmp_short left no count in partition 0 channel 0 to clear");
    write32(part_reg(0, P_COUNT), 32'h1234);
    expect_read(part_reg(0, P_COUNT), 32'h0, 32'hFFFF, "fail counter after a write");
    for (int channel = 1; channel < channels_n; channel++)
      expect_read(part_reg(0, P_COUNT + 16'(4 * channel)), image[I_COUNTS + channel], 32'hFFFF,
                  $sformatf("fail counter of partition 0 channel %0d after channel 0 was cleared", channel));

    // Accesses against a running pattern
    write32(A_IRQ_ENABLE, 32'h1);
    write32(A_IRQ_STATUS, 32'h7);
    step(STEP_START, "long", 1'b1, 1'b1);
    repeat (200) @(posedge vclk);
    expect_read(A_STATUS, 32'h1, 32'h3, "STATUS while running");
    expect_error(1'b1, A_START_ADDR, "START_ADDR write while running");
    expect_error(1'b1, A_EXPECT_DELAY, "EXPECT_DELAY write while running");
    expect_error(1'b1, part_reg(2, P_MAP + 16'h8), "state map write while running");
    expect_error(1'b0, A_IMEM + 16'h8, "instruction read while running");
    expect_error(1'b1, A_IMEM + 16'h8, "instruction write while running");
    expect_error(1'b1, vector_addr(0, 5, 0), "vector write while running");
    expect_error(1'b0, vector_addr(3, 5, 1), "vector read while running");
    expect_error(1'b0, A_FLOG, "fail log read while running");
    expect_error(1'b1, A_CTRL, "START while running");
    expect_read(part_reg(1, P_COUNT + 16'h4), 32'h0, 32'hFFFF, "fail counter read while running");
    expect_read(A_START_ADDR, 32'h0, 32'h3FF, "START_ADDR read while running");
    expect_read(A_EXPECT_DELAY, 32'(hdr(H_DELAY)), 32'hF, "EXPECT_DELAY read while running");
    if (irq !== 1'b0)
      fail_check("irq high while the pattern runs");

    // Stop
    write32(A_CTRL, 32'h2);
    wait_stopped(200, status);
    if (!status[S_ABORTED] || status[S_HALTED] || status[S_RUNNING])
      fail_check($sformatf("STATUS 0x%03h after CTRL.STOP", status));
    if (!sb_truncated)
      fail_check("the stream did not end after CTRL.STOP");
    step(STEP_CHECK);
    expect_read(A_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS stopped bit");
    if (irq !== 1'b1)
      fail_check("irq not raised when the pattern stopped");
    write32(A_IRQ_STATUS, 32'h1);
    if (irq !== 1'b0)
      fail_check("irq still high after IRQ_STATUS was cleared");
    write32(A_IRQ_ENABLE, 32'h0);
    sb_state = SB_IDLE;

    // A full pattern after the stop
    run_case("flow_calls");
  endtask

  // March C- on the 512-word fail log SRAMs takes 10 x 512 operations at one per cycle.
  localparam int MARCH_MIN_CYCLES = 10 * TB_RECORDS;

  int mbist_rise = 0;

  task automatic run_mbist(int limit, output bit done, output bit failed);
    int started;
    started = mbist_rise;
    done    = 1'b0;
    failed  = 1'b0;
    while (vedge - started < limit) begin
      @(posedge vclk);
      if (mbist_done === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    repeat (4) @(posedge vclk);
    failed = (mbist_fail === 1'b1);
    if (done && vedge - started < MARCH_MIN_CYCLES)
      fail_check($sformatf("mbist_done after %0d cycles, March C- needs at least %0d", vedge - started, MARCH_MIN_CYCLES));
    if (done)
      $display("MBIST done after %0d cycles, mbist_fail %b", vedge - started, mbist_fail);
    else
      $display("MBIST not done after %0d cycles", vedge - started);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    bit          done;
    bit          failed;
    int          probes  [8] = '{0, 1, 255, 256, 511, 512, 767, 1023};
    int          records [4] = '{0, 255, 256, 511};

    write32(A_IRQ_ENABLE, 32'h4);
    step(STEP_START, "long", 1'b1, 1'b1);
    repeat (220) @(posedge vclk);
    #2.3;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    repeat (40) @(posedge vclk);
    if (!sb_truncated)
      fail_check("the pattern did not stop when MBIST was entered");

    // Functional access during MBIST
    expect_error(1'b0, A_IMEM + 16'h4, "instruction read during MBIST");
    expect_error(1'b1, vector_addr(2, 7, 0), "vector write during MBIST");
    expect_error(1'b0, A_FLOG + 16'h10, "fail log read during MBIST");
    expect_error(1'b1, A_CTRL, "START during MBIST");
    expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during MBIST");
    read_status(status);
    if (status[S_RUNNING])
      fail_check($sformatf("STATUS 0x%03h shows a running pattern during MBIST", status));

    run_mbist(20000, done, failed);
    if (!done)
      fail_check("mbist_done not set");
    if (failed)
      fail_check("mbist_fail set on fault-free SRAMs");
    expect_read(A_STATUS, 32'h080, 32'h180, "STATUS MBIST bits");
    expect_read(A_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS MBIST done bit");
    if (irq !== 1'b1)
      fail_check("irq not raised by MBIST done");
    write32(A_IRQ_STATUS, 32'h4);
    write32(A_IRQ_ENABLE, 32'h0);

    mbist_en = 1'b0;
    repeat (20) @(posedge vclk);
    if (mbist_done !== 1'b0)
      fail_check("mbist_done still high after mbist_en fell");
    sb_state = SB_IDLE;

    // Contents are zero after MBIST
    wait_stopped(200, status);
    foreach (probes[i]) begin
      int addr;
      addr = probes[i];
      expect_read(A_IMEM + 16'(4 * addr), 32'h0, 32'hFFFF_FFFF, $sformatf("instruction %0d after MBIST", addr));
      for (int part = 0; part < parts_n; part++) begin
        expect_read(vector_addr(part, addr, 0), 32'h0, 32'hFFFF_FFFF, $sformatf("vector %0d of partition %0d after MBIST", addr, part));
        expect_read(vector_addr(part, addr, 1), 32'h0, 32'hFFFF_FFFF, $sformatf("vector %0d of partition %0d after MBIST", addr, part));
      end
    end
    foreach (records[i]) begin
      int record;
      record = records[i];
      for (int word = 0; word < words_n; word++)
        expect_read(A_FLOG + 16'(16 * record + 4 * word), 32'h0, 32'hFFFF_FFFF, $sformatf("fail log record %0d after MBIST", record));
    end

    // Function after MBIST
    run_case("flow_nested");

    // MBIST left in mid-march gives the SRAMs back to the function
    mbist_entry_race();
    repeat (20) @(posedge vclk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail_check("mbist_done or mbist_fail high after MBIST was left early");
    wait_stopped(200, status);
    run_case("mw_backlog");
  endtask

  task automatic test_mbist_fault();
    string fault;
    bit    done;
    bit    failed;
    if (!$value$plusargs("sram_fault=%s", fault) && !$value$plusargs("sram_coupling=%s", fault))
      fail_check("mbist_fault needs +sram_fault=PATH:ADDR:BIT:VALUE or +sram_coupling=PATH:AGGRESSOR:VICTIM:BIT");
    $display("SRAM fault: %s", fault);
    #13.1;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    run_mbist(20000, done, failed);
    if (!done)
      fail_check("mbist_done not set");
    if (!failed)
      fail_check("mbist_fail not set for the faulty SRAM");
    expect_read(A_STATUS, 32'h180, 32'h180, "STATUS MBIST bits with a fault");
    mbist_en = 1'b0;
    repeat (20) @(posedge vclk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail_check("mbist_done or mbist_fail still high after mbist_en fell");
  endtask

  // ==========================================================================
  // Tests of expect inversion and mask
  // ==========================================================================

  // One pattern run once per setting of a sweep image
  task automatic test_config_sweep(string name);
    int settings;
    load_image(name);
    settings = hdr(H_CONFIGS);
    if (settings == 0)
      fail_check($sformatf("%s holds no settings", name));
    for (int index = 0; index < settings; index++) begin
      int errors_before;
      errors_before = errors;
      config_index  = index;
      run_case(name, index == 0);
      $display("setting %0d: INVERT 0x%016h MASK 0x%016h, %0d failing slots, %s",
               index, config_invert, config_mask, hdr(H_FAILING), errors == errors_before ? "as predicted" : "MISMATCH");
    end
    config_index = -1;
    write_config('0, '0);
  endtask

  task automatic test_eco_masked();
    string names [3] = '{"eco_masked", "eco_mask_lost", "eco_mask_all"};
    foreach (names[i]) begin
      run_case(names[i]);
      if (hdr(H_MATCHES) != 0)
        $display("case %s: match-wait ended by a match, as predicted", names[i]);
    end
    write_config('0, '0);
  endtask

  task automatic test_eco_invert();
    run_case("eco_invert");
    write_config('0, '0);
  endtask

  task automatic test_eco_return();
    int latency;
    load_image("eco_return");
    measure_vector = hdr(H_HELD);
    measure_sample = 0;
    measure_exit   = 0;
    measure_on     = 1'b1;
    run_case("eco_return");
    measure_on = 1'b0;
    latency    = measure_exit - measure_sample;
    $display("match exit with INVERT 0x%016h and MASK 0x%016h: levels sampled at vclk %0d, next vector at vclk %0d, %0d edges (model %0d)",
             config_invert, config_mask, measure_sample, measure_exit, latency, hdr(H_EXIT_EDGE) - hdr(H_MATCH_EDGE));
    if (measure_sample == 0 || measure_exit == 0)
      fail_check("match exit not measured");
    else begin
      if (latency != 14)
        fail_check($sformatf("match exit latency %0d edges with inversion and mask, the specification gives 14", latency));
      $display("FIGURE fail_return_cycles %0d", latency - 8);
    end
    write_config('0, '0);
  endtask

  task automatic test_eco_access();
    logic [63:0] invert;
    logic [63:0] mask;
    logic [15:0] spare [4] = '{P_SPARE, P_SPARE + 16'h4, P_SPARE + 16'h78, 16'h01FC};

    // Reset value, width and one value per partition
    check_config('0, '0, "after reset");
    for (int part = 0; part < parts_n; part++) begin
      write32(part_reg(part, P_INVERT), 32'hFFFF_0000 | 32'(16'h1248 << part));
      write32(part_reg(part, P_MASK), 32'h5A5A_0000 | 32'(16'h8421 >> part));
    end
    for (int part = 0; part < parts_n; part++) begin
      invert[TB_CHANNELS*part +: TB_CHANNELS] = 16'h1248 << part;
      mask[TB_CHANNELS*part +: TB_CHANNELS]   = 16'h8421 >> part;
    end
    config_invert = invert;
    config_mask   = mask;
    check_config(invert, mask, "with bits 31:16 written");

    // Neighbouring registers keep their own values
    for (int part = 0; part < parts_n; part++) begin
      expect_read(part_reg(part, P_MAP), {25'b0, reset_map(0)}, 32'h7F, "state map 0 after INVERT and MASK writes");
      expect_read(part_reg(part, P_MAP + 16'h4), {25'b0, reset_map(1)}, 32'h7F, "state map 1 after INVERT and MASK writes");
      expect_read(part_reg(part, P_STATUS), 32'h0, 32'h1, "PSTATUS after INVERT and MASK writes");
      write32(part_reg(part, P_MAP), 32'h7F);
      write32(part_reg(part, P_MAP + 16'h4), 32'h00);
    end
    check_config(invert, mask, "after state map writes");
    for (int part = 0; part < parts_n; part++) begin
      write32(part_reg(part, P_MAP), {25'b0, reset_map(0)});
      write32(part_reg(part, P_MAP + 16'h4), {25'b0, reset_map(1)});
    end

    // The reserved words after them
    for (int part = 0; part < parts_n; part++)
      foreach (spare[i]) begin
        expect_read(part_reg(part, spare[i]), 32'h0, 32'hFFFF_FFFF, $sformatf("reserved word 0x%03h", spare[i]));
        write32(part_reg(part, spare[i]), 32'hFFFF_FFFF);
        expect_read(part_reg(part, spare[i]), 32'h0, 32'hFFFF_FFFF, $sformatf("reserved word 0x%03h after a write", spare[i]));
      end
    check_config(invert, mask, "after reserved word writes");

    // Refused while a pattern runs, read at any time. The device is good and INVERT is 0, so a
    // write that got through would make the stopped pattern's counters count.
    write_config('0, mask);
    step(STEP_START, "long", 1'b1, 1'b1);
    repeat (200) @(posedge vclk);
    expect_read(A_STATUS, 32'h1, 32'h3, "STATUS while running");
    for (int part = 0; part < parts_n; part++) begin
      expect_error(1'b1, part_reg(part, P_INVERT), $sformatf("INVERT write of partition %0d while running", part));
      expect_error(1'b1, part_reg(part, P_MASK), $sformatf("MASK write of partition %0d while running", part));
    end
    check_config('0, mask, "while running, after refused writes");
    expect_read(A_STATUS, 32'h1, 32'h3, "STATUS still running after the checks");
    write32(A_CTRL, 32'h2);
    step(STEP_CHECK);
    sb_state = SB_IDLE;
    check_config('0, mask, "after the stop");

    // Accepted once stopped
    write_config(64'hFEDC_BA98_7654_3210, 64'h0123_4567_89AB_CDEF);
    check_config(64'hFEDC_BA98_7654_3210, 64'h0123_4567_89AB_CDEF, "written when stopped");
    write_config('0, '0);
    check_config('0, '0, "cleared");
    run_case("cmp_short");
  endtask

  task automatic test_eco_resets();
    logic [63:0] invert;
    logic [63:0] mask;
    logic [31:0] status;
    invert = 64'h8001_4002_2004_1008;
    mask   = 64'h0810_0420_0240_0180;

    // vrst_n alone while stopped
    write_config(invert, mask);
    check_config(invert, mask, "before vrst_n");
    @(posedge hclk);
    #2.1;
    vrst_n = 1'b0;
    config_invert = '0;
    config_mask   = '0;
    repeat (12) @(posedge vclk);
    #1.7;
    vrst_n = 1'b1;
    clear_held();
    wait_vclk_ready();
    check_config('0, '0, "after vrst_n while stopped");

    // vrst_n alone while a pattern runs, then the frozen behaviour
    write_config(invert, mask);
    step(STEP_START, "long", 1'b1, 1'b1);
    repeat (300) @(posedge vclk);
    #1.3;
    vrst_n        = 1'b0;
    sb_state      = SB_IDLE;
    aligned       = 1'b0;
    config_invert = '0;
    config_mask   = '0;
    repeat (20) @(posedge vclk);
    #2.1;
    vrst_n = 1'b1;
    clear_held();
    wait_vclk_ready();
    check_config('0, '0, "after vrst_n while running");
    run_case("cmp_short");
    run_case("mw_fast");

    // hrst_n alone while stopped keeps the setting, which then acts
    load_image("eco_invert");
    invert = {image[I_HEADER + H_INVERT_HI], image[I_HEADER + H_INVERT_LO]};
    mask   = {image[I_HEADER + H_MASK_HI], image[I_HEADER + H_MASK_LO]};
    write_config(invert, mask);
    write32(A_SCRATCH, 32'h0BAD_F00D);
    @(posedge hclk);
    #3.1;
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #2.2;
    hrst_n = 1'b1;
    repeat (4) @(posedge hclk);
    expect_read(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after hrst_n");
    check_config(invert, mask, "after hrst_n while stopped");
    keep_config = 1'b1;
    run_case("eco_invert", 1'b1);
    keep_config = 1'b0;

    // hrst_n alone while a configured pattern runs
    step(STEP_START, "eco_mask_lost");
    repeat (250) @(posedge vclk);
    #4.1;
    hrst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #1.9;
    hrst_n = 1'b1;
    step(STEP_FINISH);
    check_config({image[I_HEADER + H_INVERT_HI], image[I_HEADER + H_INVERT_LO]},
                 {image[I_HEADER + H_MASK_HI], image[I_HEADER + H_MASK_LO]}, "after hrst_n while running");
    read_status(status);
    if (!status[S_STOPPED])
      fail_check($sformatf("STATUS 0x%03h at the end", status));
    write_config('0, '0);
  endtask

  // ==========================================================================
  // Bridge against either reset
  // ==========================================================================

  localparam real HCLK_NS        = 10.0;
  localparam int  BRIDGE_BOUND   = 10;
  localparam int  BRIDGE_GIVE_UP = 60;
  localparam int  TRAFFIC_GIVE_UP = 400;
  localparam int  HRST_TAKE      = 4;
  localparam int  SEEN_IN_RESET  = 3;

  localparam int  T_START_ADDR   = 0;
  localparam int  T_IMEM         = 1;
  localparam int  T_VMEM         = 2;
  localparam int  T_SCRATCH      = 3;
  localparam int  TARGETS_N      = 4;
  localparam int  WORDS_N        = 32;
  localparam int  TRAFFIC_N      = 16;

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          taken;
    real         taken_at;
    real         end_at;
  } access_t;

  // Address phases taken by the slave, as the master samples them
  int  taken_count = 0;
  real taken_edge  = 0.0;

  always @(negedge hclk)
    if (hrst_n && ahb_hsel && ahb_htrans == 2'b10 && ahb_hreadyout === 1'b1) begin
      taken_count++;
      taken_edge = $realtime + HCLK_NS / 2.0;
    end

  // Reset pulses of these runs
  real vrst_fell_at = 0.0;
  real vrst_rose_at = 0.0;
  real hrst_fell_at = 0.0;
  real hrst_rose_at = 0.0;

  task automatic pulse_reset(bit hclk_side, real width);
    if (hclk_side) begin
      hrst_n       = 1'b0;
      hrst_fell_at = $realtime;
      #(width);
      hrst_n       = 1'b1;
      hrst_rose_at = $realtime;
    end else begin
      vrst_n       = 1'b0;
      vrst_fell_at = $realtime;
      #(width);
      vrst_n       = 1'b1;
      vrst_rose_at = $realtime;
    end
  endtask

  // Memory words as last written, data phase lengths without a reset, and outcome counts
  logic [31:0] imem_shadow [WORDS_N];
  logic [31:0] vmem_shadow [WORDS_N];
  logic [31:0] scratch_value  = 32'h0;
  int          normal_cycles [TARGETS_N];
  int          value_count    = 0;
  int          probe_count    = 0;
  int          count_okay     = 0;
  int          count_error    = 0;
  int          count_plain    = 0;
  int          count_dropped  = 0;
  int          count_stalled  = 0;
  int          longest_after  = 0;
  bit          stall_seen     = 1'b0;

  function automatic logic [31:0] fresh_value();
    value_count++;
    return 32'h9E37_79B9 * value_count ^ 32'h00C3_5A00;
  endfunction

  // Rising vclk edges in (from, to]
  function automatic int vclk_edges(real from, real to);
    return int'($floor((to - vperiod / 2.0) / vperiod)) - int'($floor((from - vperiod / 2.0) / vperiod));
  endfunction

  // Rising hclk edges in (from, last], last being a rising edge
  function automatic int hclk_cycles(real from, real last);
    return int'($ceil((last - from) / HCLK_NS - 0.001));
  endfunction

  function automatic logic [15:0] target_addr(int target, int word);
    case (target)
      T_START_ADDR: return A_START_ADDR;
      T_IMEM:       return A_IMEM + 16'(4 * (64 + word));
      T_VMEM:       return vector_addr((word / 2) % TB_PARTS, 64 + word / 8, word % 2);
      default:      return A_SCRATCH;
    endcase
  endfunction

  function automatic string target_name(int target);
    case (target)
      T_START_ADDR: return "START_ADDR";
      T_IMEM:       return "instruction word";
      T_VMEM:       return "vector word";
      default:      return "SCRATCH";
    endcase
  endfunction

  function automatic logic [31:0] target_mask(int target);
    return target == T_START_ADDR ? 32'h3FF : 32'hFFFF_FFFF;
  endfunction

  // START_ADDR is cleared by vrst_n, SCRATCH by hrst_n, and the memories by neither
  function automatic bit cleared_by(int target, bit hclk_side);
    return hclk_side ? target == T_SCRATCH : target == T_START_ADDR;
  endfunction

  function automatic bit memory_target(int target);
    return target == T_IMEM || target == T_VMEM;
  endfunction

  function automatic logic [31:0] shadow(int target, int word);
    return target == T_IMEM ? imem_shadow[word] : vmem_shadow[word];
  endfunction

  function automatic void set_shadow(int target, int word, logic [31:0] value);
    if (target == T_IMEM)
      imem_shadow[word] = value;
    else if (target == T_VMEM)
      vmem_shadow[word] = value;
  endfunction

  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output access_t access);
    int count;
    count          = taken_count;
    access.write   = write;
    access.addr    = addr;
    access.wdata   = wdata;
    ahb_access(write, addr, wdata, 3'd2, access.rdata, access.error, access.aborted);
    access.taken    = taken_count != count;
    access.taken_at = taken_edge;
    access.end_at   = $realtime + HCLK_NS / 2.0;
  endtask

  // Known memory words, and the longest data phase of each target, alone and right behind a
  // vector read, in every phase against vclk
  task automatic prepare_bridge();
    access_t access;
    for (int word = 0; word < WORDS_N; word++) begin
      imem_shadow[word] = fresh_value();
      vmem_shadow[word] = fresh_value();
      write32(target_addr(T_IMEM, word), imem_shadow[word]);
      write32(target_addr(T_VMEM, word), vmem_shadow[word]);
    end
    for (int target = 0; target < TARGETS_N; target++) begin
      normal_cycles[target] = 0;
      for (int phase = 0; phase < 4; phase++)
        for (int write = 0; write < 2; write++) begin
          for (int behind = 0; behind < 2; behind++) begin
            align_phase(phase);
            if (behind)
              timed_access(1'b0, target_addr(T_VMEM, 1), 32'h0, access);
            timed_access(write[0], target_addr(target, 0), write ? shadow(target, 0) : 32'h0, access);
            if (access.error || access.aborted)
              fail_check($sformatf("plain access to %s got %s", target_name(target), access.error ? "ERROR" : "no answer"));
            if (hclk_cycles(access.taken_at, access.end_at) > normal_cycles[target])
              normal_cycles[target] = hclk_cycles(access.taken_at, access.end_at);
          end
        end
    end
    write32(A_START_ADDR, 32'h0);
    scratch_value = 32'h0;
    write32(A_SCRATCH, scratch_value);
    $display("data phases without a reset: START_ADDR %0d, instruction word %0d, vector word %0d, SCRATCH %0d hclk cycles",
             normal_cycles[T_START_ADDR], normal_cycles[T_IMEM], normal_cycles[T_VMEM], normal_cycles[T_SCRATCH]);
  endtask

  function automatic void reset_counts();
    count_okay    = 0;
    count_error   = 0;
    count_plain   = 0;
    count_dropped = 0;
    count_stalled = 0;
    longest_after = 0;
  endfunction

  function automatic void show_counts(string what);
    $display("%s: %0d OKAY, %0d ERROR, %0d clear of the reset, %0d dropped by hrst_n, %0d stalled; longest data phase %0d hclk cycles after the reset rose",
             what, count_okay, count_error, count_plain, count_dropped, count_stalled, longest_after);
  endfunction

  // A data phase open when the reset rises, or begun in the first cycles after it, ends within the
  // bound. A normal completion can take its target's own length, which for the memories is longer
  // than the bound.
  function automatic void check_bound(access_t access, int target, real rose_at, string what);
    int cycles;
    if (!access.taken || access.aborted || access.end_at < rose_at || access.taken_at > rose_at + HCLK_NS * HRST_TAKE)
      return;
    cycles = hclk_cycles(rose_at, access.end_at);
    if (cycles > longest_after)
      longest_after = cycles;
    if (cycles > BRIDGE_BOUND && (access.error || hclk_cycles(access.taken_at, access.end_at) > normal_cycles[target]))
      fail_check($sformatf("%s: data phase ended with %s %0d hclk cycles after the reset rose (bound %0d, normal length %0d)",
                           what, access.error ? "ERROR" : "OKAY", cycles, BRIDGE_BOUND, normal_cycles[target]));
  endfunction

  // A data phase still open long after the reset rose has stalled. It is ended with hrst_n, because
  // only a reset frees a stalled bridge, and the caller resets both domains before going on.
  task automatic guard_stall(ref bit done, input real rose_at, input int limit);
    while (!done && $realtime < rose_at + HCLK_NS * limit)
      @(posedge hclk);
    if (!done) begin
      stall_seen = 1'b1;
      #1.1;
      hrst_n = 1'b0;
      wait (done);
    end
  endtask

  // The full reset is given in functional mode, as the bench's own reset is
  task automatic recover_stall(string what, int limit);
    bit mode;
    count_stalled++;
    fail_check($sformatf("%s: stalled, the bus was still busy %0d hclk cycles after the reset rose", what, limit));
    stall_seen = 1'b0;
    mode       = test_mode;
    test_mode  = 1'b0;
    reset_all();
    test_mode  = mode;
    write32(A_SCRATCH, scratch_value);
  endtask

  // The first access after the bound completes with one of the values the word may hold
  task automatic check_next(int target, int word, logic [31:0] allowed0, logic [31:0] allowed1, real rose_at,
                            string what, output logic [31:0] value);
    access_t next;
    while ($realtime < rose_at + HCLK_NS * BRIDGE_BOUND)
      @(posedge hclk);
    timed_access(1'b0, target_addr(target, word), 32'h0, next);
    value = next.rdata & target_mask(target);
    if (next.error || next.aborted)
      fail_check($sformatf("%s: next access got %s", what, next.aborted ? "no answer" : "ERROR"));
    else if (value !== allowed0 && value !== allowed1)
      fail_check($sformatf("%s: next access read 0x%08h, expected 0x%08h%s", what, value, allowed0,
                           allowed1 !== allowed0 ? $sformatf(" or 0x%08h", allowed1) : ""));
  endtask

  function automatic void count_outcome(access_t access, bit clear);
    if (clear)
      count_plain++;
    else if (access.aborted)
      count_dropped++;
    else if (access.error)
      count_error++;
    else
      count_okay++;
  endfunction

  // Value before a probe and the value it writes
  task automatic probe_values(int target, int word, output logic [31:0] prior, output logic [31:0] value);
    logic [31:0] mask;
    mask = target_mask(target);
    if (memory_target(target))
      prior = shadow(target, word);
    else begin
      prior = (fresh_value() & mask) | 32'h1;
      write32(target_addr(target, word), prior);
      if (target == T_SCRATCH)
        scratch_value = prior;
    end
    value = fresh_value() & mask;
    if (value == prior || value == 32'h0)
      value = prior ^ 32'h2;
  endtask

  task automatic align_phase(int phase);
    @(posedge hclk);
    while (hedge % 4 != phase)
      @(posedge hclk);
  endtask

  // The word beside a written memory word keeps its value
  task automatic check_beside(int target, int word, string what);
    if (memory_target(target))
      expect_read(target_addr(target, word ^ 1), shadow(target, word ^ 1), 32'hFFFF_FFFF,
                  {what, ", the word beside it"});
  endtask

  // --------------------------------------------------------------------------
  // vrst_n pulse during an access
  // --------------------------------------------------------------------------

  // The pulse starts a whole number of hclk cycles and 0.05 ns after the edge that took the address.
  // A pulse shorter than an hclk period is then over before the hclk domain samples again.
  task automatic pulse_probe(int target, bit write, real width, int phase, int position);
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] after0;
    logic [31:0] after1;
    logic [31:0] seen;
    access_t     access;
    bit          done;
    bit          clear;
    bit          early;
    real         pulse_at;
    int          count;
    int          word;
    string       what;

    word = probe_count % WORDS_N;
    probe_count++;
    addr = target_addr(target, word);
    mask = target_mask(target);
    probe_values(target, word, prior, value);
    what = $sformatf("%s %s 0x%04h, %0.1f ns vrst_n pulse %0d cycles into the data phase (phase %0d, test_mode %0b)",
                     write ? "write to" : "read of", target_name(target), addr, width, position, phase, test_mode);

    align_phase(phase);
    done     = 1'b0;
    pulse_at = 0.0;
    count    = taken_count;
    fork
      begin
        timed_access(write, addr, value, access);
        done = 1'b1;
      end
      begin
        wait (taken_count != count || done);
        if (!done) begin
          @(posedge hclk);
          #(HCLK_NS * position + 0.05);
          pulse_at = $realtime;
          pulse_reset(1'b0, width);
          guard_stall(done, $realtime, BRIDGE_GIVE_UP);
        end
      end
    join

    if (stall_seen) begin
      recover_stall(what, BRIDGE_GIVE_UP);
      if (memory_target(target)) begin
        read32(addr, seen);
        set_shadow(target, word, seen);
      end
      return;
    end
    if (!access.taken) begin
      fail_check($sformatf("%s: address never taken", what));
      return;
    end

    // Response
    clear = access.end_at < pulse_at;
    early = vclk_edges(access.taken_at, pulse_at) < 2;
    count_outcome(access, clear);
    if (clear && access.error)
      fail_check($sformatf("%s: ended before the pulse, with ERROR", what));
    check_bound(access, target, vrst_rose_at, what);
    if (!write && !access.error && (access.rdata & mask) !== prior &&
        !(cleared_by(target, 1'b0) && !clear && (access.rdata & mask) === 32'h0))
      fail_check($sformatf("%s: OKAY with data 0x%08h, expected 0x%08h", what, access.rdata & mask, prior));

    // Word afterwards. An access answered with ERROR is not carried out after the reset, and a write
    // whose pulse came before the second vclk edge after its address was taken cannot have been
    // carried out before the reset either, since the request passes two vclk stages. In test_mode
    // a write answered with ERROR may have taken effect (specification, section 7.2).
    if (cleared_by(target, 1'b0)) begin
      after0 = 32'h0;
      after1 = (write && (!access.error || test_mode)) ? value : 32'h0;
    end else if (!write) begin
      after0 = prior;
      after1 = prior;
    end else if (!access.error) begin
      after0 = value;
      after1 = value;
    end else begin
      after0 = prior;
      after1 = (early && !test_mode) ? prior : value;
    end
    check_next(target, word, after0, after1, vrst_rose_at, what, seen);
    if (write && access.error && seen === value && (early || cleared_by(target, 1'b0)))
      $display("%s: answered ERROR, but the write took effect after the reset", what);
    if (memory_target(target)) begin
      set_shadow(target, word, seen);
      if (write)
        check_beside(target, word, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Access in the first hclk cycle after a reset
  // --------------------------------------------------------------------------

  // The reset rises lead ns before an hclk edge, and the master drives the address right after it
  task automatic after_probe(int target, bit write, bit hclk_side, real width, int phase, real lead);
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] start;
    logic [31:0] after;
    logic [31:0] seen;
    access_t     access;
    bit          done;
    real         rose_at;
    int          word;
    string       what;

    word = probe_count % WORDS_N;
    probe_count++;
    addr = target_addr(target, word);
    mask = target_mask(target);
    probe_values(target, word, prior, value);
    what = $sformatf("%s %s 0x%04h, first cycle after a %0.1f ns %s pulse ending %0.2f ns before the edge (phase %0d, test_mode %0b)",
                     write ? "write to" : "read of", target_name(target), addr, width, hclk_side ? "hrst_n" : "vrst_n",
                     lead, phase, test_mode);

    align_phase(phase);
    #(HCLK_NS * $ceil((width + lead) / HCLK_NS) - lead - width);
    pulse_reset(hclk_side, width);
    rose_at = $realtime;
    done    = 1'b0;
    fork
      begin
        timed_access(write, addr, value, access);
        done = 1'b1;
      end
      guard_stall(done, rose_at, BRIDGE_GIVE_UP);
    join

    if (stall_seen) begin
      recover_stall(what, BRIDGE_GIVE_UP);
      if (memory_target(target)) begin
        read32(addr, seen);
        set_shadow(target, word, seen);
      end
      if (target == T_SCRATCH)
        write32(A_SCRATCH, scratch_value);
      return;
    end
    if (!access.taken || access.aborted) begin
      fail_check($sformatf("%s: %s", what, access.aborted ? "no answer" : "address never taken"));
      return;
    end
    if (hclk_side && hclk_cycles(rose_at, access.taken_at) > HRST_TAKE)
      fail_check($sformatf("%s: address taken %0d hclk edges after hrst_n rose", what, hclk_cycles(rose_at, access.taken_at)));

    // Response. Only a vclk target can be refused, and a refused access is not carried out.
    count_outcome(access, 1'b0);
    start = cleared_by(target, hclk_side) ? 32'h0 : prior;
    if (target == T_SCRATCH && access.error)
      fail_check($sformatf("%s: ERROR from an hclk register", what));
    check_bound(access, target, rose_at, what);
    if (!write && !access.error && (access.rdata & mask) !== start)
      fail_check($sformatf("%s: OKAY with data 0x%08h, expected 0x%08h", what, access.rdata & mask, start));
    after = (write && !access.error) ? value : start;
    check_next(target, word, after, (write && test_mode && !hclk_side) ? value : after, rose_at, what, seen);
    if (write && access.error && seen === value)
      $display("%s: answered ERROR, but the write took effect", what);
    if (memory_target(target)) begin
      set_shadow(target, word, seen);
      if (write)
        check_beside(target, word, what);
    end
    if (target == T_SCRATCH)
      scratch_value = seen;
  endtask

  // --------------------------------------------------------------------------
  // A reset alone in back-to-back traffic
  // --------------------------------------------------------------------------

  // Writes go to a pair of words among 0 to 15 of a memory, reads to words 16 to 31, so that a read
  // sees a word that no access of the round changes
  function automatic void traffic_plan(int index, int round, output int target, output bit write, output int word);
    case (index % 8)
      0: begin target = T_IMEM;       write = 1'b1; end
      1: begin target = T_SCRATCH;    write = 1'b1; end
      2: begin target = T_VMEM;       write = 1'b0; end
      3: begin target = T_START_ADDR; write = 1'b0; end
      4: begin target = T_VMEM;       write = 1'b1; end
      5: begin target = T_SCRATCH;    write = 1'b0; end
      6: begin target = T_IMEM;       write = 1'b0; end
      default: begin target = T_START_ADDR; write = 1'b0; end
    endcase
    word = write ? (2 * round + index / 8) % (WORDS_N / 2) : WORDS_N / 2 + (round + index) % (WORDS_N / 2);
  endfunction

  task automatic traffic_round(bit hclk_side, real start_after, real hold, int round);
    access_t     log      [TRAFFIC_N];
    logic [31:0] values   [TRAFFIC_N];
    logic [31:0] priors   [TRAFFIC_N];
    logic [31:0] start_value;
    logic [31:0] scratch;
    logic [31:0] seen;
    logic [31:0] mask;
    bit          done;
    bit          first_after;
    bit          cleared;
    real         fell_at;
    real         rose_at;
    string       what;
    string       round_name;

    round_name  = $sformatf("%s round %0d, %0.1f ns reset %0.1f ns into the traffic (test_mode %0b)",
                            hclk_side ? "hrst_n" : "vrst_n", round, hold, start_after, test_mode);
    start_value = (fresh_value() & 32'h3FF) | 32'h1;
    write32(A_START_ADDR, start_value);
    for (int index = 0; index < TRAFFIC_N; index++) begin
      int target;
      bit write;
      int word;
      traffic_plan(index, round, target, write, word);
      priors[index] = memory_target(target) ? shadow(target, word) : 32'h0;
      values[index] = fresh_value();
    end

    // Traffic and reset
    done = 1'b0;
    fork
      begin
        for (int index = 0; index < TRAFFIC_N; index++) begin
          int target;
          bit write;
          int word;
          traffic_plan(index, round, target, write, word);
          timed_access(write, target_addr(target, word), values[index], log[index]);
        end
        done = 1'b1;
      end
      begin
        #(start_after);
        pulse_reset(hclk_side, hold);
        guard_stall(done, $realtime, TRAFFIC_GIVE_UP);
      end
    join
    fell_at = hclk_side ? hrst_fell_at : vrst_fell_at;
    rose_at = hclk_side ? hrst_rose_at : vrst_rose_at;
    if (stall_seen) begin
      recover_stall(round_name, TRAFFIC_GIVE_UP);
      for (int word = 0; word < WORDS_N / 2; word++) begin
        read32(target_addr(T_IMEM, word), seen);
        imem_shadow[word] = seen;
        read32(target_addr(T_VMEM, word), seen);
        vmem_shadow[word] = seen;
      end
      return;
    end

    // Every access against the reset, in order
    scratch     = scratch_value;
    first_after = 1'b1;
    cleared     = 1'b0;
    for (int index = 0; index < TRAFFIC_N; index++) begin
      int          target;
      bit          write;
      int          word;
      bit          clear;
      bit          over;
      bit          during;
      bit          after;
      bit          may_fail;
      bit          must_fail;
      logic [31:0] data;
      access_t     access;
      traffic_plan(index, round, target, write, word);
      access = log[index];
      if (hclk_side && !cleared && !(access.taken && access.end_at < fell_at)) begin
        cleared = 1'b1;
        scratch = 32'h0;
      end
      mask   = target_mask(target);
      data   = access.rdata & mask;
      what   = $sformatf("%s, access %0d (%s %s 0x%04h)", round_name, index, write ? "write to" : "read of",
                         target_name(target), access.addr);
      clear  = access.taken && access.end_at < fell_at;
      over   = access.taken && access.taken_at < fell_at && access.end_at > fell_at;
      during = access.taken && access.taken_at > fell_at && access.taken_at < rose_at;
      after  = access.taken && access.taken_at > rose_at;
      count_outcome(access, clear || (after && !first_after));

      // Response allowed
      if (!access.taken || access.aborted) begin
        if (!hclk_side || clear || (after && !first_after))
          fail_check($sformatf("%s: %s", what, access.aborted ? "no answer" : "address never taken"));
      end else if (target == T_SCRATCH) begin
        if (access.error)
          fail_check($sformatf("%s: ERROR from an hclk register", what));
      end else begin
        must_fail = !hclk_side && during && hclk_cycles(fell_at, access.taken_at) >= SEEN_IN_RESET;
        may_fail  = over || during || (after && first_after);
        if (access.error && !may_fail)
          fail_check($sformatf("%s: ERROR", what));
        if (!access.error && must_fail)
          fail_check($sformatf("%s: OKAY while the vclk side was in reset", what));
      end
      if (after)
        first_after = 1'b0;
      check_bound(access, target, rose_at, what);

      // Read data
      if (!write && access.taken && !access.error && !access.aborted) begin
        logic [31:0] expected0;
        logic [31:0] expected1;
        case (target)
          T_SCRATCH:    begin expected0 = scratch; expected1 = scratch; end
          T_START_ADDR: begin
            expected0 = (hclk_side || clear) ? start_value : 32'h0;
            expected1 = (hclk_side || !over) ? expected0 : start_value;
          end
          default:      begin expected0 = shadow(target, word); expected1 = expected0; end
        endcase
        if (data !== expected0 && data !== expected1)
          fail_check($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected0));
      end

      // SCRATCH as the slave holds it. A write whose last cycle meets hrst_n is lost to the reset.
      if (target == T_SCRATCH && write && access.taken && !access.aborted && !access.error &&
          (!hclk_side || access.end_at < fell_at || access.taken_at > rose_at))
        scratch = values[index];
    end

    // Words afterwards: a write answered with ERROR that the vclk half cannot have taken before the
    // reset is not carried out, one that hrst_n dropped may or may not be
    for (int index = 0; index < TRAFFIC_N; index++) begin
      int          target;
      bit          write;
      int          word;
      logic [31:0] allowed0;
      logic [31:0] allowed1;
      access_t     access;
      traffic_plan(index, round, target, write, word);
      if (!write || !memory_target(target))
        continue;
      access   = log[index];
      allowed0 = priors[index];
      allowed1 = priors[index];
      if (access.taken && !access.error && !access.aborted) begin
        allowed0 = values[index];
        allowed1 = values[index];
      end else if (access.taken && (access.aborted || (access.taken_at < fell_at && vclk_edges(access.taken_at, fell_at) >= 2)
                                    || (access.error && test_mode && !hclk_side)))
        allowed1 = values[index];
      what = $sformatf("%s, access %0d (write to %s 0x%04h, %s)", round_name, index, target_name(target), access.addr,
                       access.aborted ? "dropped" : access.error ? "ERROR" : "OKAY");
      check_next(target, word, allowed0, allowed1, rose_at, what, seen);
      if (access.error && seen === values[index] && allowed1 !== values[index])
        $display("%s: answered ERROR, but the write took effect", what);
      set_shadow(target, word, seen);
    end
    for (int side = 0; side < 2; side++) begin
      int word;
      word = (2 * round + (side ? 2 : WORDS_N / 2 - 1)) % (WORDS_N / 2);
      expect_read(target_addr(T_IMEM, word), imem_shadow[word], 32'hFFFF_FFFF, {round_name, ", instruction word beside the written pair"});
      expect_read(target_addr(T_VMEM, word), vmem_shadow[word], 32'hFFFF_FFFF, {round_name, ", vector word beside the written pair"});
    end
    if (hclk_side)
      expect_read(A_START_ADDR, start_value, 32'h3FF, {round_name, ", START_ADDR through hrst_n"});
    else
      expect_read(A_START_ADDR, 32'h0, 32'h3FF, {round_name, ", START_ADDR after vrst_n"});
    read32(A_SCRATCH, seen);
    if (seen !== scratch)
      fail_check($sformatf("%s: SCRATCH 0x%08h at the end, expected 0x%08h", round_name, seen, scratch));
    scratch_value = seen;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Pulses shorter than an hclk period in test_mode, during reads or during writes
  task automatic test_fix_pulse(bit write);
    real widths  [2] = '{0.6, 1.5};
    int  targets [3] = '{T_START_ADDR, T_IMEM, T_VMEM};
    prepare_bridge();
    test_mode = 1'b1;
    reset_counts();
    foreach (widths[w])
      foreach (targets[t])
        for (int phase = 0; phase < 4; phase++)
          for (int position = 0; position < 13; position++)
            pulse_probe(targets[t], write, widths[w], phase, position);
    show_counts(write ? "writes against short vrst_n pulses" : "reads against short vrst_n pulses");
    test_mode = 1'b0;
  endtask

  // Pulses just under and just over one hclk period, in test_mode and in functional mode
  task automatic test_fix_pulse_width();
    real widths [2] = '{9.6, 10.4};
    prepare_bridge();
    for (int mode = 1; mode >= 0; mode--) begin
      test_mode = mode[0];
      reset_counts();
      foreach (widths[w])
        for (int write = 0; write < 2; write++)
          for (int phase = 0; phase < 4; phase++)
            for (int position = 0; position < 13; position++)
              pulse_probe(T_IMEM, write[0], widths[w], phase, position);
      show_counts($sformatf("accesses against 9.6 and 10.4 ns vrst_n pulses, test_mode %0b", mode));
    end
    test_mode = 1'b0;
  endtask

  // Accesses that start in the first hclk cycle after a vrst_n pulse ends
  task automatic test_fix_pulse_after();
    real widths  [4] = '{0.6, 1.5, 9.6, 10.4};
    real leads   [4] = '{0.35, 3.35, 6.35, 9.35};
    int  targets [3] = '{T_START_ADDR, T_IMEM, T_VMEM};
    prepare_bridge();
    test_mode = 1'b1;
    reset_counts();
    foreach (widths[w])
      foreach (targets[t])
        for (int write = 0; write < 2; write++)
          for (int phase = 0; phase < 4; phase++)
            foreach (leads[l])
              if ((phase + l) % 2 == write)
                after_probe(targets[t], write[0], 1'b0, widths[w], phase, leads[l]);
    show_counts("accesses in the first hclk cycle after a short vrst_n pulse");
    test_mode = 1'b0;
  endtask

  // A reset alone in back-to-back traffic, then an access in the first hclk cycle after it ends
  task automatic test_fix_reset_alone(bit hclk_side);
    real holds   [2] = '{50.0, 150.0};
    real leads   [2] = '{0.35, 6.35};
    int  targets [4] = '{T_START_ADDR, T_IMEM, T_VMEM, T_SCRATCH};
    real hold;
    prepare_bridge();
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      reset_counts();
      hold = holds[hclk_side ? 0 : 1];
      for (int round = 0; round < 12; round++)
        traffic_round(hclk_side, 40.45 + 37.3 * round, hold, round);
      show_counts($sformatf("traffic against a %0.0f ns %s, test_mode %0d", hold, hclk_side ? "hrst_n" : "vrst_n", mode));
      reset_counts();
      foreach (targets[t])
        for (int write = 0; write < 2; write++)
          for (int phase = 0; phase < 4; phase++)
            foreach (leads[l])
              after_probe(targets[t], write[0], hclk_side, hold, phase, leads[l]);
      show_counts($sformatf("accesses in the first hclk cycle after a %0.0f ns %s, test_mode %0d", hold,
                            hclk_side ? "hrst_n" : "vrst_n", mode));
    end
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Hand-built patterns
  // ==========================================================================

  localparam int OP_NEXT     = 0;
  localparam int OP_JUMP     = 1;
  localparam int OP_MATCH    = 6;
  localparam int OP_HALT     = 7;

  localparam int WATCH_MAX   = 256;
  localparam int RUN_MAX     = 2048;
  localparam int ORDER_MAX   = 256;
  localparam int SLOT_FILLER = -1;
  localparam int SLOT_ZERO   = -2;
  localparam int SLOT_OTHER  = -3;

  // Vector words the monitor knows, with the state maps as last written
  bit          watch_on    = 1'b0;
  int          watch_count = 0;
  int          watch_addr  [WATCH_MAX];
  logic [63:0] watch_word  [WATCH_MAX];
  logic [6:0]  watch_map   [TB_PARTS][16];

  // Runs of equal slots per partition, in order of presentation
  int          run_total   [TB_PARTS];
  int          run_id      [TB_PARTS][RUN_MAX];
  int          run_count   [TB_PARTS][RUN_MAX];
  int          run_edge    [TB_PARTS][RUN_MAX];
  logic [TB_CHANNELS-1:0] last_level  [TB_PARTS];
  logic [TB_CHANNELS-1:0] last_enable [TB_PARTS];

  // Expected vectors in order, count 0 for a held vector
  int          order_total = 0;
  int          order_addr  [ORDER_MAX];
  int          order_count [ORDER_MAX];

  // Comparator levels held by force
  logic [TB_LANES-1:0] fixed_high = '0;
  logic [TB_LANES-1:0] fixed_low  = '1;

  initial begin
    for (int part = 0; part < TB_PARTS; part++) begin
      for (int state = 0; state < 16; state++)
        watch_map[part][state] = reset_map(state);
      run_total[part]   = 0;
      last_level[part]  = '0;
      last_enable[part] = '0;
    end
  end

  function automatic logic [31:0] instruction(int op, int target, int field);
    return {4'(op), 2'b00, 10'(target), 16'(field)};
  endfunction

  // Channels 0 to 14 drive the address bits, channel 15 compares low
  function automatic logic [63:0] plain_word(int vector);
    logic [63:0] word;
    for (int channel = 0; channel < TB_CHANNELS - 1; channel++)
      word[4*channel +: 4] = 4'((vector >> channel) & 1);
    word[63:60] = 4'h2;
    return word;
  endfunction

  function automatic logic [63:0] uniform_word(int state);
    return {16{4'(state)}};
  endfunction

  task automatic put_vector(int addr, logic [63:0] word, logic [31:0] instr);
    int index;
    write32(A_IMEM + 16'(4 * addr), instr);
    for (int part = 0; part < parts_n; part++) begin
      write32(vector_addr(part, addr, 0), word[31:0]);
      write32(vector_addr(part, addr, 1), word[63:32]);
    end
    index = watch_count;
    for (int k = 0; k < watch_count; k++)
      if (watch_addr[k] == addr)
        index = k;
    if (index == watch_count && watch_count < WATCH_MAX)
      watch_count++;
    watch_addr[index] = addr;
    watch_word[index] = word;
  endtask

  task automatic put_map(int state, logic [6:0] entry);
    for (int part = 0; part < parts_n; part++) begin
      write32(part_reg(part, P_MAP + 16'(4 * state)), {25'b0, entry});
      watch_map[part][state] = entry;
    end
  endtask

  function automatic void order_add(int addr, int count);
    if (order_total < ORDER_MAX) begin
      order_addr[order_total]  = addr;
      order_count[order_total] = count;
      order_total++;
    end
  endfunction

  // Constant codes per slot at every channel, 0 low and 1 high
  task automatic force_pins(logic [1:0] code0, logic [1:0] code1);
    for (int lane = 0; lane < lanes_n; lane++) begin
      fixed_high[lane] = (lane % 2 == 0 ? code0 : code1) == E_HIGH;
      fixed_low[lane]  = (lane % 2 == 0 ? code0 : code1) == E_LOW;
    end
    force cmp_high = fixed_high;
    force cmp_low  = fixed_low;
  endtask

  task automatic release_pins();
    release cmp_high;
    release cmp_low;
  endtask

  function automatic bit shows_word(int part, int slot, logic [63:0] word, logic [TB_LANES-1:0] level,
                                    logic [TB_LANES-1:0] enable, logic [TB_LANES-1:0] strobe,
                                    logic [2*TB_LANES-1:0] tset);
    for (int channel = 0; channel < channels_n; channel++) begin
      logic [6:0] entry;
      int         lane;
      entry = watch_map[part][word[4*channel +: 4]];
      lane  = part * 2 * TB_CHANNELS + 2 * channel + slot;
      if (level[lane] != entry[0] || enable[lane] != entry[1] || strobe[lane] != entry[2] ||
          tset[2*lane +: 2] != entry[4:3])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int classify_slot(int part, int slot, logic [TB_LANES-1:0] level, logic [TB_LANES-1:0] enable,
                                       logic [TB_LANES-1:0] strobe, logic [2*TB_LANES-1:0] tset);
    bit filler;
    filler = 1'b1;
    for (int channel = 0; channel < channels_n; channel++) begin
      int lane;
      lane = part * 2 * TB_CHANNELS + 2 * channel + slot;
      if (strobe[lane] || tset[2*lane +: 2] != 2'b00 ||
          level[lane] != last_level[part][channel] || enable[lane] != last_enable[part][channel])
        filler = 1'b0;
    end
    if (filler)
      return SLOT_FILLER;
    for (int k = 0; k < watch_count; k++)
      if (shows_word(part, slot, watch_word[k], level, enable, strobe, tset))
        return watch_addr[k];
    if (shows_word(part, slot, 64'h0, level, enable, strobe, tset))
      return SLOT_ZERO;
    return SLOT_OTHER;
  endfunction

  always @(negedge vclk) begin : slot_monitor
    logic [TB_LANES-1:0]   level;
    logic [TB_LANES-1:0]   enable;
    logic [TB_LANES-1:0]   strobe;
    logic [2*TB_LANES-1:0] tset;
    level  = fmt_drive_level;
    enable = fmt_drive_enable;
    strobe = fmt_strobe_enable;
    tset   = fmt_timing_set;
    for (int part = 0; part < parts_n; part++)
      for (int slot = 0; slot < slots_n; slot++) begin
        if (watch_on) begin
          int id;
          int last;
          id   = classify_slot(part, slot, level, enable, strobe, tset);
          last = run_total[part] - 1;
          if (last >= 0 && run_id[part][last] == id)
            run_count[part][last]++;
          else if (run_total[part] < RUN_MAX) begin
            run_id[part][last + 1]    = id;
            run_count[part][last + 1] = 1;
            run_edge[part][last + 1]  = vedge;
            run_total[part]++;
          end
        end
        for (int channel = 0; channel < channels_n; channel++) begin
          last_level[part][channel]  = level[part * 2 * TB_CHANNELS + 2 * channel + slot];
          last_enable[part][channel] = enable[part * 2 * TB_CHANNELS + 2 * channel + slot];
        end
      end
  end

  task automatic watch_start();
    @(negedge vclk);
    for (int part = 0; part < parts_n; part++)
      run_total[part] = 0;
    watch_on = 1'b1;
  endtask

  task automatic watch_stop();
    @(negedge vclk);
    watch_on = 1'b0;
  endtask

  // Edge at which a partition first showed a vector, -1 if never
  function automatic int first_shown(int part, int addr);
    for (int run = 0; run < run_total[part]; run++)
      if (run_id[part][run] == addr)
        return run_edge[part][run];
    return -1;
  endfunction

  task automatic wait_shown(int addr, int limit_cycles);
    int started;
    started = vedge;
    while (first_shown(0, addr) < 0 && vedge - started < limit_cycles)
      @(negedge vclk);
    if (first_shown(0, addr) < 0)
      fail_check($sformatf("vector %0d not presented within %0d cycles", addr, limit_cycles));
  endtask

  // Each partition shows the expected vectors in order, from the first, and then only fillers.
  // With cut_ok the stream may end early, also inside a vector's repeats.
  function automatic void check_order(string what, bit cut_ok);
    for (int part = 0; part < parts_n; part++) begin
      int  next;
      int  last_vector;
      bit  ended;
      next        = 0;
      ended       = 1'b0;
      last_vector = -1;
      for (int run = 0; run < run_total[part]; run++)
        if (run_id[part][run] != SLOT_FILLER)
          last_vector = run;
      for (int run = 0; run < run_total[part]; run++) begin
        int id;
        int count;
        int shown_at;
        id       = run_id[part][run];
        count    = run_count[part][run];
        shown_at = run_edge[part][run];
        if (id == SLOT_FILLER) begin
          if (next > 0)
            ended = 1'b1;
          continue;
        end
        if (id == SLOT_ZERO) begin
          fail_check($sformatf("%s: partition %0d shows the all-zero vector word (state 0 on every channel) at vclk %0d, after %0d of %0d vectors",
                               what, part, shown_at, next, order_total));
          break;
        end
        if (id == SLOT_OTHER) begin
          fail_check($sformatf("%s: partition %0d shows a slot at vclk %0d that is neither a vector of the pattern nor a filler",
                               what, part, shown_at));
          break;
        end
        if (ended) begin
          fail_check($sformatf("%s: partition %0d shows vector %0d at vclk %0d after fillers had followed vector %0d",
                               what, part, id, shown_at, order_addr[next - 1]));
          break;
        end
        if (next >= order_total || id != order_addr[next]) begin
          string seen;
          string wanted;
          seen   = "";
          wanted = "fillers";
          for (int k = 0; k < next; k++)
            if (order_addr[k] == id)
              seen = " again";
          if (next < order_total)
            wanted = $sformatf("vector %0d", order_addr[next]);
          fail_check($sformatf("%s: partition %0d shows vector %0d at vclk %0d%s, expected %s",
                               what, part, id, shown_at, seen, wanted));
          break;
        end
        if (order_count[next] != 0 && count > order_count[next]) begin
          fail_check($sformatf("%s: partition %0d shows vector %0d %0d times from vclk %0d, expected %0d",
                               what, part, id, count, shown_at, order_count[next]));
          break;
        end
        if (order_count[next] != 0 && count < order_count[next] && !(cut_ok && run == last_vector)) begin
          fail_check($sformatf("%s: partition %0d shows vector %0d %0d times from vclk %0d, expected %0d",
                               what, part, id, count, shown_at, order_count[next]));
          break;
        end
        next++;
      end
      if (!cut_ok && next < order_total && last_vector >= 0 && run_id[part][last_vector] >= 0)
        fail_check($sformatf("%s: partition %0d ends after %0d of %0d vectors, at vector %0d",
                             what, part, next, order_total, run_id[part][last_vector]));
    end
  endfunction

  function automatic int vectors_shown(int part);
    int count;
    count = 0;
    for (int run = 0; run < run_total[part]; run++)
      if (run_id[part][run] >= 0)
        count += run_count[part][run];
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Match-wait behind a backlog
  // --------------------------------------------------------------------------

  // Vector 311 compares low on channels 1 to 15 and vector 410 compares high there. Channel 0
  // drives, low in 311 and high in 410, so that the two differ at the pins.
  localparam logic [63:0] WAIT_LOW  = {{15{4'h2}}, 4'h0};
  localparam logic [63:0] WAIT_HIGH = {{15{4'h3}}, 4'h1};

  // A single wait with the pins failing first and matching from a known edge
  task automatic single_wait_exit();
    logic [31:0] status;
    int          sample;
    int          exit_edge;
    watch_count = 0;
    write32(A_EXPECT_DELAY, 32'h1);
    put_vector(600, plain_word(600), instruction(OP_NEXT, 0, 0));
    put_vector(601, WAIT_LOW, instruction(OP_MATCH, 700, 200));
    put_vector(602, plain_word(602), instruction(OP_NEXT, 0, 0));
    put_vector(603, plain_word(603), instruction(OP_HALT, 0, 0));
    put_vector(700, plain_word(700), instruction(OP_HALT, 0, 0));
    write32(A_START_ADDR, 32'd600);
    force_pins(E_HIGH, E_HIGH);
    watch_start();
    write32(A_CTRL, 32'h1);
    wait_shown(601, 100);
    repeat (30) @(negedge vclk);
    force_pins(E_LOW, E_LOW);
    sample = vedge + 1;
    wait_stopped(1000, status);
    watch_stop();
    release_pins();

    order_total = 0;
    order_add(600, 1);
    order_add(601, 0);
    order_add(602, 1);
    order_add(603, 1);
    check_order("single match-wait", 1'b0);
    exit_edge = first_shown(0, 602);
    $display("single match-wait: matching levels sampled at vclk %0d, vector 602 at vclk %0d, %0d edges",
             sample, exit_edge, exit_edge - sample);
    if (exit_edge < 0)
      fail_check("single match-wait: vector 602 never presented");
    else if (exit_edge - sample != 14)
      fail_check($sformatf("single match-wait: exit latency %0d edges, the specification gives 14", exit_edge - sample));
    if (status[S_TIMEOUT] || !status[S_HALTED])
      fail_check($sformatf("single match-wait: STATUS 0x%03h at the end", status));
  endtask

  // 310 repeats, 311 waits with field 0, 410 waits 300 cycles and never matches. 311's pair is
  // latched at edge 0 and 410's at edge 3, so the timeout pair at 510 is latched at edge 306 and
  // presented at edge 315, which is 306 edges after 310's first presentation at edge 9.
  task automatic backlog_run(int repeats, bit load);
    logic [31:0] status;
    string       what;
    what = $sformatf("match-wait behind 310 with repeat %0d", repeats);
    write32(A_EXPECT_DELAY, 32'h1);
    if (load) begin
      watch_count = 0;
      put_vector(311, WAIT_LOW, instruction(OP_MATCH, 410, 0));
      put_vector(410, WAIT_HIGH, instruction(OP_MATCH, 510, 300));
      put_vector(411, plain_word(411), instruction(OP_NEXT, 0, 0));
      put_vector(412, plain_word(412), instruction(OP_HALT, 0, 0));
      put_vector(510, plain_word(510), instruction(OP_NEXT, 0, 0));
      put_vector(511, plain_word(511), instruction(OP_HALT, 0, 0));
    end
    put_vector(310, plain_word(310), instruction(OP_NEXT, 0, repeats));
    write32(A_START_ADDR, 32'd310);
    force_pins(E_LOW, E_LOW);
    watch_start();
    write32(A_CTRL, 32'h1);
    wait_stopped(2000, status);
    repeat (20) @(posedge vclk);
    watch_stop();
    release_pins();

    for (int part = 0; part < parts_n; part++)
      if (first_shown(part, 411) >= 0)
        fail_check($sformatf("%s: partition %0d presents vector 411 at vclk %0d, so the wait at 410 ended on 311's marked slots",
                             what, part, first_shown(part, 411)));
    order_total = 0;
    order_add(310, repeats + 1);
    order_add(311, 0);
    order_add(410, 0);
    order_add(510, 1);
    order_add(511, 1);
    check_order(what, 1'b0);
    for (int part = 0; part < parts_n; part++) begin
      int first;
      int timeout;
      first   = first_shown(part, 310);
      timeout = first_shown(part, 510);
      if (timeout < 0)
        fail_check($sformatf("%s: partition %0d never presents vector 510, the target of the timeout", what, part));
      else if (timeout - first != 306)
        fail_check($sformatf("%s: partition %0d presents 510 %0d edges after 310's first presentation, expected 306 (timeout pair latched 303 edges after 410's)",
                             what, part, timeout - first));
    end
    if (!status[S_TIMEOUT] || !status[S_HALTED] || status[S_ERROR])
      fail_check($sformatf("%s: STATUS 0x%03h, expected TIMEOUT and HALTED", what, status));
    $display("%s: 310 at vclk %0d, 510 at vclk %0d, 411 at vclk %0d, STATUS 0x%03h", what,
             first_shown(0, 310), first_shown(0, 510), first_shown(0, 411), status);
  endtask

  task automatic test_wait_backlog();
    single_wait_exit();
    for (int repeats = 0; repeats <= 5; repeats++)
      backlog_run(repeats, repeats == 0);
  endtask

  // --------------------------------------------------------------------------
  // Bridge against a vrst_n pulse, stale outcomes
  // --------------------------------------------------------------------------

  int count_stale = 0;

  localparam int          STALE_VECTOR = 37;
  localparam logic [31:0] STALE_START  = 32'h0000_02B5;
  localparam logic [31:0] STALE_WORD   = 32'h5A3C_96E1;

  // One vclk low phase lengthened by shift ns moves vclk against hclk
  real vclk_shift = 0.0;

  task automatic shift_vclk(real shift);
    vclk_shift += shift;
    @(negedge vclk);
    #1;
    vperiod = vperiod + 2.0 * shift;
    @(posedge vclk);
    #1;
    vperiod = vperiod - 2.0 * shift;
  endtask

  task automatic set_clocks(real vclk_ns, real hclk_ns);
    repeat (2) @(posedge hclk);
    vperiod = vclk_ns;
    hperiod = hclk_ns;
    repeat (4) @(posedge hclk);
  endtask

  // A write and then a read, the read's address phase in the write's last data cycle as a
  // pipelined master drives it. The read can then start in the first hclk cycle in which the
  // bridge sees the vclk side up again after a pulse.
  task automatic write_then_read(input logic [15:0] write_addr, input logic [31:0] wdata, input logic [15:0] read_addr,
                                 output access_t written, output access_t read);
    int waited;
    written.write   = 1'b1;
    written.addr    = write_addr;
    written.wdata   = wdata;
    written.rdata   = 32'h0;
    written.error   = 1'b0;
    written.aborted = 1'b0;
    read.write      = 1'b0;
    read.addr       = read_addr;
    read.wdata      = 32'h0;
    read.rdata      = 32'h0;
    read.error      = 1'b0;
    read.aborted    = 1'b0;

    // Write address phase
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = write_addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    waited     = 0;
    forever begin
      @(negedge hclk);
      if (!hrst_n || waited > 4000) begin
        written.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waited++;
      @(posedge hclk);
      #1;
    end

    // Write data phase with the read's address phase
    @(posedge hclk);
    #1;
    ahb_hwdata = wdata;
    ahb_haddr  = read_addr;
    ahb_hwrite = 1'b0;
    waited     = 0;
    while (!written.aborted) begin
      @(negedge hclk);
      if (!hrst_n || waited > 4000) begin
        written.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        written.error = ahb_hresp === 1'b1;
        break;
      end
      waited++;
      @(posedge hclk);
      #1;
    end

    // Read data phase
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    waited     = 0;
    read.aborted = written.aborted;
    while (!read.aborted) begin
      @(negedge hclk);
      if (!hrst_n || waited > 4000) begin
        read.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read.error = ahb_hresp === 1'b1;
        read.rdata = ahb_hrdata;
        break;
      end
      waited++;
      @(posedge hclk);
      #1;
    end
  endtask

  // START_ADDR read, then a write to the read-only FLOG_COUNT and an instruction read. The pulse
  // starts offset ns after the first read ends.
  task automatic stale_read_probe(real width, real offset, int give_up);
    access_t     first;
    access_t     middle;
    access_t     last;
    bit          started;
    bit          done;
    string       what;
    logic [31:0] data;

    what = $sformatf("%0.1f ns vrst_n pulse %0.2f ns after the START_ADDR read (test_mode %0b, hclk %0.0f ns, vclk shifted %0.0f ns)",
                     width, offset, test_mode, hperiod, vclk_shift);
    write32(A_START_ADDR, STALE_START);
    started = 1'b0;
    done    = 1'b0;
    fork
      begin
        timed_access(1'b0, A_START_ADDR, 32'h0, first);
        started = 1'b1;
        write_then_read(A_FLOG_COUNT, 32'h155, A_IMEM + 16'(4 * STALE_VECTOR), middle, last);
        done = 1'b1;
      end
      begin
        wait (started);
        #(offset);
        pulse_reset(1'b0, width);
        guard_stall(done, $realtime, give_up);
      end
    join

    if (stall_seen) begin
      recover_stall(what, give_up);
      return;
    end
    if (first.error || first.aborted || (first.rdata & 32'h3FF) !== STALE_START)
      fail_check($sformatf("%s: START_ADDR read before the pulse gave %s 0x%08h", what,
                           first.error ? "ERROR" : "OKAY", first.rdata));
    if (middle.aborted)
      fail_check($sformatf("%s: FLOG_COUNT write got no answer", what));
    if (last.aborted)
      fail_check($sformatf("%s: instruction read got no answer", what));
    else if (last.error)
      count_error++;
    else if (last.rdata === STALE_WORD)
      count_okay++;
    else begin
      string source;
      source = "";
      if ((last.rdata & 32'h3FF) === STALE_START)
        source = " (the START_ADDR read's data)";
      count_stale++;
      fail_check($sformatf("%s: instruction read answered OKAY with 0x%08h, the word is 0x%08h%s", what, last.rdata,
                           STALE_WORD, source));
    end

    // Next access
    wait_vclk_ready();
    expect_read(A_IMEM + 16'(4 * STALE_VECTOR), STALE_WORD, 32'hFFFF_FFFF, {what, ", instruction read after the pulse"});
    read32(A_FLOG_COUNT, data);
    if (data[9:0] !== 10'h0)
      fail_check($sformatf("%s: FLOG_COUNT reads %0d after a write to it", what, data[9:0]));
  endtask

  task automatic test_bridge_stale_read();
    real widths      [7] = '{1.0, 1.5, 2.0, 3.0, 5.0, 8.0, 12.0};
    real test_widths [4] = '{5.0, 10.0, 20.0, 40.0};
    real functional;

    write32(A_IMEM + 16'(4 * STALE_VECTOR), STALE_WORD);

    count_stale = 0;
    reset_counts();
    foreach (widths[w])
      for (int step = 0; step <= 120; step++)
        stale_read_probe(widths[w], 20.0 + 0.5 * step, BRIDGE_GIVE_UP);
    $display("functional mode: instruction read %0d times ERROR, %0d times OKAY with the word, %0d times OKAY with other data, %0d stalls",
             count_error, count_okay, count_stale, count_stalled);

    // test_mode with scan_en low and both clocks at 40 ns, at four phases of vclk against hclk
    functional = vperiod;
    set_clocks(40.0, 40.0);
    test_mode   = 1'b1;
    count_stale = 0;
    reset_counts();
    for (int phase = 0; phase < 4; phase++) begin
      foreach (test_widths[w])
        for (int step = 0; step <= 16; step++)
          stale_read_probe(test_widths[w], 100.0 + 10.0 * step, 4 * BRIDGE_GIVE_UP);
      shift_vclk(10.0);
    end
    $display("test_mode, 40 ns clocks: instruction read %0d times ERROR, %0d times OKAY with the word, %0d times OKAY with other data, %0d stalls",
             count_error, count_okay, count_stale, count_stalled);
    test_mode = 1'b0;
    set_clocks(functional, 10.0);
  endtask

  // Write to partition 0's MASK with the pulse starting offset ns after an hclk edge. The address
  // phase starts seven hclk periods and 1 ns after that edge.
  task automatic stale_write_probe(real width, real offset, int give_up);
    access_t     access;
    logic [31:0] value;
    logic [31:0] seen;
    bit          done;
    string       what;

    value = (fresh_value() & 32'hFFFF) | 32'h1;
    what  = $sformatf("MASK write, %0.2f ns vrst_n pulse starting %0.2f ns from the address phase (test_mode %0b, hclk %0.0f ns, vclk shifted %0.0f ns)",
                      width, offset - 7.0 * hperiod - 1.0, test_mode, hperiod, vclk_shift);
    @(posedge hclk);
    done = 1'b0;
    fork
      begin
        repeat (6) @(posedge hclk);
        timed_access(1'b1, part_reg(0, P_MASK), value, access);
        done = 1'b1;
      end
      begin
        #(offset);
        pulse_reset(1'b0, width);
        guard_stall(done, $realtime, give_up);
      end
    join

    if (stall_seen) begin
      recover_stall(what, give_up);
      return;
    end
    wait_vclk_ready();
    read32(part_reg(0, P_MASK), seen);
    if (access.aborted)
      fail_check($sformatf("%s: no answer", what));
    else if (access.error) begin
      count_error++;
      if (seen[15:0] !== 16'h0)
        fail_check($sformatf("%s: answered ERROR, but MASK reads 0x%04h (written 0x%04h, reset value 0)",
                             what, seen[15:0], value[15:0]));
    end else begin
      count_okay++;
      if (seen[15:0] !== value[15:0])
        fail_check($sformatf("%s: answered OKAY, but MASK reads 0x%04h (written 0x%04h)", what, seen[15:0], value[15:0]));
    end
  endtask

  task automatic test_bridge_stale_write();
    real widths [3] = '{1.0, 2.0, 3.0};
    real functional;

    reset_counts();
    foreach (widths[w])
      for (int step = 0; step <= 280; step++)
        stale_write_probe(widths[w], 11.0 + 0.25 * step, BRIDGE_GIVE_UP);
    $display("functional mode: MASK write %0d times ERROR, %0d times OKAY, %0d stalls", count_error, count_okay, count_stalled);

    // test_mode with scan_en low and both clocks at 40 ns, at four phases of vclk against hclk
    functional = vperiod;
    set_clocks(40.0, 40.0);
    test_mode = 1'b1;
    reset_counts();
    for (int phase = 0; phase < 4; phase++) begin
      foreach (widths[w])
        for (int step = 0; step <= 40; step++)
          stale_write_probe(widths[w], 161.0 + 4.0 * step, 4 * BRIDGE_GIVE_UP);
      shift_vclk(10.0);
    end
    $display("test_mode, 40 ns clocks: MASK write %0d times ERROR, %0d times OKAY, %0d stalls", count_error, count_okay, count_stalled);
    test_mode = 1'b0;
    set_clocks(functional, 10.0);
    write32(part_reg(0, P_MASK), 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Fail log across MBIST
  // --------------------------------------------------------------------------

  // Vector 0 is a next and vector 1 jumps back with repeat 1, both comparing low everywhere.
  // Slot 0 fails on every channel and slot 1 matches, which gives one record a cycle.
  task automatic flog_mbist_run(int delay, string what);
    logic [31:0] status;
    logic [31:0] data;
    bit          done;
    bit          failed;
    int          started;
    int          nonzero;
    int          first_nonzero;

    write32(A_EXPECT_DELAY, 32'(delay));
    put_vector(0, uniform_word(2), instruction(OP_NEXT, 0, 0));
    put_vector(1, uniform_word(2), instruction(OP_JUMP, 0, 1));
    write32(A_START_ADDR, 32'h0);
    force_pins(E_HIGH, E_LOW);
    write32(A_CTRL, 32'h1);
    started = vedge;
    repeat (100) @(posedge vclk);
    read32(A_FLOG_COUNT, data);
    if (data[9:0] < 10'd40)
      fail_check($sformatf("%s: only %0d records logged before MBIST", what, data[9:0]));
    while (vedge - started < 150)
      @(posedge vclk);
    #1.3;
    mbist_en   = 1'b1;
    mbist_rise = vedge;

    // During MBIST, once the stopped pattern has drained
    repeat (100) @(posedge vclk);
    read_status(status);
    if (!status[S_STOPPED])
      fail_check($sformatf("%s: STATUS 0x%03h 100 cycles into MBIST, STOPPED not set", what, status));
    if (status[S_OVERFLOW])
      fail_check($sformatf("%s: STATUS 0x%03h during MBIST, FLOG_OVERFLOW set", what, status));
    expect_read(A_FLOG_COUNT, 32'h0, 32'h3FF, {what, ": FLOG_COUNT during MBIST"});
    expect_read(A_FLOG_LOST, 32'h0, 32'hFFFF_FFFF, {what, ": FLOG_LOST during MBIST"});

    run_mbist(20000, done, failed);
    if (!done)
      fail_check($sformatf("%s: mbist_done not set", what));
    if (failed)
      fail_check($sformatf("%s: mbist_fail set on fault-free SRAMs", what));
    mbist_en = 1'b0;
    repeat (20) @(posedge vclk);
    release_pins();
    watch_count = 0;

    // After MBIST
    wait_stopped(200, status);
    if (status[S_OVERFLOW])
      fail_check($sformatf("%s: STATUS 0x%03h after MBIST, FLOG_OVERFLOW set", what, status));
    expect_read(A_FLOG_COUNT, 32'h0, 32'h3FF, {what, ": FLOG_COUNT after MBIST"});
    expect_read(A_FLOG_LOST, 32'h0, 32'hFFFF_FFFF, {what, ": FLOG_LOST after MBIST"});
    nonzero       = 0;
    first_nonzero = -1;
    for (int record = 0; record < TB_RECORDS; record++) begin
      bit dirty;
      dirty = 1'b0;
      for (int word = 0; word < words_n; word++) begin
        read32(A_FLOG + 16'(16 * record + 4 * word), data);
        if (data !== 32'h0)
          dirty = 1'b1;
      end
      if (dirty) begin
        nonzero++;
        if (first_nonzero < 0)
          first_nonzero = record;
      end
    end
    if (nonzero > 0)
      fail_check($sformatf("%s: %0d fail log records hold data after MBIST, the first at record %0d", what, nonzero, first_nonzero));
  endtask

  task automatic test_mbist_flog();
    flog_mbist_run(0, "expect delay 1");
    flog_mbist_run(15, "expect delay 16, more failing slots in flight than the queue holds");
  endtask

  // --------------------------------------------------------------------------
  // MBIST entered as a pattern starts
  // --------------------------------------------------------------------------

  localparam int STRAIGHT_LENGTH = 160;

  task automatic load_straight();
    order_total = 0;
    for (int vector = 0; vector < STRAIGHT_LENGTH; vector++) begin
      int repeats;
      repeats = (vector % 7 == 6) ? 2 : 0;
      put_vector(vector, plain_word(vector), instruction(OP_NEXT, 0, repeats));
      order_add(vector, repeats + 1);
    end
    put_vector(STRAIGHT_LENGTH, plain_word(STRAIGHT_LENGTH), instruction(OP_HALT, 0, 0));
    order_add(STRAIGHT_LENGTH, 1);
    write32(A_START_ADDR, 32'h0);
  endtask

  // mbist_en rises 1 ns after the given vclk edge after the START write's OKAY
  task automatic straight_mbist_run(int cycles);
    logic [31:0] status;
    bit          done;
    bit          failed;
    string       what;
    what = $sformatf("MBIST entered %0d vclk cycles after START", cycles);
    watch_count = 0;
    load_straight();
    watch_start();
    write32(A_CTRL, 32'h1);
    repeat (cycles) @(posedge vclk);
    #1.0;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    run_mbist(20000, done, failed);
    if (!done || failed)
      fail_check($sformatf("%s: mbist_done %b, mbist_fail %b", what, done, failed));
    mbist_en = 1'b0;
    repeat (20) @(posedge vclk);
    wait_stopped(200, status);
    watch_stop();
    check_order(what, 1'b1);
    $display("%s: %0d vectors presented before the stop", what, vectors_shown(0));
  endtask

  // Vectors 0 to 3, a wait at 4, then 5 to 12 and a halt at 13. The pins match from a known
  // edge and MBIST is entered some cycles after it. MBIST is left 100 cycles later, before the
  // march ends, to keep the run short, so the memories are loaded again for each run.
  task automatic exit_mbist_run(int cycles);
    logic [31:0] status;
    int          sample;
    string       what;
    what = $sformatf("MBIST entered %0d cycles after the matching levels were sampled", cycles);
    watch_count = 0;
    order_total = 0;
    for (int vector = 0; vector < 14; vector++) begin
      if (vector == 4)
        put_vector(vector, WAIT_LOW, instruction(OP_MATCH, 20, 400));
      else
        put_vector(vector, plain_word(vector), instruction(vector == 13 ? OP_HALT : OP_NEXT, 0, 0));
      order_add(vector, vector == 4 ? 0 : 1);
    end
    put_vector(20, plain_word(20), instruction(OP_HALT, 0, 0));
    write32(A_START_ADDR, 32'h0);
    force_pins(E_HIGH, E_HIGH);
    watch_start();
    write32(A_CTRL, 32'h1);
    wait_shown(4, 100);
    repeat (20) @(negedge vclk);
    force_pins(E_LOW, E_LOW);
    sample = vedge + 1;
    while (vedge < sample + cycles)
      @(posedge vclk);
    #1.0;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    repeat (100) @(posedge vclk);
    #2.3;
    mbist_en = 1'b0;
    repeat (20) @(posedge vclk);
    wait_stopped(200, status);
    watch_stop();
    release_pins();
    check_order(what, 1'b1);
    $display("%s: %0d vectors presented, vector 5 at vclk %0d, sampled at vclk %0d", what, vectors_shown(0),
             first_shown(0, 5), sample);
  endtask

  task automatic test_mbist_start();
    straight_mbist_run(1);
    straight_mbist_run(2);
    for (int cycles = 0; cycles <= 14; cycles++)
      exit_mbist_run(cycles);
  endtask

  // --------------------------------------------------------------------------
  // EXPECT_DELAY written as a pattern ends
  // --------------------------------------------------------------------------

  localparam int DELAY_FIRST = 40;
  localparam int DELAY_SLOTS = 21;

  // With both slots failing, the fail log queue fills and STATUS.STOPPED waits for it to drain.
  // With slot 0 alone failing, the queue stays short and the write is accepted sooner.
  task automatic delay_change_run(real lead, bit both_slots);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] lost;
    logic [31:0] word3;
    logic [31:0] cycle;
    logic [31:0] last_cycle;
    bit          error;
    bit          aborted;
    int          refused;
    int          accepted;
    int          wrong;
    int          first_wrong;
    int          stored;
    int          failing;
    string       what;

    failing = both_slots ? DELAY_SLOTS : (DELAY_SLOTS + 1) / 2;
    what    = $sformatf("EXPECT_DELAY 15 written from %0.1f ns after START, %0s failing", lead,
                        both_slots ? "both slots" : "slot 0");
    write32(A_EXPECT_DELAY, 32'h0);
    write32(A_START_ADDR, 32'(DELAY_FIRST));
    force_pins(E_HIGH, both_slots ? E_HIGH : E_LOW);
    watch_start();
    write32(A_CTRL, 32'h1);
    #(lead);
    refused = 0;
    forever begin
      ahb_access(1'b1, A_EXPECT_DELAY, 32'hF, 3'd2, data, error, aborted);
      if (aborted) begin
        fail_check($sformatf("%s: write got no answer", what));
        break;
      end
      if (!error) begin
        accepted = vedge;
        break;
      end
      refused++;
      if (refused > 400) begin
        fail_check($sformatf("%s: still refused after %0d writes", what, refused));
        break;
      end
    end
    repeat (40) @(posedge vclk);
    wait_stopped(200, status);
    watch_stop();
    release_pins();
    if (refused == 0)
      fail_check($sformatf("%s: the first write was accepted, so it did not meet the end of the pattern", what));
    expect_read(A_EXPECT_DELAY, 32'hF, 32'hF, {what, ": EXPECT_DELAY"});

    // Counters
    wrong       = 0;
    first_wrong = -1;
    for (int part = 0; part < parts_n; part++)
      for (int channel = 0; channel < channels_n; channel++) begin
        read32(part_reg(part, P_COUNT + 16'(4 * channel)), data);
        if (data[15:0] != 16'(failing)) begin
          if (wrong == 0)
            first_wrong = int'(data[15:0]);
          wrong++;
        end
      end
    if (wrong > 0)
      fail_check($sformatf("%s: %0d fail counters differ from %0d, the first reads %0d", what, wrong, failing, first_wrong));

    // Each failing slot logged once
    read32(A_FLOG_COUNT, data);
    read32(A_FLOG_LOST, lost);
    stored = int'(data[9:0]);
    if (stored + int'(lost) != failing)
      fail_check($sformatf("%s: FLOG_COUNT %0d + FLOG_LOST %0d = %0d, expected %0d", what, stored, lost,
                           stored + int'(lost), failing));
    last_cycle = 32'h0;
    for (int record = 0; record < stored; record++) begin
      read32(A_FLOG + 16'(16 * record + 8), cycle);
      read32(A_FLOG + 16'(16 * record + 12), word3);
      if (int'(word3[25:16]) < DELAY_FIRST || int'(word3[25:16]) >= DELAY_FIRST + DELAY_SLOTS)
        fail_check($sformatf("%s: record %0d holds vector %0d", what, record, word3[25:16]));
      if (record > 0 && (cycle < last_cycle || (cycle == last_cycle && !word3[26])))
        fail_check($sformatf("%s: record %0d (cycle %0d slot %0d) repeats or precedes the one before it (cycle %0d)",
                             what, record, cycle, word3[26], last_cycle));
      last_cycle = cycle;
    end
    $display("%s: %0d writes refused, accepted write ended %0d cycles after the last vector, %0d counters wrong, %0d records and %0d lost",
             what, refused, accepted - first_shown(0, DELAY_FIRST) - (DELAY_SLOTS - 1) / 2, wrong, stored, lost);
  endtask

  task automatic test_delay_change();
    put_map(2, 7'h0C);
    for (int vector = DELAY_FIRST; vector < DELAY_FIRST + DELAY_SLOTS; vector++)
      put_vector(vector, uniform_word(2),
                 instruction(vector == DELAY_FIRST + DELAY_SLOTS - 1 ? OP_HALT : OP_NEXT, 0, 0));
    for (int lead = 0; lead <= 40; lead++)
      delay_change_run(2.5 * lead, 1'b1);
    for (int lead = 0; lead <= 40; lead++)
      delay_change_run(2.5 * lead, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // MBIST left after the march and in mid-march
  // --------------------------------------------------------------------------

  // mbist_done must be low after the fourth vclk edge that samples mbist_en low. The
  // partitions' flags fall one edge before the top controller's, so only this bound sees a
  // partition that keeps its flag in the done state.
  localparam int DONE_FALL_EDGES   = 4;
  localparam int EXIT_MARCH_CYCLES = 120;
  localparam int EXIT_VECTOR       = 1000;

  int exit_earliest = 0;

  // mbist_en falls here; the caller has placed this 1 ns after a vclk edge
  task automatic leave_mbist(bit done_expected, string what);
    int edges;
    mbist_en = 1'b0;
    edges    = 0;
    do begin
      @(posedge vclk);
      edges++;
      @(negedge vclk);
      if (!done_expected && mbist_done !== 1'b0)
        fail_check($sformatf("%s: mbist_done high after a march left early", what));
    end while (mbist_done !== 1'b0 && edges < 20);
    if (done_expected && edges > DONE_FALL_EDGES)
      fail_check($sformatf("%s: mbist_done fell %0d vclk edges after mbist_en, at most %0d allowed",
                           what, edges, DONE_FALL_EDGES));
    if (done_expected)
      $display("%s: mbist_done fell %0d vclk edges after mbist_en", what, edges);
  endtask

  // A vector write from start_ns after the fall of mbist_en, again after every ERROR, until
  // one is answered OKAY; the read back must give the last value.
  task automatic write_at_exit(int part, int vector, real start_ns, string what);
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          attempts;
    int          fell;
    fell = vedge;
    #(start_ns);
    attempts = 0;
    do begin
      value = fresh_value();
      ahb_access(1'b1, vector_addr(part, vector, 0), value, 3'd2, data, error, aborted);
      attempts++;
    end while (error && !aborted && attempts < 40);
    if (error || aborted) begin
      fail_check($sformatf("%s: vector write still refused %0d attempts after MBIST", what, attempts));
      return;
    end
    if (exit_earliest == 0 || vedge - fell < exit_earliest)
      exit_earliest = vedge - fell;
    expect_read(vector_addr(part, vector, 0), value, 32'hFFFF_FFFF, what);
  endtask

  // A whole march, left with a vector write on the way
  task automatic done_exit_run(int run, real start_ns);
    bit    done;
    bit    failed;
    bit    dropped;
    string what;
    what = $sformatf("march %0d", run);
    @(posedge vclk);
    #1.0;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    run_mbist(20000, done, failed);
    if (!done || failed)
      fail_check($sformatf("%s: mbist_done %b, mbist_fail %b", what, done, failed));

    // Held while mbist_en stays high
    dropped = 1'b0;
    repeat (64) begin
      @(negedge vclk);
      dropped |= (mbist_done !== 1'b1);
    end
    if (dropped)
      fail_check($sformatf("%s: mbist_done fell while mbist_en was high", what));
    expect_read(A_STATUS, 32'h080, 32'h180, $sformatf("%s: STATUS MBIST bits before the exit", what));

    @(posedge vclk);
    #1.0;
    fork
      leave_mbist(1'b1, what);
      write_at_exit(run % parts_n, EXIT_VECTOR + run, start_ns, $sformatf("%s: vector written at the exit", what));
    join
    expect_read(A_STATUS, 32'h000, 32'h180, $sformatf("%s: STATUS MBIST bits after the exit", what));
  endtask

  // mbist_en falls in mid-march and a vector write starts start_ns later. Over the sweep the
  // first write that the top accepts meets the partition's hold-off at every phase of vclk
  // and hclk.
  task automatic early_exit_run(int step, real start_ns);
    string what;
    what = $sformatf("exit %0d, write %0.1f ns after mbist_en fell", step, start_ns);
    @(posedge vclk);
    #1.0;
    mbist_en   = 1'b1;
    mbist_rise = vedge;
    repeat (EXIT_MARCH_CYCLES) @(posedge vclk);
    #1.0;
    fork
      leave_mbist(1'b0, what);
      write_at_exit(step % parts_n, EXIT_VECTOR + 8 + step % 16, start_ns, what);
    join
    repeat (8) @(posedge vclk);
  endtask

  // A write against MBIST entry, with the exit a few cycles later. The write is either refused
  // or carried out before the BIST takes the banks, and the march is left before its first
  // element reaches the word, so an OKAY write must read back and an ERROR write must leave
  // the earlier value.
  task automatic held_exit_run(real entry_ns, int cycles);
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    logic [15:0] addr;
    string       what;
    what    = $sformatf("write against an entry at %0.1f ns, exit after %0d cycles", entry_ns, cycles);
    addr    = vector_addr(0, EXIT_VECTOR + 2, 1);
    earlier = fresh_value();
    value   = fresh_value();
    write32(addr, earlier);
    fork
      ahb_access(1'b1, addr, value, 3'd2, data, error, aborted);
      begin
        @(posedge hclk);
        #(entry_ns);
        mbist_en   = 1'b1;
        mbist_rise = vedge;
        repeat (cycles) @(posedge vclk);
        #1.0;
        leave_mbist(1'b0, what);
      end
    join
    repeat (8) @(posedge vclk);
    if (aborted)
      fail_check($sformatf("%s: no answer", what));
    else
      expect_read(addr, error ? earlier : value, 32'hFFFF_FFFF, $sformatf("%s (%s)", what, error ? "ERROR" : "OKAY"));
  endtask

  task automatic test_mbist_exit();
    real entry_ns [5] = '{31.0, 35.0, 39.0, 43.0, 47.0};

    // Done flag at the exit and in a second march
    done_exit_run(1, 0.0);
    repeat (16) @(posedge vclk);
    done_exit_run(2, 3.0);

    // Write against the exit in mid-march, in 2 ns steps over five hclk periods
    exit_earliest = 0;
    for (int step = 0; step < 25; step++)
      early_exit_run(step, 2.0 * step);
    $display("earliest vector write answered OKAY %0d vclk edges after mbist_en fell", exit_earliest);

    // Write against the entry, exit soon after
    foreach (entry_ns[i])
      for (int cycles = 3; cycles <= 14; cycles++)
        held_exit_run(entry_ns[i], cycles);
  endtask

  // ==========================================================================
  // MBIST entry against vector accesses
  // ==========================================================================

  // Bank word 255 (vectors 1022 and 1023) is the last that the march's first element writes,
  // so an exit ACCESS_EXIT_CYCLES after the rise leaves it untouched.
  localparam int  ACCESS_EXIT_CYCLES = 200;
  localparam real ACCESS_LEAD_NS     = 20.0;
  localparam real ACCESS_SPAN_NS     = 200.0;
  localparam int  ACCESS_STEPS_MAX   = 64;

  // One hclk cycle over the longest plain access measured, for a phase of the
  // crossing that the measurement did not meet
  localparam int  ACCESS_MARGIN_CYCLES = 1;

  // Longest plain vector access, in hclk cycles from the start of the address phase to the
  // end of the data phase
  int  vector_limit = 0;
  real vclk_rose_at = 0.0;

  always @(posedge vclk) vclk_rose_at = $realtime;

  task automatic timed_vector(bit write, logic [15:0] addr, logic [31:0] wdata, output access_t access,
                              output int cycles);
    real started;
    fork
      timed_access(write, addr, wdata, access);
      begin
        @(posedge hclk);
        started = $realtime;
      end
    join
    cycles = hclk_cycles(started, access.end_at);
  endtask

  // Writes and reads over all partitions, each begun 0 to 11 hclk cycles after the last, so
  // that the address phase meets vclk in every phase that recurs
  task automatic measure_vector_time();
    access_t     access;
    int          cycles;
    int          shortest;
    logic [15:0] addr;
    logic [31:0] value;
    vector_limit = 0;
    shortest     = 1000;
    for (int gap = 0; gap < 12; gap++)
      for (int write = 1; write >= 0; write--) begin
        addr  = vector_addr(gap % parts_n, 1000 + gap, gap % 2);
        value = 32'h5A00_0000 | 32'(gap);
        repeat (gap) @(posedge hclk);
        timed_vector(write[0], addr, value, access, cycles);
        if (access.error || access.aborted)
          fail_check($sformatf("plain vector %s at 0x%04h got %s", write ? "write" : "read", addr,
                               access.aborted ? "no answer" : "ERROR"));
        else if (!write && access.rdata !== value)
          fail_check($sformatf("plain vector read at 0x%04h gave 0x%08h, written 0x%08h", addr, access.rdata, value));
        if (cycles > vector_limit)
          vector_limit = cycles;
        if (cycles < shortest)
          shortest = cycles;
      end
    $display("plain vector accesses take %0d to %0d hclk cycles from the address phase to the end of the data phase",
             shortest, vector_limit);
  endtask

  // Known words of every partition, checked 0 after a whole march
  int sample_vectors [4] = '{0, 300, 641, 1021};

  task automatic fill_samples();
    for (int part = 0; part < parts_n; part++)
      foreach (sample_vectors[i])
        write32(vector_addr(part, sample_vectors[i], i % 2), 32'hC3A5_0000 | 32'(16 * part + i));
  endtask

  task automatic check_samples(string what);
    for (int part = 0; part < parts_n; part++)
      foreach (sample_vectors[i])
        expect_read(vector_addr(part, sample_vectors[i], i % 2), 32'h0, 32'hFFFF_FFFF,
                    $sformatf("%s, vector %0d of partition %0d", what, sample_vectors[i], part));
  endtask

  // One vector access with mbist_en rising step vclk periods after ACCESS_LEAD_NS before the
  // address phase. The rise is moved to at least 0.5 ns from a rising vclk edge, so that the
  // edge that samples it is the same in every simulator. MBIST is left early, or after
  // mbist_done when march is set.
  task automatic access_entry_run(bit write, int step, bit march, output bit error, output int cycles,
                                  output real offset);
    logic [15:0] addr;
    logic [31:0] earlier;
    logic [31:0] value;
    access_t     access;
    real         phase_at;
    bit          done;
    bit          failed;
    string       what;

    addr    = vector_addr(step % parts_n, 1022 + (step / 2) % 2, step % 2);
    earlier = fresh_value() | 32'h1;
    value   = fresh_value() | 32'h2;
    write32(addr, earlier);
    if (march)
      fill_samples();
    what = $sformatf("%s step %0d%s", write ? "write" : "read", step, march ? ", whole march" : "");

    // The address phase begins 1 ns after the fourth hclk edge from here
    align_phase(0);
    phase_at = $realtime + 4.0 * hperiod + 1.0;
    fork
      begin
        repeat (3) @(posedge hclk);
        timed_vector(write, addr, value, access, cycles);
      end
      begin
        #(phase_at - $realtime - ACCESS_LEAD_NS + step * vperiod);
        if ($realtime - vclk_rose_at < 0.5)
          #0.5;
        else if (vclk_rose_at + vperiod - $realtime < 0.5)
          #1.0;
        mbist_en   = 1'b1;
        mbist_rise = vedge;
        offset     = $realtime - phase_at;
        if (march) begin
          run_mbist(20000, done, failed);
          if (!done || failed)
            fail_check($sformatf("%s: mbist_done %b, mbist_fail %b", what, done, failed));
        end else begin
          repeat (ACCESS_EXIT_CYCLES) @(posedge vclk);
        end
        @(posedge vclk);
        #1.0;
        leave_mbist(march, what);
      end
    join
    error = access.error;

    $display("%s mbist_en %7.2f ns from the address phase: %s %2d hclk cycles%s", write ? "write" : "read ",
             offset, access.aborted ? "none " : access.error ? "ERROR" : "OKAY ", cycles, march ? ", whole march" : "");
    if (access.aborted)
      fail_check($sformatf("%s: no answer", what));
    else if (cycles > vector_limit + ACCESS_MARGIN_CYCLES)
      fail_check($sformatf("%s: answered after %0d hclk cycles, plain accesses take at most %0d", what, cycles, vector_limit));
    if (!write && !access.aborted && !access.error && access.rdata !== earlier)
      fail_check($sformatf("%s: OKAY read gave 0x%08h, stored 0x%08h", what, access.rdata, earlier));

    // Contents after the exit
    repeat (20) @(posedge vclk);
    if (march) begin
      expect_read(addr, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: the word after MBIST", what));
      check_samples($sformatf("%s: after MBIST", what));
    end else begin
      expect_read(addr, (write && !access.error && !access.aborted) ? value : earlier, 32'hFFFF_FFFF,
                  $sformatf("%s: the word after an early exit", what));
    end
  endtask

  // The rise is swept from ACCESS_LEAD_NS before to ACCESS_SPAN_NS after the address phase.
  // Without every_march, whole marches are run again at the ERROR step and the two OKAY steps
  // next to it, where the access comes closest to the BIST.
  task automatic access_sweep(bit write, bit every_march);
    bit  error [ACCESS_STEPS_MAX];
    int  cycles;
    real offset;
    int  steps;
    int  edge_step;

    steps = int'($floor((ACCESS_LEAD_NS + ACCESS_SPAN_NS) / vperiod)) + 1;
    for (int step = 0; step < steps; step++)
      access_entry_run(write, step, every_march, error[step], cycles, offset);
    if (every_march)
      return;

    edge_step = -1;
    for (int step = 1; step < steps; step++)
      if (error[step - 1] && !error[step]) begin
        edge_step = step;
        break;
      end
    if (edge_step < 0) begin
      fail_check($sformatf("%s sweep: no ERROR step followed by an OKAY one", write ? "write" : "read"));
      return;
    end
    for (int step = edge_step - 1; step <= edge_step + 1 && step < steps; step++)
      access_entry_run(write, step, 1'b1, error[step], cycles, offset);
  endtask

  // MBIST entered while a vector read of a known word is on its way to partition 0, then left
  // in mid-march. At every entry time the read must end within the plain access time, with
  // ERROR or with the word as stored before MBIST, because no vector access waits for the BIST.
  task automatic mbist_entry_race();
    real         entry_ns [9] = '{23.0, 27.0, 31.0, 35.0, 39.0, 43.0, 47.0, 51.0, 55.0};
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] status;
    access_t     access;
    int          cycles;
    real         started;
    string       what;

    addr = vector_addr(0, 9, 0);
    wait_stopped(200, status);
    measure_vector_time();
    foreach (entry_ns[i]) begin
      what  = $sformatf("vector read against MBIST entry at %0.1f ns", entry_ns[i]);
      value = fresh_value() | 32'h1;
      write32(addr, value);
      fork
        begin
          fork
            timed_access(1'b0, addr, 32'h0, access);
            begin
              @(posedge hclk);
              started = $realtime;
            end
          join
        end
        begin
          @(posedge hclk);
          #(entry_ns[i]);
          mbist_en   = 1'b1;
          mbist_rise = vedge;
          repeat (100) @(posedge vclk);
          #2.3;
          mbist_en = 1'b0;
        end
      join
      cycles = hclk_cycles(started, access.end_at);
      $display("%s: %s after %0d hclk cycles", what, access.aborted ? "no answer" : access.error ? "ERROR" : "OKAY", cycles);
      if (access.aborted)
        fail_check($sformatf("%s: no answer", what));
      else if (cycles > vector_limit + ACCESS_MARGIN_CYCLES)
        fail_check($sformatf("%s: answered after %0d hclk cycles, plain accesses take at most %0d", what, cycles, vector_limit));
      if (!access.aborted && !access.error && access.rdata !== value)
        fail_check($sformatf("%s: OKAY with 0x%08h, stored 0x%08h", what, access.rdata, value));
      repeat (20) @(posedge vclk);
    end
  endtask

  task automatic test_mbist_access(bit every_march);
    logic [31:0] status;
    wait_stopped(200, status);
    measure_vector_time();
    access_sweep(1'b0, every_march);
    access_sweep(1'b1, every_march);

    // Instruction and fail log accesses after the sweep
    expect_read(A_IMEM + 16'h4, 32'h0, 32'h0, "instruction read after the sweep");
    expect_read(A_FLOG + 16'h10, 32'h0, 32'h0, "fail log read after the sweep");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, vclk %0.2f ns", test_name, vperiod);
    reset_all();
    case (test_name)
      "workload":    test_workload();
      "short":       test_short();
      "match":       test_match();
      "flow":        test_flow();
      "flog":        test_flog();
      "random":      test_random();
      "vreset":      test_vreset();
      "hreset":      test_hreset();
      "loadback":    test_loadback();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "eco_invert_each": test_config_sweep("eco_invert_each");
      "eco_mask_each":   test_config_sweep("eco_mask_each");
      "eco_masked":      test_eco_masked();
      "eco_invert":      test_eco_invert();
      "eco_return":      test_eco_return();
      "eco_access":      test_eco_access();
      "eco_resets":      test_eco_resets();
      "fix_pulse_read":  test_fix_pulse(1'b0);
      "fix_pulse_write": test_fix_pulse(1'b1);
      "fix_pulse_width": test_fix_pulse_width();
      "fix_pulse_after": test_fix_pulse_after();
      "fix_vreset":      test_fix_reset_alone(1'b0);
      "fix_hreset":      test_fix_reset_alone(1'b1);
      "wait_backlog":       test_wait_backlog();
      "bridge_stale_read":  test_bridge_stale_read();
      "bridge_stale_write": test_bridge_stale_write();
      "mbist_flog":         test_mbist_flog();
      "mbist_start":        test_mbist_start();
      "delay_change":       test_delay_change();
      "mbist_exit":         test_mbist_exit();
      "mbist_access":       test_mbist_access(1'b0);
      "mbist_access_full":  test_mbist_access(1'b1);
      default:       fail_check($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
