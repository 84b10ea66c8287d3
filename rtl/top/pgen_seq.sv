// ----------------------------------------------------------------------------
// pgen_seq.sv : instruction fetch, decode and issue
// ----------------------------------------------------------------------------

module pgen_seq
  import pgen_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Run control
  input  logic                  start,
  input  logic                  stop,
  input  logic [VADDR_W-1:0]    start_addr,
  input  logic                  mbist_active,
  input  logic                  stopped,
  input  logic [DELAY_W-1:0]    expect_delay,

  // Status
  output logic                  running,
  output logic                  halted,
  output logic                  error,
  output logic                  match_wait,
  output logic                  timeout,
  output logic                  aborted,
  output logic [3:0]            err_code,
  output logic [VADDR_W-1:0]    err_addr,
  output logic [CYCLE_W-1:0]    cycle,

  // Instruction load port
  input  logic                  imem_valid,
  input  logic                  imem_write,
  input  logic [VADDR_W-1:0]    imem_addr,
  input  logic [31:0]           imem_wdata,
  output logic                  imem_ack,
  output logic [31:0]           imem_rdata,

  // BIST port of the instruction SRAMs
  input  logic                  ibist_en,
  input  logic                  ibist_men,
  input  logic                  ibist_wen,
  input  logic                  ibist_ren,
  input  logic [7:0]            ibist_addr,
  input  logic [31:0]           ibist_din,
  input  logic [31:0]           ibist_bm,
  output logic [127:0]          ibist_dout,

  // Issue bus
  output logic                  seq_valid,
  output logic [VADDR_W-1:0]    seq_addr,
  output logic                  seq_two,
  output logic [REPEAT_W-1:0]   seq_repeat0,
  output logic [REPEAT_W-1:0]   seq_repeat1,
  output logic                  seq_hold,
  output logic                  seq_start,
  output logic                  seq_stop,
  output logic [WAIT_TAG_W-1:0] wait_tag,

  // Credits and match return
  input  logic [1:0]            credit_return,
  input  logic [2*PARTS-1:0]    fail_match_retimed,
  input  logic [1:0]            slot_waited
);

  localparam int WORD_W = VADDR_W - 1;

  // Even bank word of the pair that starts at a vector; the odd word drops bit 0
  function automatic logic [WORD_W-1:0] even_word(input logic [VADDR_W-1:0] addr);
    return addr[VADDR_W-1:1] + WORD_W'(addr[0]);
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Sequencer state
  logic                 waiting;
  logic                 pair_valid;
  logic                 dout_fresh;
  logic                 first_pending;
  logic                 mbist_seen;

  // Address of the last read, as latched by the SRAMs
  logic [VADDR_W-1:0]   fetch_addr;
  logic [WORD_W-1:0]    fetch_even;
  logic [WORD_W-1:0]    fetch_odd;

  // Pair register at the SRAM pins
  logic                 pair_clk;
  logic                 pair_enable;
  logic [VADDR_W-1:0]   pair_addr;
  logic [31:0]          pair_even;
  logic [31:0]          pair_odd;

  // SRAM pins
  logic [31:0]          dout_e0;
  logic [31:0]          dout_e1;
  logic [31:0]          dout_o0;
  logic [31:0]          dout_o1;
  logic                 sram_enable;
  logic                 read;
  logic                 write;
  logic [WORD_W-1:0]    next_even;
  logic [WORD_W-1:0]    next_odd;
  logic [VADDR_W-1:0]   next_addr;

  // Decode of the even and odd words
  logic [31:0]          word        [2];
  logic [3:0]           word_op     [2];
  logic [1:0]           word_sel    [2];
  logic [VADDR_W-1:0]   word_target [2];
  logic [REPEAT_W-1:0]  word_field  [2];
  logic [1:0]           word_call;
  logic [1:0]           word_return;
  logic [1:0]           word_set;
  logic [1:0]           word_end;
  logic [1:0]           word_match;
  logic [1:0]           word_halt;
  logic [1:0]           word_change;
  logic [1:0]           word_zero;
  logic [1:0]           word_one;
  logic [1:0]           word_error;
  logic [3:0]           word_code   [2];
  logic [REPEAT_W-1:0]  word_repeat [2];
  logic [VADDR_W-1:0]   word_branch [2];
  logic [WORD_W-1:0]    word_even   [2];
  logic [WORD_W-1:0]    word_odd    [2];
  logic [1:0]           word_runs;

  // Pair decode
  logic                 first;
  logic                 second;
  logic [VADDR_W-1:0]   slot_addr   [2];
  logic [VADDR_W-1:0]   after_addr  [2];
  logic                 take0;
  logic                 take1;
  logic                 taken;
  logic                 taken_word;
  logic                 slot1_runs;
  logic                 conflict;
  logic                 park;
  logic                 halt_taken;
  logic                 match_taken;

  // Issue decision
  logic                 decode;
  logic                 stop_event;
  logic                 start_accept;
  logic                 credit_ok;
  logic                 pair_error;
  logic [3:0]           pair_code;
  logic [VADDR_W-1:0]   pair_error_addr;
  logic                 issue;
  logic                 stall;
  logic [1:0]           issue_count;

  // Next-address candidates
  logic [VADDR_W-1:0]   seq_next_addr;
  logic [WORD_W-1:0]    seq_next_even;
  logic [WORD_W-1:0]    seq_next_odd;
  logic [VADDR_W-1:0]   alt_addr;
  logic [WORD_W-1:0]    alt_even;
  logic [WORD_W-1:0]    alt_odd;

  // Subroutine stack
  logic                 stack_clk;
  logic                 push;
  logic                 pop;
  logic                 call_taken;
  logic [VADDR_W-1:0]   stack [STACK_DEPTH];
  logic [WORD_W-1:0]    stack_top_even;
  logic [3:0]           depth;
  logic                 stack_full;
  logic                 stack_empty;

  // Loop counters
  logic [REPEAT_W-1:0]  counter          [LOOPS];
  logic [REPEAT_W-1:0]  counter_next     [LOOPS];
  logic [LOOPS-1:0]     counter_one;
  logic [LOOPS-1:0]     counter_one_next;
  logic [LOOPS-1:0]     counter_two;
  logic [LOOPS-1:0]     counter_load;
  logic [LOOPS-1:0]     loop_set     [2];
  logic [LOOPS-1:0]     loop_end     [2];

  // Credits
  logic [4:0]           credit;
  logic [4:0]           credit_next;
  logic                 credit_ge1;
  logic                 credit_ge2;

  // Match-wait
  logic [1:0]           slot_match;
  logic                 match_open;
  logic                 match_exit;
  logic                 timeout_exit;
  logic [REPEAT_W-1:0]  wait_timer;
  logic                 wait_last;
  logic [4:0]           wait_age;
  logic [VADDR_W-1:0]   resume_addr;
  logic [VADDR_W-1:0]   timeout_addr;

  // Instruction load
  logic                 load_pending;
  logic                 load_write;
  logic [VADDR_W-1:0]   load_addr;
  logic [31:0]          load_data;
  logic [3:0]           load_bank;
  logic [3:0]           bank_write;
  logic                 load_done;
  logic                 load_go;
  logic                 load_clk;

  // Issue register
  logic                 issue_clk;

  // Cycle counter
  logic                 cycle_step;
  logic                 low_full;
  logic                 both_full;

  // ==========================================================================
  // Run control
  // ==========================================================================

  // MBIST entry acts once, as a stop
  assign stop_event   = stop || (mbist_active && !mbist_seen);
  assign start_accept = start && !running && !mbist_active && !stop_event;
  assign decode       = running && !waiting && pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_seen <= 1'b0;
    end else begin
      mbist_seen <= mbist_active;
    end
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  // Both words are decoded before the slot order is known, so the order selects only a few control bits.
  assign word[0] = pair_even;
  assign word[1] = pair_odd;

  for (genvar w = 0; w < 2; w++) begin : g_word
    assign word_op[w]     = word[w][OP_MSB:OP_LSB];
    assign word_sel[w]    = word[w][SEL_MSB:SEL_LSB];
    assign word_target[w] = word[w][TARGET_MSB:TARGET_LSB];
    assign word_field[w]  = word[w][FIELD_MSB:FIELD_LSB];

    assign word_call[w]   = word_op[w] == OP_CALL;
    assign word_return[w] = word_op[w] == OP_RETURN;
    assign word_set[w]    = word_op[w] == OP_LOOPSET;
    assign word_end[w]    = word_op[w] == OP_LOOPEND;
    assign word_match[w]  = word_op[w] == OP_MATCH;
    assign word_halt[w]   = word_op[w] == OP_HALT;
    assign word_zero[w]   = word_field[w] == '0;
    assign word_one[w]    = word_field[w] == REPEAT_W'(1);

    // A loop end branches unless its counter steps from one to zero
    assign word_change[w] = word_op[w] == OP_JUMP || word_call[w] || word_return[w] || word_match[w] || word_halt[w]
                            || (word_end[w] && !counter_one[word_sel[w]]);

    // Own errors of an instruction
    always_comb begin
      word_error[w] = 1'b1;
      word_code[w]  = ERR_OPCODE;
      if (word_op[w][3]) begin
        word_code[w] = ERR_OPCODE;
      end else if (word_call[w] && stack_full) begin
        word_code[w] = ERR_OVERFLOW;
      end else if (word_return[w] && stack_empty) begin
        word_code[w] = ERR_UNDERFLOW;
      end else if (word_set[w] && word_zero[w]) begin
        word_code[w] = ERR_LOOPZERO;
      end else begin
        word_error[w] = 1'b0;
      end
    end

    // Loop set and match-wait use the field for their own value
    assign word_repeat[w] = (word_set[w] || word_match[w]) ? '0 : word_field[w];

    // Branch candidate with its bank words
    assign word_branch[w] = word_return[w] ? stack[0] : word_target[w];
    assign word_even[w]   = word_return[w] ? stack_top_even : even_word(word_target[w]);
    assign word_odd[w]    = word_return[w] ? stack[0][VADDR_W-1:1] : word_target[w][VADDR_W-1:1];
  end

  // ==========================================================================
  // Pair decode
  // ==========================================================================

  // Slot 0 is the odd word when the pair starts at an odd vector
  assign first  = pair_addr[0];
  assign second = !pair_addr[0];

  assign slot_addr[0]  = pair_addr;
  assign slot_addr[1]  = pair_addr + VADDR_W'(1);
  assign after_addr[0] = pair_addr + VADDR_W'(1);
  assign after_addr[1] = pair_addr + VADDR_W'(2);

  // Slot 0's change discards slot 1
  assign take0      = word_change[first];
  assign slot1_runs = !take0;
  assign take1      = slot1_runs && word_change[second];
  assign taken      = take0 || take1;
  assign taken_word = take0 ? first : second;

  assign word_runs[0] = !first || slot1_runs;
  assign word_runs[1] = first || slot1_runs;

  assign conflict    = slot1_runs && (word_set[0] || word_end[0]) && (word_set[1] || word_end[1])
                       && word_sel[0] == word_sel[1];
  assign halt_taken  = taken && word_halt[taken_word];
  assign match_taken = taken && word_match[taken_word];
  assign park        = halt_taken || match_taken;

  always_comb begin
    pair_error      = 1'b1;
    pair_code       = word_code[first];
    pair_error_addr = slot_addr[0];
    if (word_error[first]) begin
      pair_code = word_code[first];
    end else if (conflict) begin
      pair_code = ERR_COUNTER;
    end else if (slot1_runs && word_error[second]) begin
      pair_code       = word_code[second];
      pair_error_addr = slot_addr[1];
    end else begin
      pair_error = 1'b0;
    end
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  assign credit_ok   = take0 ? credit_ge1 : credit_ge2;
  assign issue       = decode && !stop_event && !pair_error && credit_ok;
  assign stall       = decode && !stop_event && !pair_error && !credit_ok;
  assign issue_count = !issue ? 2'd0 : take0 ? 2'd1 : 2'd2;
  assign push        = issue && taken && word_call[taken_word];
  assign pop         = issue && taken && word_return[taken_word];

  // ==========================================================================
  // Next address
  // ==========================================================================

  // Match-wait exit
  assign match_exit   = (slot_match[0] || slot_match[1]) && match_open;
  assign timeout_exit = wait_last;

  // Candidates that do not depend on the pair being decoded, each with its own bank words
  always_comb begin
    alt_addr = load_addr;
    alt_even = even_word(load_addr);
    alt_odd  = load_addr[VADDR_W-1:1];
    if (waiting && match_exit) begin
      alt_addr = resume_addr;
      alt_even = even_word(resume_addr);
      alt_odd  = resume_addr[VADDR_W-1:1];
    end else if (waiting) begin
      alt_addr = timeout_addr;
      alt_even = even_word(timeout_addr);
      alt_odd  = timeout_addr[VADDR_W-1:1];
    end else if (start_accept) begin
      alt_addr = start_addr;
      alt_even = even_word(start_addr);
      alt_odd  = start_addr[VADDR_W-1:1];
    end
  end

  assign seq_next_addr = fetch_addr + VADDR_W'(2);
  assign seq_next_even = fetch_even + WORD_W'(1);
  assign seq_next_odd  = fetch_odd + WORD_W'(1);

  // Late select: the flow change arrives last
  always_comb begin
    next_addr = seq_next_addr;
    next_even = seq_next_even;
    next_odd  = seq_next_odd;
    if (!running || waiting) begin
      next_addr = alt_addr;
      next_even = alt_even;
      next_odd  = alt_odd;
    end else if (pair_valid && taken) begin
      next_addr = word_branch[taken_word];
      next_even = word_even[taken_word];
      next_odd  = word_odd[taken_word];
    end
  end

  // A decoded pair that cannot issue stops the reads, so the SRAM outputs keep it
  assign load_go = load_pending && !running && !start_accept;

  always_comb begin
    read = 1'b0;
    if (stop_event) begin
      read = 1'b0;
    end else if (!running) begin
      read = start_accept || (load_go && !load_write);
    end else if (waiting) begin
      read = match_exit || timeout_exit;
    end else if (!pair_valid) begin
      read = 1'b1;
    end else begin
      read = issue && !park;
    end
  end

  assign write = load_go && load_write;

  // Functional port enable, low while the BIST owns the SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= !mbist_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr <= '0;
      fetch_even <= '0;
      fetch_odd  <= '0;
    end else if (read || write) begin
      fetch_addr <= next_addr;
      fetch_even <= next_even;
      fetch_odd  <= next_odd;
    end
  end

  // ==========================================================================
  // Instruction SRAMs
  // ==========================================================================

  pgen_sram_256x32 u_iram_e0 (
    .clk       (clk),
    .men       (sram_enable),
    .wen       (bank_write[0]),
    .ren       (read && !next_even[WORD_W-1]),
    .addr      (next_even[7:0]),
    .din       (load_data),
    .bm        ('1),
    .dout      (dout_e0),
    .bist_en   (ibist_en),
    .bist_men  (ibist_men),
    .bist_wen  (ibist_wen),
    .bist_ren  (ibist_ren),
    .bist_addr (ibist_addr),
    .bist_din  (ibist_din),
    .bist_bm   (ibist_bm)
  );

  pgen_sram_256x32 u_iram_e1 (
    .clk       (clk),
    .men       (sram_enable),
    .wen       (bank_write[1]),
    .ren       (read && next_even[WORD_W-1]),
    .addr      (next_even[7:0]),
    .din       (load_data),
    .bm        ('1),
    .dout      (dout_e1),
    .bist_en   (ibist_en),
    .bist_men  (ibist_men),
    .bist_wen  (ibist_wen),
    .bist_ren  (ibist_ren),
    .bist_addr (ibist_addr),
    .bist_din  (ibist_din),
    .bist_bm   (ibist_bm)
  );

  pgen_sram_256x32 u_iram_o0 (
    .clk       (clk),
    .men       (sram_enable),
    .wen       (bank_write[2]),
    .ren       (read && !next_odd[WORD_W-1]),
    .addr      (next_odd[7:0]),
    .din       (load_data),
    .bm        ('1),
    .dout      (dout_o0),
    .bist_en   (ibist_en),
    .bist_men  (ibist_men),
    .bist_wen  (ibist_wen),
    .bist_ren  (ibist_ren),
    .bist_addr (ibist_addr),
    .bist_din  (ibist_din),
    .bist_bm   (ibist_bm)
  );

  pgen_sram_256x32 u_iram_o1 (
    .clk       (clk),
    .men       (sram_enable),
    .wen       (bank_write[3]),
    .ren       (read && next_odd[WORD_W-1]),
    .addr      (next_odd[7:0]),
    .din       (load_data),
    .bm        ('1),
    .dout      (dout_o1),
    .bist_en   (ibist_en),
    .bist_men  (ibist_men),
    .bist_wen  (ibist_wen),
    .bist_ren  (ibist_ren),
    .bist_addr (ibist_addr),
    .bist_din  (ibist_din),
    .bist_bm   (ibist_bm)
  );

  // BIST read data, captured at the SRAM pins in the cycle after a BIST read,
  // so that each A_DOUT drives only flops: the pair register's input and
  // these. The BIST's compare reduces the captured words a cycle later.
  logic         ibist_read;
  logic         ibist_clk;
  logic [127:0] ibist_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ibist_read <= 1'b0;
    end else begin
      ibist_read <= ibist_en && ibist_men && ibist_ren;
    end
  end

  pgen_cg u_ibist_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ibist_read),
    .test_enable (test_enable),
    .gclk        (ibist_clk)
  );

  always_ff @(posedge ibist_clk or negedge rst_n) begin
    if (!rst_n) begin
      ibist_capture <= '0;
    end else begin
      ibist_capture <= {dout_o1, dout_o0, dout_e1, dout_e0};
    end
  end

  assign ibist_dout = ibist_capture;

  // ==========================================================================
  // Pair register at the SRAM pins
  // ==========================================================================

  // The read data waits at the SRAM outputs until the pair register takes it
  assign pair_enable = dout_fresh && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_fresh <= 1'b0;
    end else if (read) begin
      dout_fresh <= 1'b1;
    end else if (pair_enable) begin
      dout_fresh <= 1'b0;
    end
  end

  pgen_cg u_pair_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_addr <= '0;
      pair_even <= '0;
      pair_odd  <= '0;
    end else begin
      pair_addr <= fetch_addr;
      pair_even <= fetch_even[WORD_W-1] ? dout_e1 : dout_e0;
      pair_odd  <= fetch_odd[WORD_W-1] ? dout_o1 : dout_o0;
    end
  end

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      waiting    <= 1'b0;
      pair_valid <= 1'b0;
    end else if (stop_event) begin
      running    <= 1'b0;
      waiting    <= 1'b0;
      pair_valid <= 1'b0;
    end else if (start_accept) begin
      running    <= 1'b1;
      pair_valid <= 1'b0;
    end else if (running && waiting) begin
      if (match_exit || timeout_exit) begin
        waiting <= 1'b0;
      end
    end else if (running && !pair_valid) begin
      pair_valid <= 1'b1;
    end else if (decode && pair_error) begin
      running    <= 1'b0;
      pair_valid <= 1'b0;
    end else if (issue && park) begin
      running    <= !halt_taken;
      waiting    <= match_taken;
      pair_valid <= 1'b0;
    end else if (issue && taken) begin
      pair_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign match_wait = waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted   <= 1'b0;
      error    <= 1'b0;
      timeout  <= 1'b0;
      aborted  <= 1'b0;
      err_code <= ERR_NONE;
      err_addr <= '0;
    end else if (start_accept) begin
      halted   <= 1'b0;
      error    <= 1'b0;
      timeout  <= 1'b0;
      aborted  <= 1'b0;
      err_code <= ERR_NONE;
      err_addr <= '0;
    end else if (stop_event) begin
      if (running) begin
        aborted <= 1'b1;
      end
    end else if (running && waiting) begin
      if (timeout_exit && !match_exit) begin
        timeout <= 1'b1;
      end
    end else if (decode && pair_error) begin
      error    <= 1'b1;
      err_code <= pair_code;
      err_addr <= pair_error_addr;
    end else if (issue && halt_taken) begin
      halted <= 1'b1;
    end
  end

  // ==========================================================================
  // Subroutine stack
  // ==========================================================================

  assign stack_full     = depth[3];
  assign stack_empty    = depth == 4'd0;
  assign stack_top_even = even_word(stack[0]);

  // The issue decision only enables the stack, so the shift direction comes from the decode alone
  assign call_taken = word_call[taken_word];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else if (start_accept) begin
      depth <= '0;
    end else if (push || pop) begin
      depth <= call_taken ? depth + 4'd1 : depth - 4'd1;
    end
  end

  pgen_cg u_stack_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push || pop),
    .test_enable (test_enable),
    .gclk        (stack_clk)
  );

  // The top of the stack is entry 0, so a return reads no pointer
  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STACK_DEPTH; i++) begin
        stack[i] <= '0;
      end
    end else if (call_taken) begin
      stack[0] <= take0 ? after_addr[0] : after_addr[1];
      for (int i = 1; i < STACK_DEPTH; i++) begin
        stack[i] <= stack[i-1];
      end
    end else begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= stack[i+1];
      end
      stack[STACK_DEPTH-1] <= '0;
    end
  end

  // ==========================================================================
  // Loop counters
  // ==========================================================================

  // Loop operations of the executed words; two on one counter never issue
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int c = 0; c < LOOPS; c++) begin
        loop_set[w][c] = word_runs[w] && word_set[w] && word_sel[w] == 2'(c);
        loop_end[w][c] = word_runs[w] && word_end[w] && word_sel[w] == 2'(c);
      end
    end
  end

  // The one flags come from the next counter values, so a loop end sees a loop set of the pair before. Each
  // candidate value brings its own flag, and the issue decision only enables the load.
  always_comb begin
    for (int c = 0; c < LOOPS; c++) begin
      counter_two[c]  = counter[c] == REPEAT_W'(2);
      counter_load[c] = start_accept || (issue && (loop_set[0][c] || loop_set[1][c] || loop_end[0][c]
                                                   || loop_end[1][c]));
      if (start_accept) begin
        counter_next[c]     = '0;
        counter_one_next[c] = 1'b0;
      end else if (loop_set[0][c]) begin
        counter_next[c]     = word_field[0];
        counter_one_next[c] = word_one[0];
      end else if (loop_set[1][c]) begin
        counter_next[c]     = word_field[1];
        counter_one_next[c] = word_one[1];
      end else begin
        counter_next[c]     = counter[c] - REPEAT_W'(1);
        counter_one_next[c] = counter_two[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < LOOPS; c++) begin
        counter[c]     <= '0;
        counter_one[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < LOOPS; c++) begin
        if (counter_load[c]) begin
          counter[c]     <= counter_next[c];
          counter_one[c] <= counter_one_next[c];
        end
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign credit_next = start_accept ? 5'(FIFO_DEPTH) : credit + 5'(credit_return) - 5'(issue_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit     <= 5'(FIFO_DEPTH);
      credit_ge1 <= 1'b1;
      credit_ge2 <= 1'b1;
    end else begin
      credit     <= credit_next;
      credit_ge1 <= credit_next != 5'd0;
      credit_ge2 <= credit_next[4:1] != 4'd0;
    end
  end

  // ==========================================================================
  // Match-wait
  // ==========================================================================

  // Summary of the four partitions per slot, counted only for a slot that
  // presents the vector of the wait in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_match <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_match[s] <= slot_waited[s];
        for (int p = 0; p < PARTS; p++) begin
          if (!fail_match_retimed[2*p+s]) begin
            slot_match[s] <= 1'b0;
          end
        end
      end
    end
  end

  // The waited flag is taken as a slot is presented, so a slot of the previous wait shown before this wait's
  // issue still carries it. A match therefore counts only from the summary of the first slots shown after the
  // issue, expect_delay + 12 cycles after it. match_open is registered with the age it compares, so that the
  // expect delay's compare stays off the path into the SRAM address pins. The delay cannot change while a
  // wait runs, since its write is refused until STATUS.STOPPED.
  logic [4:0] wait_age_next;
  logic [4:0] open_age;

  assign open_age = 5'(expect_delay) + 5'd12;

  always_comb begin
    wait_age_next = wait_age;
    if (issue && match_taken) begin
      wait_age_next = '0;
    end else if (running && waiting && wait_age != '1) begin
      wait_age_next = wait_age + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_age   <= '0;
      match_open <= 1'b0;
    end else begin
      wait_age   <= wait_age_next;
      match_open <= wait_age_next >= open_age;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_timer   <= '0;
      wait_last    <= 1'b0;
      resume_addr  <= '0;
      timeout_addr <= '0;
    end else if (issue && match_taken) begin
      wait_timer   <= word_field[taken_word];
      wait_last    <= word_zero[taken_word];
      resume_addr  <= take0 ? after_addr[0] : after_addr[1];
      timeout_addr <= word_target[taken_word];
    end else if (running && waiting) begin
      wait_timer <= wait_timer - REPEAT_W'(1);
      wait_last  <= wait_timer == REPEAT_W'(1);
    end
  end

  // ==========================================================================
  // Instruction load
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_done    <= 1'b0;
      imem_ack     <= 1'b0;
    end else begin
      load_pending <= imem_valid;
      load_done    <= load_pending;
      imem_ack     <= load_done;
    end
  end

  pgen_cg u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (imem_valid),
    .test_enable (test_enable),
    .gclk        (load_clk)
  );

  // A vclk reset can clear each flop at any point of the cycle. The word,
  // its address and the direction are therefore held through a reset, and
  // each bank's write enable is an AND of flops that reset to 0, so a reset
  // can only end a write and never steer it to another word or bank.
  always_ff @(posedge load_clk) begin
    load_write <= imem_write;
    load_addr  <= imem_addr;
    load_data  <= imem_wdata;
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank <= '0;
    end else begin
      load_bank[0] <= imem_write && !imem_addr[0] && !imem_addr[VADDR_W-1];
      load_bank[1] <= imem_write && !imem_addr[0] && imem_addr[VADDR_W-1];
      load_bank[2] <= imem_write && imem_addr[0] && !imem_addr[VADDR_W-1];
      load_bank[3] <= imem_write && imem_addr[0] && imem_addr[VADDR_W-1];
    end
  end

  assign bank_write = {4{load_pending}} & load_bank;

  // A load read fetches the pair that starts at its vector, which is slot 0
  assign imem_rdata = word[first];

  // ==========================================================================
  // Issue register
  // ==========================================================================

  pgen_cg u_issue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue),
    .test_enable (test_enable),
    .gclk        (issue_clk)
  );

  // Each match-wait gets the next tag, which the shadow keeps with its held vector
  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_addr    <= '0;
      seq_two     <= 1'b0;
      seq_repeat0 <= '0;
      seq_repeat1 <= '0;
      seq_hold    <= 1'b0;
      wait_tag    <= '0;
    end else begin
      seq_addr    <= pair_addr;
      seq_two     <= !take0;
      seq_repeat0 <= word_repeat[first];
      seq_repeat1 <= word_repeat[second];
      seq_hold    <= match_taken;
      if (match_taken) begin
        wait_tag <= wait_tag + WAIT_TAG_W'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid     <= 1'b0;
      seq_start     <= 1'b0;
      seq_stop      <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      seq_valid <= issue;
      seq_stop  <= stop_event;
      seq_start <= first_pending && (issue || stop_event || (decode && pair_error));
      if (start_accept) begin
        first_pending <= 1'b1;
      end else if (issue || stop_event || (decode && pair_error)) begin
        first_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Cycle counter
  // ==========================================================================

  // Three 16-bit segments step on registered carries, which keeps the 48-bit count inside the cycle
  assign cycle_step = running || !stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle     <= '0;
      low_full  <= 1'b0;
      both_full <= 1'b0;
    end else if (start_accept) begin
      cycle     <= '0;
      low_full  <= 1'b0;
      both_full <= 1'b0;
    end else if (cycle_step) begin
      cycle[15:0] <= cycle[15:0] + 16'd1;
      low_full    <= cycle[15:0] == 16'hfffe;
      if (low_full) begin
        cycle[31:16] <= cycle[31:16] + 16'd1;
      end
      if (both_full) begin
        cycle[47:32] <= cycle[47:32] + 16'd1;
      end
      both_full   <= cycle[31:16] == 16'hffff && cycle[15:0] == 16'hfffe;
    end
  end

endmodule
