// Core reset: asynchronous assertion, release through two flops and a hold count
module rwb_core_reset #(
  parameter int HOLD_CYCLES = 64
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES);

  logic [1:0]             stage;
  logic [COUNT_WIDTH-1:0] count;
  logic                   released;

  // The core stays in reset for HOLD_CYCLES after the two-flop release, whatever the length
  // of rst_n. A START written just before rst_n falls reaches the core side of its crossing
  // up to one apb_pclk period plus a synchroniser later, and must find that side still in
  // reset to be dropped. The hold also gives every unit down the delay line a reset longer
  // than the line itself.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
      count <= '0;
      released <= 1'b0;
    end else begin
      stage <= {stage[0], 1'b1};
      if (stage[1] && !released) begin
        count <= count + 1'b1;
        released <= (count == COUNT_WIDTH'(HOLD_CYCLES - 1));
      end
    end
  end

  // The tester drives the reset pin directly in scan, so bypass the flops there.
  assign rst_n = test_mode ? arst_n : released;

endmodule
