// Destination half of a four-phase request/acknowledge handshake
module rwb_handshake_dst #(
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic req,
  input  logic hold,
  output logic arrived,
  output logic active,
  output logic ack
);

  logic req_sync;
  logic req_seen;

  // The request synchroniser and its edge detector reset to 1, as if a request were already
  // up. A reset of this side alone while req is high then shows no rise, so a request in
  // flight is dropped rather than delivered twice. Scan forces the input to the same value.
  rwb_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req | test_mode),
    .q(req_sync)
  );

  // edge detect and acknowledge
  if (ASYNC_RESET) begin : g_async_ack
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_seen <= 1'b1;
        ack <= 1'b1;
      end else begin
        req_seen <= req_sync;
        ack <= req_seen && !hold;
      end
    end
  end else begin : g_sync_ack
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_seen <= 1'b1;
        ack <= 1'b1;
      end else begin
        req_seen <= req_sync;
        ack <= req_seen && !hold;
      end
    end
  end

  assign arrived = req_sync && !req_seen && !test_mode;
  assign active = req_sync;

endmodule
