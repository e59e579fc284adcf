// Stitched rwb_slice on the scan testbenches' ports, every functional input held low
module scan_harness #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);

  rwb_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .wr_valid(1'b0),
    .wr_data(128'd0),
    .wr_col(6'd0),
    .wr_word(1'b0),
    .wr_line(3'd0),
    .cfg_rotation(2'd0),
    .cfg_delta_en(1'b0),
    .dr_valid(),
    .dr_col(),
    .dr_lower(),
    .cs_valid(),
    .cs_data(),
    .cs_last(),
    .cs_col(),
    .cs_lower(),
    .cs_block(),
    .cs_delta(),
    .cs_credit(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ready = 1'b1;

endmodule
