// Core status to pclk. The clk side counts each event in an 8-bit saturating accumulator and
// sends all seven counts with busy and core_reset_seen in one bundle per handshake, one
// transfer after another. An accumulator restarts when the bundle takes its count, so an
// event in that same cycle counts toward the next transfer. core_reset_seen is 1 in the first
// bundle after each core reset.
module rwb_status_crossing (
  input  logic            clk,
  input  logic            crst_n,
  input  logic            test_mode,
  input  logic            busy,
  input  logic [6:0]      events,
  output logic            launch,
  output logic            finish,
  input  logic            pclk,
  // The synchroniser resets synchronously and the other pclk flops asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic            prst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic            status_arrived,
  output logic            status_busy,
  output logic            status_core_reset,
  output logic [6:0][7:0] status_counts
);

  logic [6:0]      events_q;
  logic            busy_q;
  logic [6:0][7:0] counts;
  logic            reset_seen;
  logic            req;
  logic            ack;

  // event inputs
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      events_q <= '0;
      busy_q <= 1'b0;
    end else begin
      events_q <= events;
      busy_q <= busy;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (launch) begin
          counts[i] <= {7'd0, events_q[i]};
        end else if (events_q[i] && counts[i] != 8'hff) begin
          counts[i] <= counts[i] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!crst_n) begin
      reset_seen <= 1'b1;
    end else if (launch) begin
      reset_seen <= 1'b0;
    end
  end

  // transfer register
  always_ff @(posedge clk) begin
    if (launch) begin
      status_counts <= counts;
      status_busy <= busy_q;
      status_core_reset <= reset_seen;
    end
  end

  // Five pclk cycles of destination latency fit in the hold-off for any pclk above 40 MHz.
  rwb_handshake_src #(
    .HOLDOFF(128)
  ) u_src (
    .clk(clk),
    .rst_n(crst_n),
    .test_mode(test_mode),
    .send(1'b1),
    .ack(ack),
    .req(req),
    .launch(launch),
    .finish(finish)
  );

  // pclk side
  /* verilator lint_off PINCONNECTEMPTY */
  rwb_handshake_dst #(
    .ASYNC_RESET(1'b1)
  ) u_dst (
    .clk(pclk),
    .rst_n(prst_n),
    .test_mode(1'b0),
    .req(req),
    .hold(1'b0),
    .arrived(status_arrived),
    .active(),
    .ack(ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
