// ----------------------------------------------------------------------------
// pgen_part_tb.sv : partition bench for MBIST and pattern loads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pgen_part_tb;
  import pgen_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                 vclk        = 1'b0;
  logic                 vrst_n      = 1'b0;
  logic                 mbist_en    = 1'b0;
  logic                 seq_valid   = 1'b0;
  logic [VADDR_W-1:0]   seq_addr    = '0;
  logic                 seq_two     = 1'b0;
  logic [REPEAT_W-1:0]  seq_repeat0 = '0;
  logic [REPEAT_W-1:0]  seq_repeat1 = '0;
  logic                 seq_start   = 1'b0;
  logic                 seq_stop    = 1'b0;
  logic                 pl_valid    = 1'b0;
  logic                 pl_write    = 1'b0;
  logic [PL_ADDR_W-1:0] pl_addr     = '0;
  logic [31:0]          pl_wdata    = '0;
  wire                  mbist_done;
  wire                  mbist_fail;
  wire  [7:0]           scan_out;
  wire                  pl_ack;
  wire  [31:0]          pl_rdata;
  wire  [SLOTS-1:0]     fail_mask;
  wire  [1:0]           fail_match;
  wire  [SLOTS-1:0]     fmt_drive_level;
  wire  [SLOTS-1:0]     fmt_drive_enable;
  wire  [SLOTS-1:0]     fmt_strobe_enable;
  wire  [2*SLOTS-1:0]   fmt_timing_set;

  pgen_part dut (
    .vclk              (vclk),
    .vrst_n            (vrst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .mbist_en          (mbist_en),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .seq_valid         (seq_valid),
    .seq_addr          (seq_addr),
    .seq_two           (seq_two),
    .seq_repeat0       (seq_repeat0),
    .seq_repeat1       (seq_repeat1),
    .seq_hold          (1'b0),
    .seq_start         (seq_start),
    .seq_stop          (seq_stop),
    .pl_valid          (pl_valid),
    .pl_write          (pl_write),
    .pl_addr           (pl_addr),
    .pl_wdata          (pl_wdata),
    .pl_ack            (pl_ack),
    .pl_rdata          (pl_rdata),
    .fail_mask         (fail_mask),
    .fail_match        (fail_match),
    .fmt_drive_level   (fmt_drive_level),
    .fmt_drive_enable  (fmt_drive_enable),
    .fmt_strobe_enable (fmt_strobe_enable),
    .fmt_timing_set    (fmt_timing_set),
    .cmp_high          ('0),
    .cmp_low           ('0)
  );

  // ==========================================================================
  // Clock and verdict
  // ==========================================================================

  real vperiod = 8.0;
  int  failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", vperiod));
    forever #(vperiod / 2.0) vclk = ~vclk;
  end

  task automatic fail_check(string message);
    failures++;
    $display("BENCH ERROR [%0t] %s", $time, message);
  endtask

  initial begin
    #5ms;
    fail_check("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Entries of two vectors every cycle, as the sequencer issues them at full rate
  task automatic issue(int cycles);
    repeat (cycles) begin
      @(negedge vclk);
      seq_valid = 1'b1;
      seq_two   = 1'b1;
      seq_addr  = seq_addr + VADDR_W'(2);
    end
    @(negedge vclk);
    seq_valid = 1'b0;
  endtask

  task automatic wait_done(int limit, string what);
    int cycles;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < limit) begin
      @(posedge vclk);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      fail_check($sformatf("%s: mbist_done not set within %0d cycles", what, limit));
    else if (mbist_fail !== 1'b0)
      fail_check($sformatf("%s: mbist_fail set on fault-free SRAMs", what));
  endtask

  // The controller holds mbist_done only while mbist_en is high
  task automatic leave(string what);
    int edges;
    @(negedge vclk);
    mbist_en = 1'b0;
    edges = 0;
    while (mbist_done !== 1'b0 && edges < 8) begin
      @(posedge vclk);
      edges++;
    end
    if (mbist_done !== 1'b0)
      fail_check($sformatf("%s: mbist_done still high %0d edges after mbist_en fell", what, edges));
    else if (edges > 4)
      fail_check($sformatf("%s: mbist_done fell %0d edges after mbist_en, at most 4", what, edges));
  endtask

  task automatic check_idle(int cycles, string what);
    repeat (cycles) begin
      @(posedge vclk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail_check($sformatf("%s: mbist_done %b, mbist_fail %b with mbist_en low", what, mbist_done, mbist_fail));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Pattern-load bus
  // ==========================================================================

  localparam int ACK_FIRST   = 2;
  localparam int ACK_LAST    = 6;
  localparam int MARCH_LIMIT = 4000;
  localparam int GIVE_UP     = 100;

  // Requests sampled at e + ENTRY_SERVED or earlier, e being the first edge that samples
  // mbist_en high, are carried out before the BIST takes the banks.
  localparam int ENTRY_SERVED = 4;

  // Edges after the fall of mbist_en from which a request is carried out again
  localparam int EXIT_SERVED = 8;

  bit          load_watch   = 1'b0;
  bit          load_busy    = 1'b0;
  int          write_normal = 0;
  int          read_normal  = 0;
  logic [31:0] stored [int];

  // pl_ack only answers a request, and pl_rdata is 0 outside pl_ack
  always @(negedge vclk)
    if (load_watch) begin
      if (pl_ack !== 1'b0 && !load_busy)
        fail_check($sformatf("pl_ack %b without a request", pl_ack));
      if (pl_ack !== 1'b1 && pl_rdata !== 32'h0)
        fail_check($sformatf("pl_rdata 0x%08h while pl_ack is %b", pl_rdata, pl_ack));
    end

  function automatic logic [PL_ADDR_W-1:0] vector_word(int vector, int half);
    return {1'b1, VADDR_W'(vector), 1'(half)};
  endfunction

  // Starts at a falling edge; latency counts the rising edges from the one that samples
  // pl_valid to the one that raises pl_ack, so a register write takes two.
  task automatic pl_request(bit write, logic [PL_ADDR_W-1:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output int latency);
    load_busy = 1'b1;
    pl_valid  = 1'b1;
    pl_write  = write;
    pl_addr   = addr;
    pl_wdata  = wdata;
    latency   = 0;
    rdata     = '0;
    do begin
      @(posedge vclk);
      latency++;
      @(negedge vclk);
      pl_valid = 1'b0;
      pl_write = 1'b0;
      pl_addr  = '0;
      pl_wdata = '0;
    end while (pl_ack !== 1'b1 && latency < GIVE_UP);
    if (pl_ack !== 1'b1) begin
      fail_check($sformatf("request to 0x%03h not answered within %0d cycles", addr, GIVE_UP));
      latency   = -1;
      load_busy = 1'b0;
      return;
    end
    rdata = pl_rdata;
    @(negedge vclk);
    if (pl_ack !== 1'b0)
      fail_check($sformatf("pl_ack for 0x%03h high for more than one cycle", addr));
    load_busy = 1'b0;
  endtask

  task automatic put_word(int vector, int half, logic [31:0] value, string what);
    logic [31:0] data;
    int          latency;
    pl_request(1'b1, vector_word(vector, half), value, data, latency);
    if (latency != write_normal)
      fail_check($sformatf("%s: write of vector %0d half %0d answered after %0d cycles, normally %0d",
                           what, vector, half, latency, write_normal));
    stored[2 * vector + half] = value;
  endtask

  task automatic check_word(int vector, int half, logic [31:0] expected, string what);
    logic [31:0] data;
    int          latency;
    pl_request(1'b0, vector_word(vector, half), 32'h0, data, latency);
    if (latency != read_normal)
      fail_check($sformatf("%s: read of vector %0d half %0d answered after %0d cycles, normally %0d",
                           what, vector, half, latency, read_normal));
    if (data !== expected)
      fail_check($sformatf("%s: vector %0d half %0d read 0x%08h, expected 0x%08h",
                           what, vector, half, data, expected));
  endtask

  function automatic logic [31:0] word_value(int vector, int half, int round);
    return (32'h9E37_79B9 * (2 * vector + half + 1) + 32'h0101_0101 * round) | 32'h0000_0100;
  endfunction

  // Plain writes and reads over all four banks and both halves
  task automatic measure_normal();
    int          vectors [8] = '{0, 1, 2, 3, 510, 513, 1022, 1023};
    logic [31:0] data;
    int          latency;
    int          write_first = 99, write_last = 0, read_first = 99, read_last = 0;
    foreach (vectors[i])
      for (int half = 0; half < 2; half++) begin
        pl_request(1'b1, vector_word(vectors[i], half), word_value(vectors[i], half, 0), data, latency);
        stored[2 * vectors[i] + half] = word_value(vectors[i], half, 0);
        if (latency < write_first) write_first = latency;
        if (latency > write_last)  write_last  = latency;
      end
    foreach (vectors[i])
      for (int half = 0; half < 2; half++) begin
        pl_request(1'b0, vector_word(vectors[i], half), 32'h0, data, latency);
        if (data !== stored[2 * vectors[i] + half])
          fail_check($sformatf("plain read of vector %0d half %0d gave 0x%08h, written 0x%08h",
                               vectors[i], half, data, stored[2 * vectors[i] + half]));
        if (latency < read_first) read_first = latency;
        if (latency > read_last)  read_last  = latency;
      end
    $display("vector writes answered after %0d to %0d cycles, reads after %0d to %0d", write_first, write_last,
             read_first, read_last);
    if (write_first != write_last || read_first != read_last)
      fail_check("plain vector accesses vary in latency");
    if (write_first < ACK_FIRST || write_last > ACK_LAST || read_first < ACK_FIRST || read_last > ACK_LAST)
      fail_check($sformatf("plain vector accesses outside %0d to %0d cycles", ACK_FIRST, ACK_LAST));
    write_normal = write_last;
    read_normal  = read_last;
  endtask

  // mbist_en rises so that pl_valid is sampled offset edges after e, and the march runs to
  // its end. Known words beside the accessed one must all read 0 after the exit.
  task automatic entry_run(bit write, int offset, int round);
    int          samples [6] = '{4, 255, 256, 511, 767, 1021};
    int          vector;
    int          half;
    int          rise_at;
    int          request_at;
    int          latency;
    logic [31:0] data;
    logic [31:0] value;
    string       what;

    vector = (37 + 131 * round) % 1024;
    half   = round % 2;
    what   = $sformatf("%s sampled at e%s%0d", write ? "write" : "read", offset < 0 ? "" : "+", offset);
    foreach (samples[i])
      put_word(samples[i], half, word_value(samples[i], half, round), what);
    put_word(vector, half, word_value(vector, half, round), what);
    value = ~word_value(vector, half, round);

    // Entry against the request
    rise_at    = offset < 0 ? 2 - offset : 2;
    request_at = rise_at + offset;
    fork
      begin
        repeat (rise_at) @(negedge vclk);
        mbist_en = 1'b1;
      end
      begin
        repeat (request_at) @(negedge vclk);
        pl_request(write, vector_word(vector, half), value, data, latency);
      end
    join
    if (latency < ACK_FIRST || latency > ACK_LAST)
      fail_check($sformatf("%s: pl_ack after %0d cycles, %0d to %0d allowed", what, latency, ACK_FIRST, ACK_LAST));
    else if (offset <= ENTRY_SERVED && latency != (write ? write_normal : read_normal))
      fail_check($sformatf("%s: pl_ack after %0d cycles, normally %0d", what, latency, write ? write_normal : read_normal));
    if (!write && offset <= ENTRY_SERVED && data !== stored[2 * vector + half])
      fail_check($sformatf("%s: read 0x%08h, stored 0x%08h", what, data, stored[2 * vector + half]));
    if (!write && offset > ENTRY_SERVED && data !== 32'h0)
      fail_check($sformatf("%s: read 0x%08h while the BIST holds the banks, 0 expected", what, data));
    $display("%s: %s%s", what, latency < 0 ? "no pl_ack" : $sformatf("pl_ack after %0d cycles", latency),
             write ? "" : $sformatf(", read 0x%08h", data));

    // Requests in mid-march; a write carried out would also fail the march's last read
    repeat (1000) @(negedge vclk);
    pl_request(1'b0, vector_word(samples[round % 6], half), 32'h0, data, latency);
    if (latency < ACK_FIRST || latency > ACK_LAST || data !== 32'h0)
      fail_check($sformatf("%s: read in mid-march answered after %0d cycles with 0x%08h", what, latency, data));
    pl_request(1'b1, vector_word(samples[(round + 1) % 6], half), 32'hFFFF_FFFF, data, latency);
    if (latency < ACK_FIRST || latency > ACK_LAST)
      fail_check($sformatf("%s: write in mid-march answered after %0d cycles", what, latency));

    wait_done(MARCH_LIMIT, what);
    repeat (5) @(negedge vclk);
    leave(what);
    repeat (EXIT_SERVED) @(negedge vclk);

    // Contents after the march
    check_word(vector, half, 32'h0, {what, ", the word after MBIST"});
    check_word(vector, 1 - half, 32'h0, {what, ", the other half after MBIST"});
    foreach (samples[i])
      check_word(samples[i], half, 32'h0, {what, ", a known word after MBIST"});
    foreach (samples[i])
      stored[2 * samples[i] + half] = 32'h0;
    stored[2 * vector + half] = 32'h0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Issue entries arrive before, during and after MBIST. The partition must
  // keep every bank read off the cycles next to an A_BIST_EN change, which
  // the SRAM models report, and give mbist_done only while mbist_en is high.
  task automatic test_part_mbist();
    // A whole march with entries issued across its entry and exit
    fork
      issue(30);
      begin
        repeat (10) @(negedge vclk);
        mbist_en = 1'b1;
      end
    join
    wait_done(40000, "whole march");
    repeat (20) @(negedge vclk);
    fork
      issue(40);
      begin
        repeat (5) @(negedge vclk);
        leave("whole march");
      end
    join
    check_idle(40, "after the whole march");

    // Exits in mid-march, each with entries issued across it
    for (int exit_cycle = 20; exit_cycle < 30; exit_cycle++) begin
      @(negedge vclk);
      mbist_en = 1'b1;
      repeat (exit_cycle) @(negedge vclk);
      fork
        issue(30);
        begin
          repeat (exit_cycle % 4) @(negedge vclk);
          @(negedge vclk);
          mbist_en = 1'b0;
        end
      join
      check_idle(30, $sformatf("exit after %0d cycles", exit_cycle));
    end
  endtask

  // Vector requests against the rise of mbist_en, from offset -6 (pl_valid sampled six edges
  // before e) to +10, each followed by a whole march
  task automatic test_part_load();
    int round;
    @(negedge vclk);
    load_watch = 1'b1;
    measure_normal();

    round = 0;
    for (int write = 0; write < 2; write++)
      for (int offset = -6; offset <= 10; offset++) begin
        @(negedge vclk);
        entry_run(write[0], offset, round);
        round++;
      end

    // Requests carried out after the exit
    put_word(700, 1, 32'h1234_5678, "after the sweep");
    check_word(700, 1, 32'h1234_5678, "after the sweep");
    check_idle(20, "after the sweep");
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "part_mbist";
    $display("test %s, vclk %0.2f ns", test_name, vperiod);
    repeat (3) @(negedge vclk);
    vrst_n = 1'b1;
    check_idle(40, "after reset");

    case (test_name)
      "part_mbist": test_part_mbist();
      "part_load":  test_part_load();
      default:      fail_check($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
