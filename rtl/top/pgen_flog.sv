// ----------------------------------------------------------------------------
// pgen_flog.sv : fail log queue and its two SRAMs
// ----------------------------------------------------------------------------

module pgen_flog
  import pgen_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Fail return and slot addresses
  input  logic                      clear,
  input  logic [DELAY_W-1:0]        expect_delay,
  input  logic [DELAY_W-1:0]        expect_delay_next,
  input  logic [PARTS*SLOTS-1:0]    fail_mask,
  input  logic                      fail_next,
  input  logic [VADDR_W-1:0]        slot_addr0,
  input  logic [VADDR_W-1:0]        slot_addr1,
  input  logic [1:0]                slot_waited,
  input  logic [CYCLE_W-1:0]        cycle,
  input  logic                      mbist_active,
  input  logic                      stopped,

  // Waited flags of the returning slot pair
  output logic [1:0]                tap_waited,

  // Status
  output logic                      empty,
  output logic                      overflow,
  output logic [9:0]                count,
  output logic [31:0]               lost,

  // Read port, used only while stopped
  input  logic                      read_valid,
  input  logic [8:0]                read_addr,
  output logic                      read_ack,
  output logic [127:0]              read_data,

  // BIST port of both SRAMs
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  input  logic [63:0]               bist_bm
);

  localparam int ADDR_STAGES = DELAY_MAX + 4;
  localparam int INFO_W      = CYCLE_W + VADDR_W + 1;
  localparam int MASK_W      = CHANNELS * PARTS;

  // ==========================================================================
  // Slot address delay
  // ==========================================================================

  // The ring holds the shadow's slot pairs of the last ADDR_STAGES cycles,
  // one entry written a cycle. A slot leaves the shadow one cycle before its
  // fmt_ edge and its fail mask reaches the retiming register E + 3 cycles
  // after that edge, so the tap is the pair of E + 4 cycles before the
  // latest. Entries reset to 0, so that an entry not yet written reads 0.
  localparam int RING_W = 2 * VADDR_W + 2;

  logic [4:0]           addr_write_ptr;
  logic [4:0]           addr_read_ptr;
  logic [5:0]           addr_read_sum;
  logic [RING_W-1:0]    addr_entry [ADDR_STAGES];
  logic [RING_W-1:0]    addr_tap;
  logic                 delay_change;
  logic [4:0]           ring_fill;
  logic [4:0]           ring_fill_next;
  logic                 tap_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_write_ptr <= '0;
    end else if (addr_write_ptr == 5'(ADDR_STAGES - 1)) begin
      addr_write_ptr <= '0;
    end else begin
      addr_write_ptr <= addr_write_ptr + 5'd1;
    end
  end

  for (genvar k = 0; k < ADDR_STAGES; k++) begin : g_slot
    logic                 slot_clk;
    logic [RING_W-1:0]    slot_pair;

    pgen_cg u_slot_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (addr_write_ptr == 5'(k)),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_pair <= '0;
      end else begin
        slot_pair <= {slot_waited, slot_addr1, slot_addr0};
      end
    end

    assign addr_entry[k] = slot_pair;
  end

  // The tap of the next cycle is the entry E + 5 behind the next write
  // pointer. It is registered from the next expect delay, so that the tap
  // follows a delay write at the same edge as the delay itself.
  assign addr_read_sum = 6'(addr_write_ptr) + 6'(DELAY_MAX) - 6'(expect_delay_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_read_ptr <= 5'(ADDR_STAGES - 5);
    end else if (addr_read_sum >= 6'(ADDR_STAGES)) begin
      addr_read_ptr <= 5'(addr_read_sum - 6'(ADDR_STAGES));
    end else begin
      addr_read_ptr <= 5'(addr_read_sum);
    end
  end

  assign addr_tap = addr_entry[addr_read_ptr];

  // A new expect delay moves the tap onto entries written for the old one.
  // The tap counts as valid only once every entry from it to the latest has
  // been written after the change, so no slot presented before the change
  // is logged or ends a match-wait after it.
  assign delay_change   = expect_delay_next != expect_delay;
  assign ring_fill_next = delay_change ? 5'd0 : ring_fill == 5'(ADDR_STAGES) ? ring_fill : ring_fill + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_fill <= '0;
      tap_valid <= 1'b0;
    end else begin
      ring_fill <= ring_fill_next;
      tap_valid <= ring_fill_next >= 5'(expect_delay_next) + 5'd5;
    end
  end

  assign tap_waited = addr_tap[RING_W-1:2*VADDR_W] & {2{tap_valid}};

  // ==========================================================================
  // Records of this cycle
  // ==========================================================================

  logic [MASK_W-1:0]  mask0;
  logic [MASK_W-1:0]  mask1;
  logic               fail0;
  logic               fail1;
  logic [CYCLE_W-1:0] fail_cycle;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        mask0[CHANNELS*p+c] = fail_mask[SLOTS*p+2*c];
        mask1[CHANNELS*p+c] = fail_mask[SLOTS*p+2*c+1];
      end
    end
  end

  // Records of a pattern that MBIST stopped are dropped until it has drained
  logic bist_hold;
  logic discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else if (mbist_active) begin
      bist_hold <= 1'b1;
    end else if (stopped) begin
      bist_hold <= 1'b0;
    end
  end

  assign discard = mbist_active || bist_hold || !tap_valid;
  assign fail0   = |mask0 && !discard;
  assign fail1   = |mask1 && !discard;

  // The cycle counter runs whenever a fail can arrive, so the slot's cycle is
  // taken from the count one cycle earlier, which keeps the subtraction off
  // the queue's input path. It is read only with a fail, so it loads only
  // when the retiming register takes a failing mask.
  logic cycle_clk;

  pgen_cg u_cycle_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fail_next),
    .test_enable (test_enable),
    .gclk        (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_cycle <= '0;
    end else begin
      fail_cycle <= cycle - CYCLE_W'(expect_delay) - CYCLE_W'(3);
    end
  end

  // The first record taken is slot 0's if it failed, else slot 1's
  logic [MASK_W-1:0]  first_mask;
  logic [INFO_W-1:0]  first_info;
  logic [INFO_W-1:0]  second_info;

  assign first_mask  = fail0 ? mask0 : mask1;
  assign first_info  = {!fail0, fail0 ? addr_tap[VADDR_W-1:0] : addr_tap[2*VADDR_W-1:VADDR_W], fail_cycle};
  assign second_info = {1'b1, addr_tap[2*VADDR_W-1:VADDR_W], fail_cycle};

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [3:0] queue_count;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [9:0] accepted;
  logic       pop;
  logic [3:0] room;
  logic       take_first;
  logic       take_second;
  logic [1:0] taken;
  logic [1:0] refused;
  logic       log_full;
  logic       flush;

  // A record is taken while the queue, after this cycle's SRAM write, has a
  // free entry and the log has not reached its depth. The first record
  // refused stops logging. MBIST empties the queue and the counts, because
  // the BIST owns the SRAMs and leaves them all zero.
  assign flush       = clear || mbist_active;
  assign pop         = queue_count != 4'd0 && !mbist_active;
  assign room        = 4'(FLOG_QUEUE) - queue_count + 4'(pop);
  assign log_full    = accepted == 10'(FLOG_DEPTH);
  assign take_first  = !overflow && !log_full && (fail0 || fail1) && room >= 4'd1;
  assign take_second = !overflow && take_first && fail0 && fail1 && room >= 4'd2 && accepted != 10'(FLOG_DEPTH - 1);
  assign taken       = 2'(take_first) + 2'(take_second);
  assign refused     = 2'(fail0) + 2'(fail1) - taken;

  logic [32:0] lost_sum;

  assign lost_sum = {1'b0, lost} + 33'(refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
      accepted    <= '0;
      count       <= '0;
      overflow    <= 1'b0;
    end else if (flush) begin
      queue_count <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
      accepted    <= '0;
      count       <= '0;
      overflow    <= 1'b0;
    end else begin
      queue_count <= queue_count + 4'(taken) - 4'(pop);
      write_ptr   <= write_ptr + 3'(taken);
      read_ptr    <= read_ptr + 3'(pop);
      accepted    <= accepted + 10'(taken);
      count       <= count + 10'(pop);
      if (refused != 2'd0) begin
        overflow <= 1'b1;
      end
    end
  end

  // Lost count, changed only by a clear or a refused record
  logic lost_clk;

  pgen_cg u_lost_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (flush || refused != 2'd0),
    .test_enable (test_enable),
    .gclk        (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (flush) begin
      lost <= '0;
    end else begin
      lost <= lost_sum[32] ? '1 : lost_sum[31:0];
    end
  end


  // ==========================================================================
  // Queue of eight records
  // ==========================================================================

  // Entries are clock gated. Consecutive records go to entries of opposite
  // parity, so each parity has one input multiplexer.
  logic [MASK_W-1:0]     even_mask;
  logic [MASK_W-1:0]     odd_mask;
  logic [INFO_W-1:0]     even_info;
  logic [INFO_W-1:0]     odd_info;
  logic [FLOG_QUEUE-1:0] entry_load;
  logic [MASK_W-1:0]     entry_mask [FLOG_QUEUE];
  logic [INFO_W-1:0]     entry_info [FLOG_QUEUE];

  assign even_mask = write_ptr[0] ? mask1 : first_mask;
  assign odd_mask  = write_ptr[0] ? first_mask : mask1;
  assign even_info = write_ptr[0] ? second_info : first_info;
  assign odd_info  = write_ptr[0] ? first_info : second_info;

  for (genvar i = 0; i < FLOG_QUEUE; i++) begin : g_entry
    logic              entry_clk;
    logic [MASK_W-1:0] stored_mask;
    logic [INFO_W-1:0] stored_info;

    assign entry_load[i] = (take_first && write_ptr == 3'(i)) || (take_second && write_ptr + 3'd1 == 3'(i));

    pgen_cg u_cg (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_mask <= (i % 2 == 0) ? even_mask : odd_mask;
      stored_info <= (i % 2 == 0) ? even_info : odd_info;
    end

    assign entry_mask[i] = stored_mask;
    assign entry_info[i] = stored_info;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // The layout clocks these macros early, so every functional input pin is
  // driven by a register with no logic after it. A queue entry is popped
  // into these pin registers and written one edge later; a read is latched
  // one edge after read_valid. The read data is registered from A_DOUT alone.
  logic         pin_men;
  logic         pin_wen;
  logic         pin_ren;
  logic [8:0]   pin_addr;
  logic         pin_clk;
  logic [63:0]  pin_mask_din;
  logic [63:0]  pin_info_din;
  logic [63:0]  mask_dout;
  logic [63:0]  info_dout;
  logic         read_issued;
  logic         read_latched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b1;
    end else begin
      pin_men <= (pop || read_valid) && !mbist_active;
      pin_wen <= pop;
      pin_ren <= !pop;
    end
  end

  // Address and write data are held through a vclk reset, so a write whose
  // enables have not cleared yet still goes to its own word
  always_ff @(posedge clk) begin
    pin_addr <= pop ? count[8:0] : read_addr;
  end

  // The last record is written one edge after its pop, from the pin registers
  assign empty = queue_count == 4'd0 && !pin_wen;

  // Write data, loaded only by a pop
  pgen_cg u_din_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_mask_din <= entry_mask[read_ptr];
    pin_info_din <= {{(64-INFO_W){1'b0}}, entry_info[read_ptr]};
  end

  pgen_sram_512x64 u_flog_mask (
    .clk       (clk),
    .men       (pin_men),
    .wen       (pin_wen),
    .ren       (pin_ren),
    .addr      (pin_addr),
    .din       (pin_mask_din),
    .bm        ('1),
    .dout      (mask_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pgen_sram_512x64 u_flog_info (
    .clk       (clk),
    .men       (pin_men),
    .wen       (pin_wen),
    .ren       (pin_ren),
    .addr      (pin_addr),
    .din       (pin_info_din),
    .bm        ('1),
    .dout      (info_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Read data registered at the macro pins, for the read port and for BIST.
  // A read is latched by the SRAMs one edge after read_valid and its data
  // is registered at the next edge, when read_ack rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_latched <= 1'b0;
      read_ack     <= 1'b0;
    end else begin
      read_issued  <= read_valid;
      read_latched <= read_issued;
      read_ack     <= read_latched;
    end
  end

  // The loader takes the read data only with read_ack, and the BIST's
  // compare only while MBIST is active
  logic read_clk;

  pgen_cg u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_latched || mbist_active),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= {info_dout, mask_dout};
    end
  end

endmodule
