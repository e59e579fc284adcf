// BIST start from tck to clk, and done and fail back to tck.
// The tck side samples the fail bits once, when the synchronised done rises. The engines
// settle fail before done, and both are registered here first, so the bits are stable then.
module rwb_bist_crossing (
  input  logic        tck,
  // The synchronisers reset synchronously and the other flops here asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        bist_go,
  output logic        done_tck,
  output logic [18:0] fail_tck,
  input  logic        clk,
  input  logic        crst_n,
  input  logic        test_mode,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  logic        wanted;
  logic        req;
  logic        ack;
  logic        launch;
  logic        arrived;
  logic        done_core;
  logic [18:0] fail_core;
  logic        done_sync;
  logic        done_seen;
  logic        done_rise;
  logic        done_view;
  logic [18:0] fail_capture;

  // start, tck side
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wanted <= 1'b0;
    end else if (bist_go) begin
      wanted <= 1'b1;
    end else if (launch) begin
      wanted <= 1'b0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  rwb_handshake_src #(
    .ASYNC_RESET(1'b1)
  ) u_src (
    .clk(tck),
    .rst_n(trst_n),
    .test_mode(1'b0),
    .send(wanted),
    .ack(ack),
    .req(req),
    .launch(launch),
    .finish()
  );

  // start, clk side
  rwb_handshake_dst u_dst (
    .clk(clk),
    .rst_n(crst_n),
    .test_mode(test_mode),
    .req(req),
    .hold(1'b0),
    .arrived(arrived),
    .active(),
    .ack(ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!crst_n) begin
      bist_start <= 1'b0;
      done_core <= 1'b0;
      fail_core <= '0;
    end else begin
      bist_start <= arrived;
      done_core <= bist_done;
      fail_core <= bist_fail;
    end
  end

  // done and fail, tck side
  rwb_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(done_core),
    .q(done_sync)
  );

  assign done_rise = done_sync && !done_seen;

  // A new start hides the old result at once, before the engines' done has come back low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
      done_view <= 1'b0;
      fail_capture <= '0;
    end else begin
      done_seen <= done_sync;
      if (bist_go) begin
        done_view <= 1'b0;
      end else if (done_rise) begin
        done_view <= 1'b1;
      end else if (!done_sync) begin
        done_view <= 1'b0;
      end
      if (done_rise) begin
        fail_capture <= fail_core;
      end
    end
  end

  assign done_tck = done_view;
  assign fail_tck = done_view ? fail_capture : '0;

endmodule
