// Burst packer. A slice is chosen round robin whenever a whole block of it waits in its
// FIFO, so a block is popped one word per cycle without gaps. Word pairs become 256-bit
// beats for the staging ring, and each block start goes through the header unit and the
// address unit to a burst descriptor. Space for a block is reserved when it starts.

module rwb_packer
  import rwb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic                      bist_mode,
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic                      bist_fail,

  // coded streams
  input  logic [SLICES-1:0]         cs_valid,
  input  coded_word_t [SLICES-1:0]  cs_word,
  output logic [SLICES-1:0]         cs_credit,

  // configuration
  input  logic [1:0]                cfg_rotation,
  input  logic [39:0]               cfg_out_base,
  input  logic [23:0]               cfg_out_pitch,
  input  logic [39:0]               cfg_hdr_base,
  input  logic [19:0]               cfg_hdr_pitch,
  input  logic [10:0]               band_last,
  input  logic [7:0]                column_last,

  // frame control
  input  logic                      clear_start,
  output logic                      clearing,
  output logic                      tile_done,

  // staging ring
  output logic                      ring_reserve,
  output logic                      ring_reserve_two,
  input  logic                      ring_space,
  output logic                      beat_valid,
  output logic [255:0]              beat_data,
  input  logic                      beat_taken,

  // burst descriptors
  output logic                      desc_reserve,
  output logic                      desc_reserve_two,
  output logic                      desc_refund,
  input  logic                      desc_space,
  output logic                      desc_valid,
  output logic [39:0]               desc_address,
  output logic                      desc_len,
  output logic                      desc_header,
  output logic [31:0]               desc_header_word
);

  logic [SLICES-1:0]        head_valid;
  coded_tag_t [SLICES-1:0]  head_tag;
  logic [SLICES-1:0]        block_ready;
  logic [SLICES-1:0]        pop;
  logic [127:0]             popped_data [SLICES];

  logic                     active_q;
  logic [1:0]               select_q;
  logic                     even_q;
  logic                     word_q;
  logic                     word_even_q;
  logic [SLICES-1:0]        word_slice_q;
  logic [127:0]             low_q;
  logic [255:0]             beat_q;
  logic                     beat_valid_q;

  logic                     block_valid_q;
  logic [7:0]               block_column_q;
  logic                     block_lower_q;
  logic                     block_right_q;
  logic                     block_delta_q;

  logic [1:0]               pick;
  logic                     pick_found;
  logic                     start;
  logic [1:0]               select;
  logic                     popping;
  coded_tag_t               tag;
  logic [127:0]             word_data;
  logic                     low_gclk;
  logic                     beat_gclk;

  logic                     update_valid;
  logic [7:0]               update_column;
  logic [10:0]              update_band;
  logic [1:0]               update_pos;
  logic                     update_delta;
  logic                     update_lower;
  logic                     update_complete;
  logic [3:0]               update_modes;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Input FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    rwb_packer_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(cs_valid[s]),
      .in_word(cs_word[s]),
      .credit(cs_credit[s]),
      .head_valid(head_valid[s]),
      .head_tag(head_tag[s]),
      .head_block_ready(block_ready[s]),
      .head_pop(pop[s]),
      .popped_data(popped_data[s])
    );
  end

  // Round robin at block boundaries
  // Only the tags take part, and the popped word's data is read in the next cycle.
  always_comb begin
    pick = select_q;
    pick_found = 1'b0;
    for (int i = 1; i <= SLICES; i++) begin
      if (!pick_found && block_ready[2'(select_q + 2'(i))]) begin
        pick = 2'(select_q + 2'(i));
        pick_found = 1'b1;
      end
    end
  end

  assign start = !active_q && pick_found && ring_space && desc_space;
  assign select = active_q ? select_q : pick;
  assign popping = (active_q && head_valid[select_q]) || start;
  assign tag = head_tag[select];

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign pop[s] = popping && (select == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      select_q <= 2'd3;
      even_q <= 1'b1;
      word_q <= 1'b0;
    end else begin
      if (popping) begin
        active_q <= !tag.last;
        select_q <= select;
        even_q <= !even_q;
      end
      word_q <= popping;
    end
  end

  always_ff @(posedge clk) begin
    word_even_q <= even_q;
    word_slice_q <= pop;
  end

  // Beat assembly
  // A beat waits at most one cycle for its ring slot, so the beat register is always free
  // before the next pair of words completes.
  always_comb begin
    word_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (word_slice_q[s]) begin
        word_data = word_data | popped_data[s];
      end
    end
  end

  rwb_clock_gate u_low_gate (
    .clk(clk),
    .enable(word_q && word_even_q),
    .test_enable(scan_en_q),
    .gclk(low_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_q <= word_data;
  end

  rwb_clock_gate u_beat_gate (
    .clk(clk),
    .enable(word_q && !word_even_q),
    .test_enable(scan_en_q),
    .gclk(beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_q <= {word_data, low_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (word_q && !word_even_q) begin
      beat_valid_q <= 1'b1;
    end else if (beat_taken) begin
      beat_valid_q <= 1'b0;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_q;

  // Reservations
  // A lower block may finish its tile, so it also reserves the header's descriptor, which
  // is refunded if it does not.
  assign ring_reserve = start;
  assign ring_reserve_two = !tag.delta;
  assign desc_reserve = start;
  assign desc_reserve_two = tag.lower;
  assign desc_refund = update_valid && update_lower && !update_complete;

  // Block start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block_column_q <= {tag.column, pick};
      block_lower_q <= tag.lower;
      block_right_q <= tag.block;
      block_delta_q <= tag.delta;
    end
  end

  // Tile headers
  rwb_header_unit u_header (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .cfg_rotation(cfg_rotation),
    .clear_start(clear_start),
    .clearing(clearing),
    .block_valid(block_valid_q),
    .block_column(block_column_q),
    .block_lower(block_lower_q),
    .block_right(block_right_q),
    .block_delta(block_delta_q),
    .update_valid(update_valid),
    .update_column(update_column),
    .update_band(update_band),
    .update_pos(update_pos),
    .update_delta(update_delta),
    .update_lower(update_lower),
    .update_complete(update_complete),
    .update_modes(update_modes)
  );

  // Burst addresses
  rwb_address_unit u_address (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rotation(cfg_rotation),
    .cfg_out_base(cfg_out_base),
    .cfg_out_pitch(cfg_out_pitch),
    .cfg_hdr_base(cfg_hdr_base),
    .cfg_hdr_pitch(cfg_hdr_pitch),
    .band_last(band_last),
    .column_last(column_last),
    .update_valid(update_valid),
    .update_column(update_column),
    .update_band(update_band),
    .update_pos(update_pos),
    .update_delta(update_delta),
    .update_complete(update_complete),
    .update_modes(update_modes),
    .desc_valid(desc_valid),
    .desc_address(desc_address),
    .desc_len(desc_len),
    .desc_header(desc_header),
    .desc_header_word(desc_header_word)
  );

  assign tile_done = desc_valid && desc_header;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(word_q && !word_even_q) || (!beat_valid_q || beat_taken))
    else $error("packer beat overwritten before the ring took it");

  assert property (@(posedge clk) disable iff (!rst_n) !(active_q) || (head_valid[select_q]))
    else $error("packer block started before all its words were present");

endmodule
