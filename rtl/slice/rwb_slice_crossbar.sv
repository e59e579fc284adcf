// Bank-to-lane crossbar with its output register
module rwb_slice_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,
  input  logic [3:0][127:0] bank_rdata,
  input  logic              land,
  input  logic [7:0]        land_tag,
  input  logic [3:0]        land_select,
  output logic              out_valid,
  output logic [511:0]      out_data,
  output logic [7:0]        out_tag,
  input  logic              out_ready
);

  logic              pending;
  logic              available;
  logic              load;
  logic [3:0][127:0] lanes;
  logic              lane_clk;

  // The read registers hold a block until it moves on.
  assign available = land || pending;
  assign load = available && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pending <= available && !load;
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  // lane k takes bank (shift + k) mod 4
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        lanes[lane] = lanes[lane] | ({128{land_select[shift]}} & bank_rdata[(shift + lane) % 4]);
      end
    end
  end

  // lane register
  rwb_clock_gate u_lane_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_enable),
    .gclk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    out_data <= lanes;
    out_tag <= land_tag;
  end

endmodule
