// Reset of one port edge: asserted at once with rst_n, released after the logic behind the port
module rwb_port_reset (
  input  logic clk,
  input  logic arst_n,
  input  logic unit_rst_n,
  output logic rst_n
);

  // unit_rst_n is the registered core reset of the unit behind the port. It rises at least
  // three cycles after arst_n, so this flop always leaves its asynchronous reset with a low
  // D and needs no second stage.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= unit_rst_n;
    end
  end

endmodule
