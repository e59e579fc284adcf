// Coded stream output. The stream holds one assembled block and sends it as four raw words
// or two delta words, one word a cycle while it holds a credit. It starts with CS_CREDITS
// credits after reset, spends one a word, and gets one back for each cs_credit pulse.
module rwb_slice_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         cfg_delta_en,
  input  logic         in_valid,
  input  logic [511:0] in_pixels,
  input  logic [179:0] in_deltas,
  input  logic         in_fits,
  input  logic [7:0]   in_tag,
  output logic         in_ready,
  input  logic         cs_credit,
  output logic         cs_valid,
  output logic [127:0] cs_data,
  output logic         cs_last,
  output logic [5:0]   cs_col,
  output logic         cs_lower,
  output logic         cs_block,
  output logic         cs_delta
);

  localparam int CREDITS = rwb_pkg::CS_CREDITS;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                held;
  logic [511:0]        block_pixels;
  logic [179:0]        block_deltas;
  logic                block_delta;
  logic [7:0]          block_tag;
  logic                block_clk;
  logic [1:0]          word;
  logic                word_last;
  logic [127:0]        word_data;
  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic                send;
  logic                take;
  logic                word_clk;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= cs_credit;
    end
  end

  // A returned credit can be spent in the cycle it arrives, which keeps the round trip short.
  assign send = held && ((credits != '0) || credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // block buffer
  assign in_ready = !held || (send && word_last);
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= take || (held && !(send && word_last));
    end
  end

  rwb_clock_gate u_block_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_enable),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_pixels <= in_pixels;
    block_deltas <= in_deltas;
    block_delta <= in_fits && cfg_delta_en;
    block_tag <= in_tag;
  end

  // word sequence
  always_ff @(posedge clk) begin
    if (take) begin
      word <= 2'd0;
      word_last <= 1'b0;
    end else if (send) begin
      word <= word + 1'b1;
      word_last <= block_delta ? (word == 2'd0) : (word == 2'd2);
    end
  end

  // A delta block is the first pixel and fifteen 12-bit codes, padded to 256 bits.
  always_comb begin
    if (!block_delta) begin
      word_data = block_pixels[128*word +: 128];
    end else if (word[0]) begin
      word_data = {44'd0, block_deltas[179:96]};
    end else begin
      word_data = {block_deltas[95:0], block_pixels[31:0]};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= send;
    end
  end

  rwb_clock_gate u_word_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_enable),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    cs_data <= word_data;
    cs_last <= word_last;
    cs_col <= block_tag[7:2];
    cs_lower <= block_tag[1];
    cs_block <= block_tag[0];
    cs_delta <= block_delta;
  end

  // The top returns one credit for each word it took.
  assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_W'(CREDITS))
    else $error("coded stream credit count above CS_CREDITS");

endmodule
