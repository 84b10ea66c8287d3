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
    forever #5.0 hclk = ~hclk;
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

  task automatic load_image(string name);
    string path;
    for (int i = 0; i < IMAGE_WORDS; i++)
      image[i] = '0;
    path = {"tests/cases/", name, ".hex"};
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
          if (entry[6:5] != E_NONE && seen != entry[6:5])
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

  always @(negedge hclk) begin
    if (hedge > 2 && hrst_released_edges < 2 && ahb_hreadyout !== 1'b0)
      fail_check($sformatf("ahb_hreadyout is %b during the hclk reset (%0d edges after release)",
                           ahb_hreadyout, hrst_released_edges));
  end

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

  // MBIST entered while a vector read is on its way to partition 0, then left in mid-march.
  // The read is accepted before the synchronized enable refuses it and waits for the SRAMs.
  // It must reach them only after the idle cycle that follows the fall of A_BIST_EN, which
  // the SRAM models check. The entry time is tried at several offsets from the address phase
  // until one read is answered only after MBIST was left.
  task automatic mbist_entry_race();
    real         entry_ns [5] = '{39.0, 35.0, 43.0, 31.0, 47.0};
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          answered;
    bit          held;

    held = 1'b0;
    foreach (entry_ns[i]) begin
      answered = 1'b0;
      fork
        begin
          ahb_access(1'b0, vector_addr(0, 9, 0), 32'h0, 3'd2, data, error, aborted);
          answered = 1'b1;
        end
        begin
          @(posedge hclk);
          #(entry_ns[i]);
          mbist_en = 1'b1;
          repeat (100) @(posedge vclk);
          held = !answered;
          if (held) begin
            repeat (1400) @(posedge vclk);
            if (mbist_done !== 1'b0)
              fail_check("mbist_done set 1500 cycles into March C-");
          end
          #2.3;
          mbist_en = 1'b0;
        end
      join
      if (held) begin
        $display("vector read held through MBIST entry at %0.1f ns: %s", entry_ns[i],
                 aborted ? "no answer" : error ? "ERROR" : "OKAY");
        if (aborted)
          fail_check("vector read held through MBIST got no answer");
        break;
      end
      repeat (20) @(posedge vclk);
    end
    if (!held)
      fail_check("no vector read was held through MBIST entry");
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
      default:       fail_check($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
