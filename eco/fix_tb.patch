# ----------------------------------------------------------------------------
# fix_tb.patch : bench runs of the bridge against a vclk reset of any width
# ----------------------------------------------------------------------------

diff -ruN a/model/pgen_model.py b/model/pgen_model.py
--- a/model/pgen_model.py
+++ b/model/pgen_model.py
@@ -605,3 +605,52 @@
             margins.append((vaddr, slot, spare, spare - need))
             spare = 0
     return margins
+
+
+# ----------------------------------------------------------------------------
+# Bridge against a vclk reset
+# ----------------------------------------------------------------------------
+
+BRIDGE_BOUND = 10
+BRIDGE_TIMINGS = ("before", "in_flight", "start", "after")
+
+
+@dataclass(frozen=True)
+class BridgeOutcome:
+    """Response of an access to a vclk target, and whether and when it acted on the target."""
+    response: str
+    carried_out: bool
+    after_reset: bool
+
+
+def vclk_reset_outcome(timing, acknowledged=False, done_before=False, seen_in_reset=False, early_request=False):
+    """Outcome of an AHB access to a vclk target against a vrst_n pulse of any width, in any mode.
+
+    timing places the access against the pulse: "before" when its data phase ended before vrst_n
+    fell, "in_flight" when the data phase was open as vrst_n fell, "start" when the access started
+    while vrst_n was low or in the first two vclk cycles after it rose, and "after" for a later one.
+
+    An access in flight ends with OKAY only if the vclk half had acknowledged it and the acknowledge
+    had reached the hclk half (acknowledged). Otherwise it ends with ERROR and has acted on its target
+    only if the vclk half had carried it out before the reset (done_before). An access that starts
+    near the reset is refused with ERROR if the slave still saw the vclk side in reset
+    (seen_in_reset) or its request reached the vclk half before that half had seen the request low
+    (early_request). Otherwise it completes normally, after the reset. A refused access never acts.
+
+    Whatever the outcome, the data phase ends no later than BRIDGE_BOUND hclk cycles after vrst_n
+    rises, and the next access completes normally. A register that an access wrote before the reset
+    is cleared by it; an SRAM word keeps the value.
+    """
+    if timing not in BRIDGE_TIMINGS:
+        raise ValueError(f"unknown timing {timing!r}")
+    if acknowledged and not done_before:
+        raise ValueError("an acknowledged access has been carried out")
+    if timing == "before":
+        return BridgeOutcome("OKAY", True, False)
+    if timing == "in_flight":
+        if acknowledged:
+            return BridgeOutcome("OKAY", True, False)
+        return BridgeOutcome("ERROR", done_before, False)
+    if timing == "start" and (seen_in_reset or early_request):
+        return BridgeOutcome("ERROR", False, False)
+    return BridgeOutcome("OKAY", True, True)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py : unit tests of the reference model
 # ----------------------------------------------------------------------------
 
+import itertools
 import os
 import sys
 
@@ -13,7 +14,7 @@
 from pgen_asm import Program
 from pgen_model import (CHANNELS, PARTS, RESET_MAP, EXP_LOW, EXP_HIGH, EXP_BETWEEN, EXP_NONE, OP_NEXT,
                         Case, Force, decode_pair, instr, rule_margins, simulate, map_entry, fields,
-                        inverted_code)
+                        inverted_code, BRIDGE_TIMINGS, vclk_reset_outcome)
 
 
 def plain_vectors(addresses):
@@ -360,3 +361,41 @@
     result = with_registers("mw_fast", invert=[1 << ((ready + part) % CHANNELS) for part in range(PARTS)])
     assert frozen.matches[0][0] >= 120
     assert result.matches and result.matches[0][0] < 120
+
+
+# ----------------------------------------------------------------------------
+# Bridge against a vclk reset
+# ----------------------------------------------------------------------------
+
+@pytest.mark.parametrize("timing, flags, response, carried_out, after_reset", [
+    ("before", {}, "OKAY", True, False),
+    ("in_flight", {"acknowledged": True, "done_before": True}, "OKAY", True, False),
+    ("in_flight", {"done_before": True}, "ERROR", True, False),
+    ("in_flight", {}, "ERROR", False, False),
+    ("start", {"seen_in_reset": True}, "ERROR", False, False),
+    ("start", {"early_request": True}, "ERROR", False, False),
+    ("start", {}, "OKAY", True, True),
+    ("after", {}, "OKAY", True, True),
+])
+def test_vclk_reset_outcomes(timing, flags, response, carried_out, after_reset):
+    outcome = vclk_reset_outcome(timing, **flags)
+    assert (outcome.response, outcome.carried_out, outcome.after_reset) == (response, carried_out, after_reset)
+
+
+def test_refused_access_never_acts_after_reset():
+    for timing in BRIDGE_TIMINGS:
+        for acknowledged, done_before, seen_in_reset, early_request in itertools.product([False, True], repeat=4):
+            if acknowledged and not done_before:
+                continue
+            outcome = vclk_reset_outcome(timing, acknowledged, done_before, seen_in_reset, early_request)
+            if outcome.response == "ERROR":
+                assert not outcome.after_reset
+            else:
+                assert outcome.carried_out
+
+
+def test_vclk_reset_outcome_rejects_bad_input():
+    with pytest.raises(ValueError):
+        vclk_reset_outcome("during")
+    with pytest.raises(ValueError):
+        vclk_reset_outcome("in_flight", acknowledged=True)
diff -ruN a/tb/pgen_tb.sv b/tb/pgen_tb.sv
--- a/tb/pgen_tb.sv
+++ b/tb/pgen_tb.sv
@@ -692,8 +692,9 @@
       hrst_released_edges <= hrst_released_edges + 1;
   end
 
