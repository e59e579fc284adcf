// Burst address arithmetic. Each block update turns its tile (g, n) into the rotated
// output position and a descriptor for one INCR burst, and the fourth block of a tile adds
// the header's descriptor in the next cycle. base + row * pitch + column is summed in
// carry-save form, and the final add is split over two stages.

module rwb_address_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  cfg_rotation,
  input  logic [39:0] cfg_out_base,
  input  logic [23:0] cfg_out_pitch,
  input  logic [39:0] cfg_hdr_base,
  input  logic [19:0] cfg_hdr_pitch,
  input  logic [10:0] band_last,
  input  logic [7:0]  column_last,

  input  logic        update_valid,
  input  logic [7:0]  update_column,
  input  logic [10:0] update_band,
  input  logic [1:0]  update_pos,
  input  logic        update_delta,
  input  logic        update_complete,
  input  logic [3:0]  update_modes,

  output logic        desc_valid,
  output logic [39:0] desc_address,
  output logic        desc_len,
  output logic        desc_header,
  output logic [31:0] desc_header_word
);

  // Every sum below counts in units of address bit 2, so it is 38 bits wide. A block
  // address has its column and pitch shifted up by 6 (units of 256 bytes).
  localparam int W = 38;
  localparam int LOW = 19;

  typedef struct packed {
    logic        header;
    logic [1:0]  pos;
    logic        len;
    logic [22:0] header_word;
  } tag_t;

  // tile position
  logic        map_valid_q;
  logic        map_complete_q;
  logic [10:0] map_column_q;
  logic [10:0] map_row_q;
  tag_t        map_tag_q;
  logic        header_turn_q;

  // operation
  logic        op_valid_q;
  logic [10:0] op_row_q;
  logic [21:0] op_pitch_q;
  logic [16:0] op_column_q;
  tag_t        op_tag_q;

  // carry-save sum
  logic        save_valid_q;
  logic [W-1:0] save_sum_q;
  logic [W-1:0] save_carry_q;
  tag_t        save_tag_q;

  // low half added
  logic        low_valid_q;
  logic [LOW-1:0] low_sum_q;
  logic        low_carry_q;
  logic [W-LOW-1:0] high_sum_q;
  logic [W-LOW-1:0] high_carry_q;
  tag_t        low_tag_q;

  logic        desc_valid_q;
  logic [39:0] desc_address_q;
  tag_t        desc_tag_q;

  logic [10:0] band_reversed;
  logic [7:0]  column_reversed;
  logic [10:0] tile_column;
  logic [10:0] tile_row;
  logic [W-1:0] base;
  logic [W-1:0] operand [13];
  logic [W-1:0] sum [10];
  logic [W-1:0] carry [10];
  logic [W-1:0] reduced_sum;
  logic [W-1:0] reduced_carry;
  logic [LOW:0] low_total;
  logic [W-LOW-1:0] high_total;

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[W-2:0], 1'b0, a ^ b ^ c};
  endfunction

  // Tile position
  assign band_reversed = band_last - update_band;
  assign column_reversed = column_last - update_column;

  always_comb begin
    case (cfg_rotation)
      rwb_pkg::ROT_0: begin
        tile_column = 11'(update_column);
        tile_row = update_band;
      end
      rwb_pkg::ROT_90: begin
        tile_column = band_reversed;
        tile_row = 11'(update_column);
      end
      rwb_pkg::ROT_180: begin
        tile_column = 11'(column_reversed);
        tile_row = band_reversed;
      end
      default: begin
        tile_column = update_band;
        tile_row = 11'(column_reversed);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid_q <= 1'b0;
      header_turn_q <= 1'b0;
    end else begin
      map_valid_q <= update_valid;
      header_turn_q <= map_valid_q && map_complete_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      map_complete_q <= update_complete;
      map_column_q <= tile_column;
      map_row_q <= tile_row;
      map_tag_q <= {1'b0, update_pos, !update_delta, update_band, update_column, update_modes};
    end
  end

  // Operation
  // Updates come at least two cycles apart, so the header's turn never meets a block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= map_valid_q || header_turn_q;
    end
  end

  always_ff @(posedge clk) begin
    op_row_q <= map_row_q;
    if (header_turn_q) begin
      op_pitch_q <= 22'(cfg_hdr_pitch[19:2]);
      op_column_q <= 17'(map_column_q);
      op_tag_q <= {1'b1, 2'd0, 1'b0, map_tag_q.header_word};
    end else begin
      op_pitch_q <= {cfg_out_pitch[23:8], 6'd0};
      op_column_q <= {map_column_q, 6'd0};
      op_tag_q <= map_tag_q;
    end
  end

  // Carry-save sum of the base, the column and one shifted pitch per row bit
  assign base = op_tag_q.header ? cfg_hdr_base[39:2] : {cfg_out_base[39:8], 6'd0};

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      operand[k] = op_row_q[k] ? (W'(op_pitch_q) << k) : '0;
    end
    operand[11] = W'(op_column_q);
    operand[12] = base;
  end

  // Five levels of 3:2 compressors take the 13 operands to two
  always_comb begin
    {carry[0], sum[0]} = compress(operand[0], operand[1], operand[2]);
    {carry[1], sum[1]} = compress(operand[3], operand[4], operand[5]);
    {carry[2], sum[2]} = compress(operand[6], operand[7], operand[8]);
    {carry[3], sum[3]} = compress(operand[9], operand[10], operand[11]);
    {carry[4], sum[4]} = compress(sum[0], carry[0], sum[1]);
    {carry[5], sum[5]} = compress(carry[1], sum[2], carry[2]);
    {carry[6], sum[6]} = compress(sum[3], carry[3], operand[12]);
    {carry[7], sum[7]} = compress(sum[4], carry[4], sum[5]);
    {carry[8], sum[8]} = compress(carry[5], sum[6], carry[6]);
    {carry[9], sum[9]} = compress(sum[7], carry[7], sum[8]);
    {reduced_carry, reduced_sum} = compress(sum[9], carry[9], carry[8]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid_q <= 1'b0;
    end else begin
      save_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    save_sum_q <= reduced_sum;
    save_carry_q <= reduced_carry;
    save_tag_q <= op_tag_q;
  end

  // Carry-propagate add, low half
  assign low_total = (LOW+1)'(save_sum_q[LOW-1:0]) + (LOW+1)'(save_carry_q[LOW-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
    end else begin
      low_valid_q <= save_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    low_sum_q <= low_total[LOW-1:0];
    low_carry_q <= low_total[LOW];
    high_sum_q <= save_sum_q[W-1:LOW];
    high_carry_q <= save_carry_q[W-1:LOW];
    low_tag_q <= save_tag_q;
  end

  // Carry-propagate add, high half
  // The low six bits of a block's sum are zero, and its position goes to address bits 7:6.
  assign high_total = high_sum_q + high_carry_q + (W-LOW)'(low_carry_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= low_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (low_tag_q.header) begin
      desc_address_q <= {high_total, low_sum_q, 2'd0};
    end else begin
      desc_address_q <= {high_total, low_sum_q[LOW-1:6], low_tag_q.pos, 6'd0};
    end
    desc_tag_q <= low_tag_q;
  end

  assign desc_valid = desc_valid_q;
  assign desc_address = desc_address_q;
  assign desc_len = desc_tag_q.len;
  assign desc_header = desc_tag_q.header;

  // Header word: band n in bits 31:16, input column g in 15:8, block modes in 3:0
  assign desc_header_word = {5'd0, desc_tag_q.header_word[22:12], desc_tag_q.header_word[11:4], 4'd0,
                             desc_tag_q.header_word[3:0]};

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && map_valid_q))
    else $error("block updates closer than two cycles");

endmodule
