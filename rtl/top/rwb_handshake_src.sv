// Source half of a four-phase request/acknowledge handshake
module rwb_handshake_src #(
  parameter bit ASYNC_RESET = 1'b0,
  parameter int HOLDOFF = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic send,
  input  logic ack,
  output logic req,
  output logic launch,
  output logic finish
);

  logic ack_sync;
  logic quiet;

  // The acknowledge synchroniser resets to 1, the busy value, so after a reset of either side
  // the source raises req only once the destination shows ack low. Scan holds it at 1 too.
  rwb_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack | test_mode),
    .q(ack_sync)
  );

  // A destination on a slower clock can still raise ack for a request that a reset of this
  // side withdrew, and that late ack would complete the next transfer early. Such a source
  // therefore waits HOLDOFF cycles after its reset before it trusts ack.
  if (HOLDOFF > 0) begin : g_holdoff
    logic [$clog2(HOLDOFF + 1)-1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= HOLDOFF[$clog2(HOLDOFF + 1)-1:0];
      end else if (count != '0) begin
        count <= count - 1'b1;
      end
    end

    assign quiet = (count == '0);
  end else begin : g_no_holdoff
    assign quiet = 1'b1;
  end

  assign launch = send && quiet && !req && !ack_sync;
  assign finish = req && ack_sync;

  // request
  if (ASYNC_RESET) begin : g_async_req
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req <= 1'b0;
      end else if (launch) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
    end
  end else begin : g_sync_req
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req <= 1'b0;
      end else if (launch) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
    end
  end

endmodule