+  // In test_mode the internal reset follows the pin (specification, section 2.2)
   always @(negedge hclk) begin
-    if (hedge > 2 && hrst_released_edges < 2 && ahb_hreadyout !== 1'b0)
+    if (hedge > 2 && (test_mode ? !hrst_n : hrst_released_edges < 2) && ahb_hreadyout !== 1'b0)
       fail_check($sformatf("ahb_hreadyout is %b during the hclk reset (%0d edges after release)",
                            ahb_hreadyout, hrst_released_edges));
   end
@@ -1799,6 +1800,760 @@
   endtask
 
   // ==========================================================================
+  // Bridge against either reset
+  // ==========================================================================
+
+  localparam real HCLK_NS        = 10.0;
+  localparam int  BRIDGE_BOUND   = 10;
+  localparam int  BRIDGE_GIVE_UP = 60;
+  localparam int  TRAFFIC_GIVE_UP = 400;
+  localparam int  HRST_TAKE      = 4;
+  localparam int  SEEN_IN_RESET  = 3;
+
+  localparam int  T_START_ADDR   = 0;
+  localparam int  T_IMEM         = 1;
+  localparam int  T_VMEM         = 2;
+  localparam int  T_SCRATCH      = 3;
+  localparam int  TARGETS_N      = 4;
+  localparam int  WORDS_N        = 32;
+  localparam int  TRAFFIC_N      = 16;
+
+  typedef struct {
+    bit          write;
+    logic [15:0] addr;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    bit          error;
+    bit          aborted;
+    bit          taken;
+    real         taken_at;
+    real         end_at;
+  } access_t;
+
+  // Address phases taken by the slave, as the master samples them
+  int  taken_count = 0;
+  real taken_edge  = 0.0;
+
+  always @(negedge hclk)
+    if (hrst_n && ahb_hsel && ahb_htrans == 2'b10 && ahb_hreadyout === 1'b1) begin
+      taken_count++;
+      taken_edge = $realtime + HCLK_NS / 2.0;
+    end
+
+  // Reset pulses of these runs
+  real vrst_fell_at = 0.0;
+  real vrst_rose_at = 0.0;
+  real hrst_fell_at = 0.0;
+  real hrst_rose_at = 0.0;
+
+  task automatic pulse_reset(bit hclk_side, real width);
+    if (hclk_side) begin
+      hrst_n       = 1'b0;
+      hrst_fell_at = $realtime;
+      #(width);
+      hrst_n       = 1'b1;
+      hrst_rose_at = $realtime;
+    end else begin
+      vrst_n       = 1'b0;
+      vrst_fell_at = $realtime;
+      #(width);
+      vrst_n       = 1'b1;
+      vrst_rose_at = $realtime;
+    end
+  endtask
+
+  // Memory words as last written, data phase lengths without a reset, and outcome counts
+  logic [31:0] imem_shadow [WORDS_N];
+  logic [31:0] vmem_shadow [WORDS_N];
+  logic [31:0] scratch_value  = 32'h0;
+  int          normal_cycles [TARGETS_N];
+  int          value_count    = 0;
+  int          probe_count    = 0;
+  int          count_okay     = 0;
+  int          count_error    = 0;
+  int          count_plain    = 0;
+  int          count_dropped  = 0;
+  int          count_stalled  = 0;
+  int          longest_after  = 0;
+  bit          stall_seen     = 1'b0;
+
+  function automatic logic [31:0] fresh_value();
+    value_count++;
+    return 32'h9E37_79B9 * value_count ^ 32'h00C3_5A00;
+  endfunction
+
+  // Rising vclk edges in (from, to]
+  function automatic int vclk_edges(real from, real to);
+    return int'($floor((to - vperiod / 2.0) / vperiod)) - int'($floor((from - vperiod / 2.0) / vperiod));
+  endfunction
+
+  // Rising hclk edges in (from, last], last being a rising edge
+  function automatic int hclk_cycles(real from, real last);
+    return int'($ceil((last - from) / HCLK_NS - 0.001));
+  endfunction
+
+  function automatic logic [15:0] target_addr(int target, int word);
+    case (target)
+      T_START_ADDR: return A_START_ADDR;
+      T_IMEM:       return A_IMEM + 16'(4 * (64 + word));
+      T_VMEM:       return vector_addr((word / 2) % TB_PARTS, 64 + word / 8, word % 2);
+      default:      return A_SCRATCH;
+    endcase
+  endfunction
+
+  function automatic string target_name(int target);
+    case (target)
+      T_START_ADDR: return "START_ADDR";
+      T_IMEM:       return "instruction word";
+      T_VMEM:       return "vector word";
+      default:      return "SCRATCH";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] target_mask(int target);
+    return target == T_START_ADDR ? 32'h3FF : 32'hFFFF_FFFF;
+  endfunction
+
+  // START_ADDR is cleared by vrst_n, SCRATCH by hrst_n, and the memories by neither
+  function automatic bit cleared_by(int target, bit hclk_side);
+    return hclk_side ? target == T_SCRATCH : target == T_START_ADDR;
+  endfunction
+
+  function automatic bit memory_target(int target);
+    return target == T_IMEM || target == T_VMEM;
+  endfunction
+
+  function automatic logic [31:0] shadow(int target, int word);
+    return target == T_IMEM ? imem_shadow[word] : vmem_shadow[word];
+  endfunction
+
+  function automatic void set_shadow(int target, int word, logic [31:0] value);
+    if (target == T_IMEM)
+      imem_shadow[word] = value;
+    else if (target == T_VMEM)
+      vmem_shadow[word] = value;
+  endfunction
+
+  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                              output access_t access);
+    int count;
+    count          = taken_count;
+    access.write   = write;
+    access.addr    = addr;
+    access.wdata   = wdata;
+    ahb_access(write, addr, wdata, 3'd2, access.rdata, access.error, access.aborted);
+    access.taken    = taken_count != count;
+    access.taken_at = taken_edge;
+    access.end_at   = $realtime + HCLK_NS / 2.0;
+  endtask
+
+  // Known memory words, and the longest data phase of each target, alone and right behind a
+  // vector read, in every phase against vclk
+  task automatic prepare_bridge();
+    access_t access;
+    for (int word = 0; word < WORDS_N; word++) begin
+      imem_shadow[word] = fresh_value();
+      vmem_shadow[word] = fresh_value();
+      write32(target_addr(T_IMEM, word), imem_shadow[word]);
+      write32(target_addr(T_VMEM, word), vmem_shadow[word]);
+    end
+    for (int target = 0; target < TARGETS_N; target++) begin
+      normal_cycles[target] = 0;
+      for (int phase = 0; phase < 4; phase++)
+        for (int write = 0; write < 2; write++) begin
+          for (int behind = 0; behind < 2; behind++) begin
+            align_phase(phase);
+            if (behind)
+              timed_access(1'b0, target_addr(T_VMEM, 1), 32'h0, access);
+            timed_access(write[0], target_addr(target, 0), write ? shadow(target, 0) : 32'h0, access);
+            if (access.error || access.aborted)
+              fail_check($sformatf("plain access to %s got %s", target_name(target), access.error ? "ERROR" : "no answer"));
+            if (hclk_cycles(access.taken_at, access.end_at) > normal_cycles[target])
+              normal_cycles[target] = hclk_cycles(access.taken_at, access.end_at);
+          end
+        end
+    end
+    write32(A_START_ADDR, 32'h0);
+    scratch_value = 32'h0;
+    write32(A_SCRATCH, scratch_value);
+    $display("data phases without a reset: START_ADDR %0d, instruction word %0d, vector word %0d, SCRATCH %0d hclk cycles",
+             normal_cycles[T_START_ADDR], normal_cycles[T_IMEM], normal_cycles[T_VMEM], normal_cycles[T_SCRATCH]);
+  endtask
+
+  function automatic void reset_counts();
+    count_okay    = 0;
+    count_error   = 0;
+    count_plain   = 0;
+    count_dropped = 0;
+    count_stalled = 0;
+    longest_after = 0;
+  endfunction
+
+  function automatic void show_counts(string what);
+    $display("%s: %0d OKAY, %0d ERROR, %0d clear of the reset, %0d dropped by hrst_n, %0d stalled; longest data phase %0d hclk cycles after the reset rose",
+             what, count_okay, count_error, count_plain, count_dropped, count_stalled, longest_after);
+  endfunction
+
+  // A data phase open when the reset rises, or begun in the first cycles after it, ends within the
+  // bound. A normal completion can take its target's own length, which for the memories is longer
+  // than the bound.
+  function automatic void check_bound(access_t access, int target, real rose_at, string what);
+    int cycles;
+    if (!access.taken || access.aborted || access.end_at < rose_at || access.taken_at > rose_at + HCLK_NS * HRST_TAKE)
+      return;
+    cycles = hclk_cycles(rose_at, access.end_at);
+    if (cycles > longest_after)
+      longest_after = cycles;
+    if (cycles > BRIDGE_BOUND && (access.error || hclk_cycles(access.taken_at, access.end_at) > normal_cycles[target]))
+      fail_check($sformatf("%s: data phase ended with %s %0d hclk cycles after the reset rose (bound %0d, normal length %0d)",
+                           what, access.error ? "ERROR" : "OKAY", cycles, BRIDGE_BOUND, normal_cycles[target]));
+  endfunction
+
+  // A data phase still open long after the reset rose has stalled. It is ended with hrst_n, because
+  // only a reset frees a stalled bridge, and the caller resets both domains before going on.
+  task automatic guard_stall(ref bit done, input real rose_at, input int limit);
+    while (!done && $realtime < rose_at + HCLK_NS * limit)
+      @(posedge hclk);
+    if (!done) begin
+      stall_seen = 1'b1;
+      #1.1;
+      hrst_n = 1'b0;
+      wait (done);
+    end
+  endtask
+
+  // The full reset is given in functional mode, as the bench's own reset is
+  task automatic recover_stall(string what, int limit);
+    bit mode;
+    count_stalled++;
+    fail_check($sformatf("%s: stalled, the bus was still busy %0d hclk cycles after the reset rose", what, limit));
+    stall_seen = 1'b0;
+    mode       = test_mode;
+    test_mode  = 1'b0;
+    reset_all();
+    test_mode  = mode;
+    write32(A_SCRATCH, scratch_value);
+  endtask
+
+  // The first access after the bound completes with one of the values the word may hold
+  task automatic check_next(int target, int word, logic [31:0] allowed0, logic [31:0] allowed1, real rose_at,
+                            string what, output logic [31:0] value);
+    access_t next;
+    while ($realtime < rose_at + HCLK_NS * BRIDGE_BOUND)
+      @(posedge hclk);
+    timed_access(1'b0, target_addr(target, word), 32'h0, next);
+    value = next.rdata & target_mask(target);
+    if (next.error || next.aborted)
+      fail_check($sformatf("%s: next access got %s", what, next.aborted ? "no answer" : "ERROR"));
+    else if (value !== allowed0 && value !== allowed1)
+      fail_check($sformatf("%s: next access read 0x%08h, expected 0x%08h%s", what, value, allowed0,
+                           allowed1 !== allowed0 ? $sformatf(" or 0x%08h", allowed1) : ""));
+  endtask
+
+  function automatic void count_outcome(access_t access, bit clear);
+    if (clear)
+      count_plain++;
+    else if (access.aborted)
+      count_dropped++;
+    else if (access.error)
+      count_error++;
+    else
+      count_okay++;
+  endfunction
+
+  // Value before a probe and the value it writes
+  task automatic probe_values(int target, int word, output logic [31:0] prior, output logic [31:0] value);
+    logic [31:0] mask;
+    mask = target_mask(target);
+    if (memory_target(target))
+      prior = shadow(target, word);
+    else begin
+      prior = (fresh_value() & mask) | 32'h1;
+      write32(target_addr(target, word), prior);
+      if (target == T_SCRATCH)
+        scratch_value = prior;
+    end
+    value = fresh_value() & mask;
+    if (value == prior || value == 32'h0)
+      value = prior ^ 32'h2;
+  endtask
+
+  task automatic align_phase(int phase);
+    @(posedge hclk);
+    while (hedge % 4 != phase)
+      @(posedge hclk);
+  endtask
+
+  // The word beside a written memory word keeps its value
+  task automatic check_beside(int target, int word, string what);
+    if (memory_target(target))
+      expect_read(target_addr(target, word ^ 1), shadow(target, word ^ 1), 32'hFFFF_FFFF,
+                  {what, ", the word beside it"});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // vrst_n pulse during an access
+  // --------------------------------------------------------------------------
+
+  // The pulse starts a whole number of hclk cycles and 0.05 ns after the edge that took the address.
+  // A pulse shorter than an hclk period is then over before the hclk domain samples again.
+  task automatic pulse_probe(int target, bit write, real width, int phase, int position);
+    logic [15:0] addr;
+    logic [31:0] mask;
+    logic [31:0] prior;
+    logic [31:0] value;
+    logic [31:0] after0;
+    logic [31:0] after1;
+    logic [31:0] seen;
+    access_t     access;
+    bit          done;
+    bit          clear;
+    bit          early;
+    real         pulse_at;
+    int          count;
+    int          word;
+    string       what;
+
+    word = probe_count % WORDS_N;
+    probe_count++;
+    addr = target_addr(target, word);
+    mask = target_mask(target);
+    probe_values(target, word, prior, value);
+    what = $sformatf("%s %s 0x%04h, %0.1f ns vrst_n pulse %0d cycles into the data phase (phase %0d, test_mode %0b)",
+                     write ? "write to" : "read of", target_name(target), addr, width, position, phase, test_mode);
+
+    align_phase(phase);
+    done     = 1'b0;
+    pulse_at = 0.0;
+    count    = taken_count;
+    fork
+      begin
+        timed_access(write, addr, value, access);
+        done = 1'b1;
+      end
+      begin
+        wait (taken_count != count || done);
+        if (!done) begin
+          @(posedge hclk);
+          #(HCLK_NS * position + 0.05);
+          pulse_at = $realtime;
+          pulse_reset(1'b0, width);
+          guard_stall(done, $realtime, BRIDGE_GIVE_UP);
+        end
+      end
+    join
+
+    if (stall_seen) begin
+      recover_stall(what, BRIDGE_GIVE_UP);
+      if (memory_target(target)) begin
+        read32(addr, seen);
+        set_shadow(target, word, seen);
+      end
+      return;
+    end
+    if (!access.taken) begin
+      fail_check($sformatf("%s: address never taken", what));
+      return;
+    end
+
+    // Response
+    clear = access.end_at < pulse_at;
+    early = vclk_edges(access.taken_at, pulse_at) < 2;
+    count_outcome(access, clear);
+    if (clear && access.error)
+      fail_check($sformatf("%s: ended before the pulse, with ERROR", what));
+    check_bound(access, target, vrst_rose_at, what);
+    if (!write && !access.error && (access.rdata & mask) !== prior &&
+        !(cleared_by(target, 1'b0) && !clear && (access.rdata & mask) === 32'h0))
+      fail_check($sformatf("%s: OKAY with data 0x%08h, expected 0x%08h", what, access.rdata & mask, prior));
+
+    // Word afterwards. An access answered with ERROR is not carried out after the reset, and a write
+    // whose pulse came before the second vclk edge after its address was taken cannot have been
+    // carried out before the reset either, since the request passes two vclk stages. In test_mode
+    // a write answered with ERROR may have taken effect (specification, section 7.2).
+    if (cleared_by(target, 1'b0)) begin
+      after0 = 32'h0;
+      after1 = (write && (!access.error || test_mode)) ? value : 32'h0;
+    end else if (!write) begin
+      after0 = prior;
+      after1 = prior;
+    end else if (!access.error) begin
+      after0 = value;
+      after1 = value;
+    end else begin
+      after0 = prior;
+      after1 = (early && !test_mode) ? prior : value;
+    end
+    check_next(target, word, after0, after1, vrst_rose_at, what, seen);
+    if (write && access.error && seen === value && (early || cleared_by(target, 1'b0)))
+      $display("%s: answered ERROR, but the write took effect after the reset", what);
+    if (memory_target(target)) begin
+      set_shadow(target, word, seen);
+      if (write)
+        check_beside(target, word, what);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Access in the first hclk cycle after a reset
+  // --------------------------------------------------------------------------
+
+  // The reset rises lead ns before an hclk edge, and the master drives the address right after it
+  task automatic after_probe(int target, bit write, bit hclk_side, real width, int phase, real lead);
+    logic [15:0] addr;
+    logic [31:0] mask;
+    logic [31:0] prior;
+    logic [31:0] value;
+    logic [31:0] start;
+    logic [31:0] after;
+    logic [31:0] seen;
+    access_t     access;
+    bit          done;
+    real         rose_at;
+    int          word;
+    string       what;
+
+    word = probe_count % WORDS_N;
+    probe_count++;
+    addr = target_addr(target, word);
+    mask = target_mask(target);
+    probe_values(target, word, prior, value);
+    what = $sformatf("%s %s 0x%04h, first cycle after a %0.1f ns %s pulse ending %0.2f ns before the edge (phase %0d, test_mode %0b)",
+                     write ? "write to" : "read of", target_name(target), addr, width, hclk_side ? "hrst_n" : "vrst_n",
+                     lead, phase, test_mode);
+
+    align_phase(phase);
+    #(HCLK_NS * $ceil((width + lead) / HCLK_NS) - lead - width);
+    pulse_reset(hclk_side, width);
+    rose_at = $realtime;
+    done    = 1'b0;
+    fork
+      begin
+        timed_access(write, addr, value, access);
+        done = 1'b1;
+      end
+      guard_stall(done, rose_at, BRIDGE_GIVE_UP);
+    join
+
+    if (stall_seen) begin
+      recover_stall(what, BRIDGE_GIVE_UP);
+      if (memory_target(target)) begin
+        read32(addr, seen);
+        set_shadow(target, word, seen);
+      end
+      if (target == T_SCRATCH)
+        write32(A_SCRATCH, scratch_value);
+      return;
+    end
+    if (!access.taken || access.aborted) begin
+      fail_check($sformatf("%s: %s", what, access.aborted ? "no answer" : "address never taken"));
+      return;
+    end
+    if (hclk_side && hclk_cycles(rose_at, access.taken_at) > HRST_TAKE)
+      fail_check($sformatf("%s: address taken %0d hclk edges after hrst_n rose", what, hclk_cycles(rose_at, access.taken_at)));
+
+    // Response. Only a vclk target can be refused, and a refused access is not carried out.
+    count_outcome(access, 1'b0);
+    start = cleared_by(target, hclk_side) ? 32'h0 : prior;
+    if (target == T_SCRATCH && access.error)
+      fail_check($sformatf("%s: ERROR from an hclk register", what));
+    check_bound(access, target, rose_at, what);
+    if (!write && !access.error && (access.rdata & mask) !== start)
+      fail_check($sformatf("%s: OKAY with data 0x%08h, expected 0x%08h", what, access.rdata & mask, start));
+    after = (write && !access.error) ? value : start;
+    check_next(target, word, after, (write && test_mode && !hclk_side) ? value : after, rose_at, what, seen);
+    if (write && access.error && seen === value)
+      $display("%s: answered ERROR, but the write took effect", what);
+    if (memory_target(target)) begin
+      set_shadow(target, word, seen);
+      if (write)
+        check_beside(target, word, what);
+    end
+    if (target == T_SCRATCH)
+      scratch_value = seen;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // A reset alone in back-to-back traffic
+  // --------------------------------------------------------------------------
+
+  // Writes go to a pair of words among 0 to 15 of a memory, reads to words 16 to 31, so that a read
+  // sees a word that no access of the round changes
+  function automatic void traffic_plan(int index, int round, output int target, output bit write, output int word);
+    case (index % 8)
+      0: begin target = T_IMEM;       write = 1'b1; end
+      1: begin target = T_SCRATCH;    write = 1'b1; end
+      2: begin target = T_VMEM;       write = 1'b0; end
+      3: begin target = T_START_ADDR; write = 1'b0; end
+      4: begin target = T_VMEM;       write = 1'b1; end
+      5: begin target = T_SCRATCH;    write = 1'b0; end
+      6: begin target = T_IMEM;       write = 1'b0; end
+      default: begin target = T_START_ADDR; write = 1'b0; end
+    endcase
+    word = write ? (2 * round + index / 8) % (WORDS_N / 2) : WORDS_N / 2 + (round + index) % (WORDS_N / 2);
+  endfunction
+
+  task automatic traffic_round(bit hclk_side, real start_after, real hold, int round);
+    access_t     log      [TRAFFIC_N];
+    logic [31:0] values   [TRAFFIC_N];
+    logic [31:0] priors   [TRAFFIC_N];
+    logic [31:0] start_value;
+    logic [31:0] scratch;
+    logic [31:0] seen;
+    logic [31:0] mask;
+    bit          done;
+    bit          first_after;
+    bit          cleared;
+    real         fell_at;
+    real         rose_at;
+    string       what;
+    string       round_name;
+
+    round_name  = $sformatf("%s round %0d, %0.1f ns reset %0.1f ns into the traffic (test_mode %0b)",
+                            hclk_side ? "hrst_n" : "vrst_n", round, hold, start_after, test_mode);
+    start_value = (fresh_value() & 32'h3FF) | 32'h1;
+    write32(A_START_ADDR, start_value);
+    for (int index = 0; index < TRAFFIC_N; index++) begin
+      int target;
+      bit write;
+      int word;
+      traffic_plan(index, round, target, write, word);
+      priors[index] = memory_target(target) ? shadow(target, word) : 32'h0;
+      values[index] = fresh_value();
+    end
+
+    // Traffic and reset
+    done = 1'b0;
+    fork
+      begin
+        for (int index = 0; index < TRAFFIC_N; index++) begin
+          int target;
+          bit write;
+          int word;
+          traffic_plan(index, round, target, write, word);
+          timed_access(write, target_addr(target, word), values[index], log[index]);
+        end
+        done = 1'b1;
+      end
+      begin
+        #(start_after);
+        pulse_reset(hclk_side, hold);
+        guard_stall(done, $realtime, TRAFFIC_GIVE_UP);
+      end
+    join
+    fell_at = hclk_side ? hrst_fell_at : vrst_fell_at;
+    rose_at = hclk_side ? hrst_rose_at : vrst_rose_at;
+    if (stall_seen) begin
+      recover_stall(round_name, TRAFFIC_GIVE_UP);
+      for (int word = 0; word < WORDS_N / 2; word++) begin
+        read32(target_addr(T_IMEM, word), seen);
+        imem_shadow[word] = seen;
+        read32(target_addr(T_VMEM, word), seen);
+        vmem_shadow[word] = seen;
+      end
+      return;
+    end
+
+    // Every access against the reset, in order
+    scratch     = scratch_value;
+    first_after = 1'b1;
+    cleared     = 1'b0;
+    for (int index = 0; index < TRAFFIC_N; index++) begin
+      int          target;
+      bit          write;
+      int          word;
+      bit          clear;
+      bit          over;
+      bit          during;
+      bit          after;
+      bit          may_fail;
+      bit          must_fail;
+      logic [31:0] data;
+      access_t     access;
+      traffic_plan(index, round, target, write, word);
+      access = log[index];
+      if (hclk_side && !cleared && !(access.taken && access.end_at < fell_at)) begin
+        cleared = 1'b1;
+        scratch = 32'h0;
+      end
+      mask   = target_mask(target);
+      data   = access.rdata & mask;
+      what   = $sformatf("%s, access %0d (%s %s 0x%04h)", round_name, index, write ? "write to" : "read of",
+                         target_name(target), access.addr);
+      clear  = access.taken && access.end_at < fell_at;
+      over   = access.taken && access.taken_at < fell_at && access.end_at > fell_at;
+      during = access.taken && access.taken_at > fell_at && access.taken_at < rose_at;
+      after  = access.taken && access.taken_at > rose_at;
+      count_outcome(access, clear || (after && !first_after));
+
+      // Response allowed
+      if (!access.taken || access.aborted) begin
+        if (!hclk_side || clear || (after && !first_after))
+          fail_check($sformatf("%s: %s", what, access.aborted ? "no answer" : "address never taken"));
+      end else if (target == T_SCRATCH) begin
+        if (access.error)
+          fail_check($sformatf("%s: ERROR from an hclk register", what));
+      end else begin
+        must_fail = !hclk_side && during && hclk_cycles(fell_at, access.taken_at) >= SEEN_IN_RESET;
+        may_fail  = over || during || (after && first_after);
+        if (access.error && !may_fail)
+          fail_check($sformatf("%s: ERROR", what));
+        if (!access.error && must_fail)
+          fail_check($sformatf("%s: OKAY while the vclk side was in reset", what));
+      end
+      if (after)
+        first_after = 1'b0;
+      check_bound(access, target, rose_at, what);
+
+      // Read data
+      if (!write && access.taken && !access.error && !access.aborted) begin
+        logic [31:0] expected0;
+        logic [31:0] expected1;
+        case (target)
+          T_SCRATCH:    begin expected0 = scratch; expected1 = scratch; end
+          T_START_ADDR: begin
+            expected0 = (hclk_side || clear) ? start_value : 32'h0;
+            expected1 = (hclk_side || !over) ? expected0 : start_value;
+          end
+          default:      begin expected0 = shadow(target, word); expected1 = expected0; end
+        endcase
+        if (data !== expected0 && data !== expected1)
+          fail_check($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected0));
+      end
+
+      // SCRATCH as the slave holds it. A write whose last cycle meets hrst_n is lost to the reset.
+      if (target == T_SCRATCH && write && access.taken && !access.aborted && !access.error &&
+          (!hclk_side || access.end_at < fell_at || access.taken_at > rose_at))
+        scratch = values[index];
+    end
+
+    // Words afterwards: a write answered with ERROR that the vclk half cannot have taken before the
+    // reset is not carried out, one that hrst_n dropped may or may not be
+    for (int index = 0; index < TRAFFIC_N; index++) begin
+      int          target;
+      bit          write;
+      int          word;
+      logic [31:0] allowed0;
+      logic [31:0] allowed1;
+      access_t     access;
+      traffic_plan(index, round, target, write, word);
+      if (!write || !memory_target(target))
+        continue;
+      access   = log[index];
+      allowed0 = priors[index];
+      allowed1 = priors[index];
+      if (access.taken && !access.error && !access.aborted) begin
+        allowed0 = values[index];
+        allowed1 = values[index];
+      end else if (access.taken && (access.aborted || (access.taken_at < fell_at && vclk_edges(access.taken_at, fell_at) >= 2)
+                                    || (access.error && test_mode && !hclk_side)))
+        allowed1 = values[index];
+      what = $sformatf("%s, access %0d (write to %s 0x%04h, %s)", round_name, index, target_name(target), access.addr,
+                       access.aborted ? "dropped" : access.error ? "ERROR" : "OKAY");
+      check_next(target, word, allowed0, allowed1, rose_at, what, seen);
+      if (access.error && seen === values[index] && allowed1 !== values[index])
+        $display("%s: answered ERROR, but the write took effect", what);
+      set_shadow(target, word, seen);
+    end
+    for (int side = 0; side < 2; side++) begin
+      int word;
+      word = (2 * round + (side ? 2 : WORDS_N / 2 - 1)) % (WORDS_N / 2);
+      expect_read(target_addr(T_IMEM, word), imem_shadow[word], 32'hFFFF_FFFF, {round_name, ", instruction word beside the written pair"});
+      expect_read(target_addr(T_VMEM, word), vmem_shadow[word], 32'hFFFF_FFFF, {round_name, ", vector word beside the written pair"});
+    end
+    if (hclk_side)
+      expect_read(A_START_ADDR, start_value, 32'h3FF, {round_name, ", START_ADDR through hrst_n"});
+    else
+      expect_read(A_START_ADDR, 32'h0, 32'h3FF, {round_name, ", START_ADDR after vrst_n"});
+    read32(A_SCRATCH, seen);
+    if (seen !== scratch)
+      fail_check($sformatf("%s: SCRATCH 0x%08h at the end, expected 0x%08h", round_name, seen, scratch));
+    scratch_value = seen;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Runs
+  // --------------------------------------------------------------------------
+
+  // Pulses shorter than an hclk period in test_mode, during reads or during writes
+  task automatic test_fix_pulse(bit write);
+    real widths  [2] = '{0.6, 1.5};
+    int  targets [3] = '{T_START_ADDR, T_IMEM, T_VMEM};
+    prepare_bridge();
+    test_mode = 1'b1;
+    reset_counts();
+    foreach (widths[w])
+      foreach (targets[t])
+        for (int phase = 0; phase < 4; phase++)
+          for (int position = 0; position < 13; position++)
+            pulse_probe(targets[t], write, widths[w], phase, position);
+    show_counts(write ? "writes against short vrst_n pulses" : "reads against short vrst_n pulses");
+    test_mode = 1'b0;
+  endtask
+
+  // Pulses just under and just over one hclk period, in test_mode and in functional mode
+  task automatic test_fix_pulse_width();
+    real widths [2] = '{9.6, 10.4};
+    prepare_bridge();
+    for (int mode = 1; mode >= 0; mode--) begin
+      test_mode = mode[0];
+      reset_counts();
+      foreach (widths[w])
+        for (int write = 0; write < 2; write++)
+          for (int phase = 0; phase < 4; phase++)
+            for (int position = 0; position < 13; position++)
+              pulse_probe(T_IMEM, write[0], widths[w], phase, position);
+      show_counts($sformatf("accesses against 9.6 and 10.4 ns vrst_n pulses, test_mode %0b", mode));
+    end
+    test_mode = 1'b0;
+  endtask
+
+  // Accesses that start in the first hclk cycle after a vrst_n pulse ends
+  task automatic test_fix_pulse_after();
+    real widths  [4] = '{0.6, 1.5, 9.6, 10.4};
+    real leads   [4] = '{0.35, 3.35, 6.35, 9.35};
+    int  targets [3] = '{T_START_ADDR, T_IMEM, T_VMEM};
+    prepare_bridge();
+    test_mode = 1'b1;
+    reset_counts();
+    foreach (widths[w])
+      foreach (targets[t])
+        for (int write = 0; write < 2; write++)
+          for (int phase = 0; phase < 4; phase++)
+            foreach (leads[l])
+              if ((phase + l) % 2 == write)
+                after_probe(targets[t], write[0], 1'b0, widths[w], phase, leads[l]);
+    show_counts("accesses in the first hclk cycle after a short vrst_n pulse");
+    test_mode = 1'b0;
+  endtask
+
+  // A reset alone in back-to-back traffic, then an access in the first hclk cycle after it ends
+  task automatic test_fix_reset_alone(bit hclk_side);
+    real holds   [2] = '{50.0, 150.0};
+    real leads   [2] = '{0.35, 6.35};
+    int  targets [4] = '{T_START_ADDR, T_IMEM, T_VMEM, T_SCRATCH};
+    real hold;
+    prepare_bridge();
+    for (int mode = 0; mode < 2; mode++) begin
+      test_mode = mode[0];
+      reset_counts();
+      hold = holds[hclk_side ? 0 : 1];
+      for (int round = 0; round < 12; round++)
+        traffic_round(hclk_side, 40.45 + 37.3 * round, hold, round);
+      show_counts($sformatf("traffic against a %0.0f ns %s, test_mode %0d", hold, hclk_side ? "hrst_n" : "vrst_n", mode));
+      reset_counts();
+      foreach (targets[t])
+        for (int write = 0; write < 2; write++)
+          for (int phase = 0; phase < 4; phase++)
+            foreach (leads[l])
+              after_probe(targets[t], write[0], hclk_side, hold, phase, leads[l]);
+      show_counts($sformatf("accesses in the first hclk cycle after a %0.0f ns %s, test_mode %0d", hold,
+                            hclk_side ? "hrst_n" : "vrst_n", mode));
+    end
+    test_mode = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1826,6 +2581,12 @@
       "eco_return":      test_eco_return();
       "eco_access":      test_eco_access();
       "eco_resets":      test_eco_resets();
+      "fix_pulse_read":  test_fix_pulse(1'b0);
+      "fix_pulse_write": test_fix_pulse(1'b1);
+      "fix_pulse_width": test_fix_pulse_width();
+      "fix_pulse_after": test_fix_pulse_after();
+      "fix_vreset":      test_fix_reset_alone(1'b0);
+      "fix_hreset":      test_fix_reset_alone(1'b1);
       default:       fail_check($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
