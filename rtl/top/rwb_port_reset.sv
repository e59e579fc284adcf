// Reset of one port edge: asserted at once with rst_n, released after the logic behind the port
module rwb_port_reset (
  input  logic clk,
  input  logic arst_n,
  input  logic unit_rst_n,
  output logic rst_n
);

  logic unit_seen;

  // unit_rst_n is the registered core reset of the unit behind the port, some flops down the
  // core's delay line. A short rst_n can end before that reset has reached the unit, so the
  // port opens only once unit_rst_n has been seen low since rst_n fell and then rises. The
  // port flop leaves its asynchronous reset with a low D (unit_seen is 0), and unit_seen,
  // which may leave it while unit_rst_n is already low, loads 1 again on the next edge.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      unit_seen <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      unit_seen <= unit_seen || !unit_rst_n;
      rst_n <= unit_seen && unit_rst_n;
    end
  end

endmodule
