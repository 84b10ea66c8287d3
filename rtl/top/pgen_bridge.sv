// ----------------------------------------------------------------------------
// pgen_bridge.sv : hclk to vclk access bridge
// ----------------------------------------------------------------------------

module pgen_bridge (
  // hclk half
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        test_enable,
  input  logic        host_start,
  input  logic [13:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_ready,
  output logic        host_busy,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic        vclk_down,

  // vclk half
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic        vclk_ready,
  output logic        access_valid,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // hclk half
  // ==========================================================================

  logic        request;
  logic        host_alive;
  logic        aborted;
  logic        request_sync;
  logic        ack;
  logic        ack_sync;
  logic        vclk_up;
  logic        start;
  logic [13:0] payload_addr;
  logic        payload_write;
  logic [31:0] payload_wdata;

  // Acknowledge resets to 1, so that after hrst_n a new request waits until
  // the vclk half is seen idle.
  pgen_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  pgen_sync #(
    .RESET_VALUE (1'b0)
  ) u_vclk_ready_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (vclk_ready),
    .q     (vclk_up)
  );

  // Refusal guard
  //
  // A vclk reset can clear an acknowledge just after this half has caught
  // it. The vclk half may then still see the request high as it leaves the
  // reset and refuse it once more, after this half has ended the access.
  // This needs vclk_up to fall within two cycles of the request's end and
  // to rise again at most four cycles after it. The refusal then reaches
  // ack_sync within two cycles of the rise, so in that case the next request
  // waits until vclk_up has been high for three cycles, and the refusal
  // shows as a busy handshake that completes nothing.
  logic [1:0] up_count;
  logic [2:0] done_count;
  logic       watch;
  logic       guard;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      up_count   <= '0;
      done_count <= '1;
      watch      <= 1'b0;
    end else begin
      if (!vclk_up) begin
        up_count <= '0;
      end else if (up_count != 2'd2) begin
        up_count <= up_count + 2'd1;
      end
      if (host_done) begin
        done_count <= '0;
      end else if (done_count != '1) begin
        done_count <= done_count + 3'd1;
      end
      if (!vclk_up && (host_done || done_count <= 3'd2)) begin
        watch <= 1'b1;
      end else if (up_count == 2'd2) begin
        watch <= 1'b0;
      end
    end
  end

  assign guard = watch && up_count != 2'd2 && done_count <= 3'd4 + 3'(up_count);

  // An access ends on the acknowledge of its own request, whose flags give
  // the outcome, or with ERROR when this half sees the vclk side in reset
  // five or more cycles after the request rose. vclk_up lags vclk_ready by
  // at most three cycles, and vclk_ready stays low two vclk cycles past the
  // vclk half's reset, so that half left the reset after the request rose
  // and refuses it if it still sees it. Seen in reset any earlier, the view
  // may be of a reset that ended before the request, which the vclk half
  // then takes as new, so the access waits for its acknowledge.
  logic [2:0] request_age;
  logic       early;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_age <= '0;
    end else if (start) begin
      request_age <= '0;
    end else if (request && request_age != '1) begin
      request_age <= request_age + 3'd1;
    end
  end

  assign early      = request && !ack_sync && !vclk_up && request_age >= 3'd5;
  assign host_ready = !request && !ack_sync && vclk_up && !guard;
  assign start      = host_start && host_ready;
  assign host_done  = (request && ack_sync) || early;
  assign host_error = early || access_error || aborted;
  assign host_rdata = access_rdata;
  assign host_busy  = request;
  assign vclk_down  = !vclk_up;

  // The vclk half sees the hclk reset through this flag, which stays low one
  // cycle longer than the reset itself
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      host_alive <= 1'b0;
    end else begin
      host_alive <= 1'b1;
    end
  end

  // Request, dropped as the access ends
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (host_done) begin
      request <= 1'b0;
    end
  end

  // Payload, loaded only from an idle handshake and never reset. Its gate is
  // kept shut during reset, so that the vclk half may still take the held
  // payload while hclk is in reset.
  logic payload_clk;

  pgen_cg u_payload_gate (
    .clk         (hclk),
    .rst_n       (1'b1),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_addr  <= host_addr;
    payload_write <= host_write;
    payload_wdata <= host_wdata;
  end

  // ==========================================================================
  // vclk half
  // ==========================================================================

  logic       host_up;
  logic       idle;
  logic       busy;
  logic       released;
  logic       host_lost;
  logic       waiting;
  logic       refuse;
  logic       complete;

  // Request resets to 1, so that after vrst_n a request still high from
  // before the reset is never started again.
  pgen_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (request),
    .q     (request_sync)
  );

  pgen_sync #(
    .RESET_VALUE (1'b0)
  ) u_host_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .d     (host_alive),
    .q     (host_up)
  );

  assign access_valid = idle && request_sync && host_up;
  assign access_addr  = payload_addr;
  assign access_write = payload_write;
  assign access_wdata = payload_wdata;

  // Handshake states: idle, busy (accepted access running), ack, and a wait
  // (all flags low) after a reset or an abort. A busy access that saw the
  // hclk side reset finishes without an acknowledge. If the request also
  // fell meanwhile, a request seen afterwards is a new one.
  //
  // A request that is still high when the wait ends with the hclk half up
  // was pending over a vclk reset, or was raised before the vclk half left
  // it. It is refused: acknowledged with aborted high, which the hclk half
  // answers as an error, and the handshake then ends as any other.
  assign waiting  = !idle && !busy && !ack;
  assign refuse   = waiting && host_up && request_sync;
  assign complete = busy && access_done && host_up && request_sync && !host_lost && !released;

  always_ff @(posedge vclk or negedge vrst_n) begin
    if (!vrst_n) begin
      idle      <= 1'b0;
      busy      <= 1'b0;
      ack       <= 1'b0;
      released  <= 1'b0;
      host_lost <= 1'b0;
    end else if (busy) begin
      if (access_done) begin
        busy      <= 1'b0;
        released  <= 1'b0;
        host_lost <= 1'b0;
        ack       <= complete;
        idle      <= released || !request_sync;
      end else begin
        if (!host_up) begin
          host_lost <= 1'b1;
        end
        if (!request_sync) begin
          released <= 1'b1;
        end
      end
    end else if (ack) begin
      if (!host_up || !request_sync) begin
        ack  <= 1'b0;
        idle <= host_up;
      end
    end else if (idle) begin
      if (!host_up) begin
        idle <= 1'b0;
      end else if (request_sync) begin
        idle <= 1'b0;
        busy <= 1'b1;
      end
    end else if (host_up) begin
      idle <= !request_sync;
      ack  <= request_sync;
    end
  end

  // Outcome flag, held with the acknowledge and kept through vrst_n, so that
  // an acknowledge that the reset clears after the hclk half caught it still
  // reads its own outcome. It changes only as an acknowledge rises.
  always_ff @(posedge vclk) begin
    if (refuse) begin
      aborted <= 1'b1;
    end else if (complete) begin
      aborted <= 1'b0;
    end
  end

endmodule
