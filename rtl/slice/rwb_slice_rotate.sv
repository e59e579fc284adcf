// 4x4 block rotation and transpose with its output register
module rwb_slice_rotate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [1:0]   cfg_rotation,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tag,
  output logic         in_ready,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_tag,
  input  logic         out_ready
);

  logic [3:0]   rotation_select;
  logic         load;
  logic [511:0] rotated;
  logic         block_clk;

  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  // Decode the rotation into a registered one-hot select to keep the wide mux shallow.
  always_ff @(posedge clk) begin
    rotation_select <= 4'b0001 << cfg_rotation;
  end

  // out[r][c] from in[row][column], pixel c of row r at bits 128r + 32c
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        rotated[128*r + 32*c +: 32] =
          ({32{rotation_select[rwb_pkg::ROT_0]}} & in_data[128*r + 32*c +: 32])
          | ({32{rotation_select[rwb_pkg::ROT_90]}} & in_data[128*(3 - c) + 32*r +: 32])
          | ({32{rotation_select[rwb_pkg::ROT_180]}} & in_data[128*(3 - r) + 32*(3 - c) +: 32])
          | ({32{rotation_select[rwb_pkg::ROT_270]}} & in_data[128*c + 32*(3 - r) +: 32]);
      end
    end
  end

  // block register
  rwb_clock_gate u_block_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_enable),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    out_data <= rotated;
    out_tag <= in_tag;
  end

endmodule
