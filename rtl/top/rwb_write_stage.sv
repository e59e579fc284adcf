// Spine register stage that feeds one slice and the stages east of it
module rwb_write_stage #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the west
  input  logic         in_present,
  input  logic         in_valid,
  input  logic [1:0]   in_slice,
  input  logic [5:0]   in_column,
  input  logic         in_word,
  input  logic [2:0]   in_line,
  input  logic [127:0] in_data,
  input  logic         in_slice_rst_n,
  input  logic [1:0]   in_rotation,
  input  logic         in_delta_en,
  input  logic         in_bist_start,

  // to this stage's slice
  output logic         wr_valid,
  output logic [5:0]   wr_col,
  output logic         wr_word,
  output logic [2:0]   wr_line,
  output logic [127:0] wr_data,
  output logic         slice_rst_n,
  output logic [1:0]   cfg_rotation,
  output logic         cfg_delta_en,
  output logic         bist_start,

  // to the east
  output logic         out_valid,
  output logic [1:0]   out_slice
);

  logic         hit_q;
  logic         pass_q;
  logic [1:0]   slice_q;
  logic [5:0]   column_q;
  logic         word_q;
  logic [2:0]   line_q;
  logic [127:0] data_q;
  logic         slice_rst_q;
  logic [1:0]   rotation_q;
  logic         delta_en_q;
  logic         bist_start_q;
  logic         load;
  logic         gclk;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Strobes
  // A write travels east only as far as its own slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      hit_q <= in_valid && (in_slice == 2'(SLICE));
      bist_start_q <= in_bist_start;
    end
  end

  if (SLICE < 3) begin : g_pass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_q <= 1'b0;
      end else begin
        pass_q <= in_valid && (in_slice > 2'(SLICE));
      end
    end
  end else begin : g_last
    assign pass_q = 1'b0;
  end

  // The data register follows any write that is present, granted or not, so the grant
  // only reaches the strobe flops.
  if (SLICE > 0) begin : g_load_own
    assign load = in_present && (in_slice >= 2'(SLICE));
  end else begin : g_load_all
    assign load = in_present;
  end

  // Write data
  rwb_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en_q),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    slice_q <= in_slice;
    column_q <= in_column;
    word_q <= in_word;
    line_q <= in_line;
    data_q <= in_data;
  end

  // Reset delay line
  // Kept, because the units' own reset copies at either end register the same tap.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_rst_q <= in_slice_rst_n;
  end

  // Configuration
  always_ff @(posedge clk) begin
    rotation_q <= in_rotation;
    delta_en_q <= in_delta_en;
  end

  assign wr_valid = hit_q;
  assign wr_col = column_q;
  assign wr_word = word_q;
  assign wr_line = line_q;
  assign wr_data = data_q;
  assign slice_rst_n = slice_rst_q;
  assign cfg_rotation = rotation_q;
  assign cfg_delta_en = delta_en_q;
  assign bist_start = bist_start_q;
  assign out_valid = pass_q;
  assign out_slice = slice_q;

endmodule
