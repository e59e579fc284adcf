// Reset synchroniser, asynchronous assertion and two-flop release
module rwb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the reset pin directly in scan, so bypass the flops there.
  assign rst_n = test_mode ? arst_n : stage[1];

endmodule
