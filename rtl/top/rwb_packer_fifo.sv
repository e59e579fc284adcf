// Coded stream FIFO of one slice in the packer
module rwb_packer_fifo
  import rwb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  coded_word_t  in_word,
  output logic         credit,

  output logic         head_valid,
  output coded_tag_t   head_tag,
  output logic         head_block_ready,
  input  logic         head_pop,
  output logic [127:0] popped_data
);

  localparam int DEPTH = CS_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  coded_tag_t         stored_tag [DEPTH];
  logic [127:0]       stored_data [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [DEPTH-1:0]   read_select_q;
  logic [DEPTH-1:0]   popped_select_q;
  logic [PTR_W:0]     count_q;
  logic [3:0]         blocks_q;
  logic               credit_q;
  logic               block_in;
  logic               block_out;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Storage
  // A popped entry cannot be written again before its credit has been to the slice and
  // back, so its data is still there when the packer reads it in the next cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    coded_word_t value_q;

    rwb_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && (write_ptr_q == PTR_W'(i))),
      .test_enable(scan_en_q),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= in_word;
    end

    assign stored_tag[i] = value_q.tag;
    assign stored_data[i] = value_q.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_select_q <= DEPTH'(1);
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr_q <= write_ptr_q + PTR_W'(1);
      end
      if (head_pop) begin
        read_ptr_q <= read_ptr_q + PTR_W'(1);
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_q + (PTR_W+1)'(in_valid) - (PTR_W+1)'(head_pop);
      credit_q <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      popped_select_q <= read_select_q;
    end
  end

  // Head tag and popped data
  always_comb begin
    head_tag = '0;
    popped_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select_q[i]) begin
        head_tag = head_tag | stored_tag[i];
      end
      if (popped_select_q[i]) begin
        popped_data = popped_data | stored_data[i];
      end
    end
  end

  assign head_valid = (count_q != '0);

  // Whole blocks present
  assign block_in = in_valid && in_word.tag.last;
  assign block_out = head_pop && head_tag.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_q <= 4'd0;
    end else begin
      blocks_q <= blocks_q + 4'(block_in) - 4'(block_out);
    end
  end

  assign credit = credit_q;
  assign head_block_ready = (blocks_q != 4'd0);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid) || (count_q < (PTR_W+1)'(DEPTH)))
    else $error("packer input FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(head_pop) || (head_valid))
    else $error("packer popped an empty FIFO");

endmodule
