// Line distributor. Each accepted word becomes a write of one band line of one tile
// column, and the configured width and height govern: short lines are padded with the
// last pixel, words past the width are dropped, the last line is repeated to the end of
// its band and an early pix_sof fills the open band. Writes wait in a two-entry skid
// buffer for the scoreboard's grant.

module rwb_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pixel input
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eol,
  output logic         in_pop,
  input  logic         sof_blocked,
  output logic         open_next,

  // control
  input  logic         start_pending,
  output logic         start_take,
  input  logic [11:0]  cfg_width,
  input  logic [13:0]  cfg_height,
  output logic         busy,
  output logic         ev_frame_done,
  output logic         ev_short_line,
  output logic         ev_long_line,
  output logic         ev_early_sof,
  output logic         ev_extra_line,
  output logic         ev_dropped_word,

  // geometry and frame control for the packer
  output logic [10:0]  band_last,
  output logic [7:0]   column_last,
  output logic         clear_start,
  input  logic         clearing,
  input  logic         tile_done,
  input  logic         output_idle,

  // skid buffer head
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [7:0]   head_column,
  output logic [15:0]  head_column_high,
  output logic [15:0]  head_column_low,
  output logic         head_word,
  output logic [2:0]   head_line,
  input  logic         grant
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CLEAR,
    ARMED,
    FRAME,
    DRAIN
  } state_t;

  state_t       state_q;
  state_t       state_next;

  logic [8:0]   words_last_q;
  logic [7:0]   column_last_q;
  logic [10:0]  band_last_q;

  logic [8:0]   word_q;
  logic         word_last_q;
  logic         word_real_last_q;
  logic [2:0]   line_q;
  logic [2:0]   target_q;
  logic [13:0]  lines_left_q;
  logic         last_line_q;
  logic         fill_q;
  logic         fill_band_q;
  logic         discard_q;
  logic [31:0]  last_pixel_q;

  logic [1:0]   skid_count_q;
  logic         skid_ready_q;
  logic         skid_write_q;
  logic         skid_read_q;
  logic [139:0] skid_entry [2];
  logic [11:0]  head_request_q;
  logic [15:0]  head_high_q;
  logic [15:0]  head_low_q;
  logic [11:0]  incoming_request;
  logic [11:0]  waiting_request;

  logic [11:0]  tiles_q;
  logic         tile_written_q;

  logic         ev_frame_done_q;
  logic         ev_short_line_q;
  logic         ev_long_line_q;
  logic         ev_early_sof_q;
  logic         ev_extra_line_q;
  logic         ev_dropped_word_q;

  logic         in_frame;
  logic         repeat_line;
  logic         target_done;
  logic [8:0]   word_following;
  logic         emit_pad;
  logic         emit_word;
  logic         emit;
  logic         word_done;
  logic         line_done;
  logic         finish_line;
  logic         early_cut;
  logic         cut_empty;
  logic         frame_drop;
  logic         armed_drop;
  logic         extra_drop;
  logic         short_line;
  logic         long_line;
  logic         frame_complete;
  logic         pixel_gclk;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Line position
  // On the frame's last line target_q walks band lines line_q..7 for every word, while the
  // word waits at the head of the input.
  assign in_frame = (state_q == FRAME);
  assign repeat_line = last_line_q && (line_q != 3'd7);
  assign target_done = !repeat_line || (target_q == 3'd7);
  assign word_following = word_q + 9'd1;

  // Write sources
  assign emit_pad = in_frame && fill_q && skid_ready_q;
  assign emit_word = in_frame && !fill_q && in_valid && !discard_q && skid_ready_q;
  assign emit = emit_pad || emit_word;
  assign word_done = emit && target_done;
  assign line_done = word_done && word_last_q;
  assign finish_line = line_done && (last_line_q || (fill_band_q && (line_q == 3'd7)));

  // An early pix_sof is acted on once every word ahead of it has been taken.
  assign early_cut = in_frame && !fill_q && !in_valid && sof_blocked;
  assign cut_empty = (word_q == 9'd0) && (line_q == 3'd0);

  // Dropped words
  assign frame_drop = in_frame && !fill_q && in_valid && discard_q;
  assign armed_drop = (state_q == ARMED) && in_valid && !in_sof;
  assign extra_drop = !in_frame && (state_q != ARMED) && in_valid;

  assign in_pop = (emit_word && target_done) || frame_drop || armed_drop || extra_drop;

  assign short_line = emit_word && word_done && in_eol && !word_real_last_q;
  assign long_line = emit_word && word_done && word_real_last_q && !in_eol;

  // Engine state
  assign frame_complete = (state_q == DRAIN) && (skid_count_q == 2'd0) && !tile_written_q &&
                          (tiles_q == 12'd0) && output_idle;

  assign start_take = (state_q == IDLE) && start_pending;
  assign clear_start = start_take;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start_pending) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = CLEAR;
      end
      CLEAR: begin
        if (!clearing) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (in_valid && in_sof) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (finish_line || (early_cut && cut_empty)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (frame_complete) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign open_next = (state_next == ARMED) || (state_next == FRAME) || (state_next == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Frame geometry
  // The configuration shadows are valid from the cycle after start_take, which is SETUP.
  always_ff @(posedge clk) begin
    if (state_q == SETUP) begin
      words_last_q <= 9'((cfg_width - 12'd4) >> 2);
      column_last_q <= 8'((cfg_width - 12'd1) >> 3);
      band_last_q <= 11'((cfg_height - 14'd1) >> 3);
    end
  end

  assign band_last = band_last_q;
  assign column_last = column_last_q;

  // Line and word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 9'd0;
      word_last_q <= 1'b0;
      word_real_last_q <= 1'b0;
      line_q <= 3'd0;
      target_q <= 3'd0;
      lines_left_q <= 14'd0;
      last_line_q <= 1'b0;
      fill_q <= 1'b0;
      fill_band_q <= 1'b0;
      discard_q <= 1'b0;
    end else if (state_q == SETUP) begin
      word_q <= 9'd0;
      word_last_q <= 1'b0;
      word_real_last_q <= 1'b0;
      line_q <= 3'd0;
      target_q <= 3'd0;
      lines_left_q <= cfg_height;
      last_line_q <= (cfg_height == 14'd1);
      fill_q <= 1'b0;
      fill_band_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      if (emit && !target_done) begin
        target_q <= target_q + 3'd1;
      end else if (line_done) begin
        target_q <= line_q + 3'd1;
      end else if (word_done) begin
        target_q <= line_q;
      end

      if (line_done) begin
        word_q <= 9'd0;
        word_last_q <= 1'b0;
        word_real_last_q <= 1'b0;
      end else if (word_done) begin
        word_q <= word_following;
        word_last_q <= (word_following == {column_last_q, 1'b1});
        word_real_last_q <= (word_following == words_last_q);
      end

      if (line_done && !finish_line) begin
        line_q <= line_q + 3'd1;
        lines_left_q <= lines_left_q - 14'd1;
        last_line_q <= (lines_left_q == 14'd2);
      end

      if (line_done) begin
        fill_q <= fill_band_q && !finish_line;
      end else if (emit_word && word_done && (in_eol || word_real_last_q)) begin
        fill_q <= 1'b1;
      end else if (early_cut && !cut_empty) begin
        fill_q <= 1'b1;
      end

      if (finish_line) begin
        fill_band_q <= 1'b0;
      end else if (early_cut && !cut_empty) begin
        fill_band_q <= 1'b1;
      end

      if (long_line) begin
        discard_q <= 1'b1;
      end else if (early_cut) begin
        discard_q <= 1'b0;
      end else if ((frame_drop || extra_drop) && in_eol) begin
        discard_q <= 1'b0;
      end
    end
  end

  // Padding pixel
  // Only words that were written update it, so a pad never repeats a dropped word.
  rwb_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(emit_word),
    .test_enable(scan_en_q),
    .gclk(pixel_gclk)
  );

  always_ff @(posedge pixel_gclk) begin
    last_pixel_q <= in_data[127:96];
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_ready_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      if (grant) begin
        skid_count_q <= skid_count_q + 2'(emit) - 2'd1;
        skid_ready_q <= 1'b1;
        skid_read_q <= !skid_read_q;
      end else begin
        skid_count_q <= skid_count_q + 2'(emit);
        skid_ready_q <= (skid_count_q + 2'(emit)) != 2'd2;
      end
      if (emit) begin
        skid_write_q <= !skid_write_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         gclk;
    logic [139:0] value_q;

    rwb_clock_gate u_gate (
      .clk(clk),
      .enable(emit && (skid_write_q == 1'(i))),
      .test_enable(scan_en_q),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {target_q, word_q, fill_q ? {4{last_pixel_q}} : in_data};
    end

    assign skid_entry[i] = value_q;
  end

  assign incoming_request = {target_q, word_q};
  assign waiting_request = skid_entry[!skid_read_q][139:128];

  // Head request
  // The scoreboard lookup starts from these flops, not from the entry select, and takes
  // the column as two one-hot halves so no select net reaches all 256 columns.
  always_ff @(posedge clk) begin
    if (grant) begin
      head_request_q <= (skid_count_q == 2'd2) ? waiting_request : incoming_request;
      head_high_q <= 16'd1 << ((skid_count_q == 2'd2) ? waiting_request[8:5] : incoming_request[8:5]);
      head_low_q <= 16'd1 << ((skid_count_q == 2'd2) ? waiting_request[4:1] : incoming_request[4:1]);
    end else if (skid_count_q == 2'd0) begin
      head_request_q <= incoming_request;
      head_high_q <= 16'd1 << incoming_request[8:5];
      head_low_q <= 16'd1 << incoming_request[4:1];
    end
  end

  assign head_valid = (skid_count_q != 2'd0);
  assign {head_line, head_column, head_word} = head_request_q;
  assign head_column_high = head_high_q;
  assign head_column_low = head_low_q;
  assign head_data = skid_entry[skid_read_q][127:0];

  // Tiles in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_written_q <= 1'b0;
      tiles_q <= 12'd0;
    end else begin
      tile_written_q <= grant && head_word && (head_line == 3'd7);
      tiles_q <= tiles_q + 12'(tile_written_q) - 12'(tile_done);
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_frame_done_q <= 1'b0;
      ev_short_line_q <= 1'b0;
      ev_long_line_q <= 1'b0;
      ev_early_sof_q <= 1'b0;
      ev_extra_line_q <= 1'b0;
      ev_dropped_word_q <= 1'b0;
    end else begin
      ev_frame_done_q <= frame_complete;
      ev_short_line_q <= short_line;
      ev_long_line_q <= long_line;
      ev_early_sof_q <= early_cut;
      ev_extra_line_q <= extra_drop && in_eol && !discard_q;
      ev_dropped_word_q <= armed_drop;
    end
  end

  assign busy = (state_q != IDLE);
  assign ev_frame_done = ev_frame_done_q;
  assign ev_short_line = ev_short_line_q;
  assign ev_long_line = ev_long_line_q;
  assign ev_early_sof = ev_early_sof_q;
  assign ev_extra_line = ev_extra_line_q;
  assign ev_dropped_word = ev_dropped_word_q;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(emit) || (skid_count_q != 2'd2))
    else $error("distributor skid buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(tile_done) || (tiles_q != 12'd0 || tile_written_q))
    else $error("tile header queued for a tile that was never written");

endmodule
