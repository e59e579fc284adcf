// Spine register stage for a valid-qualified bus
module rwb_pipe #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic gclk;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  rwb_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en_q),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    out_data <= in_data;
  end

endmodule
