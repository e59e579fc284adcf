`timescale 1ns / 1ps
// Reference model of the rotation writeback engine. We push a frame's words in the order the pixel
// port accepts them, call cut() if the next frame's pix_sof ends it early, and build() then lists
// every write burst that memory must see, with the frame's status counts.
package rwb_model_pkg;

  typedef struct {
    int unsigned width;
    int unsigned height;
    bit [1:0] rotation;
    bit delta_en;
    bit [39:0] out_base;
    bit [23:0] out_pitch;
    bit [39:0] hdr_base;
    bit [19:0] hdr_pitch;
  } rwb_frame_cfg_t;

  // One AXI write burst as memory must see it
  typedef struct {
    bit [39:0] addr;
    int unsigned beats;
    bit [255:0] data0;
    bit [255:0] data1;
    bit [31:0] strb0;
    bit [31:0] strb1;
    bit header;
    int unsigned column;
    int unsigned band;
    int unsigned half;
  } rwb_burst_t;

  typedef struct {
    int unsigned short_lines;
    int unsigned long_lines;
    int unsigned early_sof;
    int unsigned extra_lines;
    int unsigned dropped_words;
  } rwb_counts_t;

  function automatic int unsigned ceil_div(int unsigned value, int unsigned divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // Block rotation, pixel i = 4r + c at bits 32i
  function automatic bit [511:0] rotate_block(bit [511:0] in_block, bit [1:0] rotation);
    bit [511:0] out_block;
    int source_row;
    int source_col;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        case (rotation)
          2'd0: begin
            source_row = r;
            source_col = c;
          end
          2'd1: begin
            source_row = 3 - c;
            source_col = r;
          end
          2'd2: begin
            source_row = 3 - r;
            source_col = 3 - c;
          end
          default: begin
            source_row = c;
            source_col = 3 - r;
          end
        endcase
        out_block[32 * (4 * r + c) +: 32] = in_block[32 * (4 * source_row + source_col) +: 32];
      end
    end
    return out_block;
  endfunction

  // Delta coding test and packing, on the rotated block in raster order
  function automatic bit delta_fits(bit [511:0] out_block);
    bit [7:0] step;
    for (int i = 1; i < 16; i++) begin
      for (int ch = 0; ch < 4; ch++) begin
        step = out_block[32 * i + 8 * ch +: 8] - out_block[32 * (i - 1) + 8 * ch +: 8];
        if ($signed(step) < -4 || $signed(step) > 3)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit [255:0] delta_pack(bit [511:0] out_block);
    bit [255:0] packed_block;
    bit [7:0] step;
    packed_block = '0;
    packed_block[31:0] = out_block[31:0];
    for (int i = 1; i < 16; i++) begin
      for (int ch = 0; ch < 4; ch++) begin
        step = out_block[32 * i + 8 * ch +: 8] - out_block[32 * (i - 1) + 8 * ch +: 8];
        packed_block[32 + 12 * (i - 1) + 3 * ch +: 3] = step[2:0];
      end
    end
    return packed_block;
  endfunction

  // Output place of block (bx, by) inside its rotated tile
  function automatic int unsigned block_position(bit [1:0] rotation, int unsigned bx, int unsigned by);
    case (rotation)
      2'd0: return 2 * by + bx;
      2'd1: return 2 * bx + 1 - by;
      2'd2: return 2 * (1 - by) + (1 - bx);
      default: return 2 * (1 - bx) + by;
    endcase
  endfunction

  class rwb_frame_model;
    rwb_frame_cfg_t cfg;
    rwb_counts_t counts;

    int unsigned words_per_line;
    int unsigned tile_columns;
    int unsigned bands;
    int unsigned padded_width;
    int unsigned bands_written;

    // Padded frame, row-major, padded_width pixels a row
    bit [31:0] pixels[];

    // Input state
    bit started;
    bit input_done;
    bit tail;
    bit usage_error;
    int unsigned line;
    int unsigned word_count;
    bit [31:0] last_pixel;

    // Expected bursts by address
    rwb_burst_t bursts[bit [39:0]];
    int unsigned data_bursts;
    int unsigned header_bursts;
    int unsigned delta_blocks;
    int unsigned raw_blocks;

    function new(rwb_frame_cfg_t frame_cfg);
      cfg = frame_cfg;
      counts = '{default: 0};
      words_per_line = cfg.width / 4;
      tile_columns = ceil_div(cfg.width, 8);
      bands = ceil_div(cfg.height, 8);
      padded_width = 8 * tile_columns;
      pixels = new[padded_width * 8 * bands];
      bands_written = 0;
      started = 1'b0;
      input_done = 1'b0;
      tail = 1'b0;
      usage_error = 1'b0;
      line = 0;
      word_count = 0;
      last_pixel = '0;
      data_bursts = 0;
      header_bursts = 0;
      delta_blocks = 0;
      raw_blocks = 0;
    endfunction

    function void fill_row(int unsigned row, int unsigned first_x, bit [31:0] value);
      for (int unsigned x = first_x; x < padded_width; x++)
        pixels[row * padded_width + x] = value;
    endfunction

    function void copy_row(int unsigned from_row, int unsigned to_row);
      for (int unsigned x = 0; x < padded_width; x++)
        pixels[to_row * padded_width + x] = pixels[from_row * padded_width + x];
    endfunction

    // Pad the line, and repeat the frame's last line to the end of its band
    function void close_line();
      fill_row(line, 4 * word_count, last_pixel);
      if (line == cfg.height - 1) begin
        for (int unsigned row = line + 1; row < 8 * bands; row++)
          copy_row(line, row);
        input_done = 1'b1;
        bands_written = bands;
      end
      line++;
      word_count = 0;
    endfunction

    // One word as the pixel port accepts it
    function void push(bit [127:0] data, bit sof, bit eol);
      if (!started) begin
        if (!sof) begin
          counts.dropped_words++;
          return;
        end
        started = 1'b1;
      end else if (sof) begin
        usage_error = 1'b1;
        return;
      end

      if (tail) begin
        if (eol)
          tail = 1'b0;
        return;
      end

      if (input_done) begin
        if (eol)
          counts.extra_lines++;
        return;
      end

      for (int k = 0; k < 4; k++)
        pixels[line * padded_width + 4 * word_count + k] = data[32 * k +: 32];
      last_pixel = data[127:96];
      word_count++;
      if (eol) begin
        if (word_count < words_per_line)
          counts.short_lines++;
        close_line();
      end else if (word_count == words_per_line) begin
        counts.long_lines++;
        tail = 1'b1;
        close_line();
      end
    endfunction

    // A pix_sof offered while the frame still has lines to come. We pad a line cut in its middle
    // with its last pixel and do not count it as short, and the rest of the band takes the last
    // pixel written, so words dropped from a long line never reach memory.
    function void cut();
      int unsigned band_end;
      if (!started || input_done)
        return;
      counts.early_sof++;
      if (word_count > 0) begin
        fill_row(line, 4 * word_count, last_pixel);
        line++;
        word_count = 0;
      end
      band_end = 8 * ceil_div(line, 8);
      for (int unsigned row = line; row < band_end; row++)
        fill_row(row, 0, last_pixel);
      bands_written = band_end / 8;
      input_done = 1'b1;
    endfunction

    function bit [511:0] input_block(int unsigned g, int unsigned n, int unsigned by, int unsigned bx);
      bit [511:0] block;
      for (int unsigned r = 0; r < 4; r++)
        for (int unsigned c = 0; c < 4; c++)
          block[32 * (4 * r + c) +: 32] = pixels[(8 * n + 4 * by + r) * padded_width + 8 * g + 4 * bx + c];
      return block;
    endfunction

    // Output tile place of input tile (g, n)
    function void tile_place(int unsigned g, int unsigned n, output int unsigned col, output int unsigned row);
      case (cfg.rotation)
        2'd0: begin
          col = g;
          row = n;
        end
        2'd1: begin
          col = bands - 1 - n;
          row = g;
        end
        2'd2: begin
          col = tile_columns - 1 - g;
          row = bands - 1 - n;
        end
        default: begin
          col = n;
          row = tile_columns - 1 - g;
        end
      endcase
    endfunction

    function bit [39:0] block_address(int unsigned g, int unsigned n, int unsigned by, int unsigned bx);
      int unsigned col;
      int unsigned row;
      bit [39:0] offset;
      tile_place(g, n, col, row);
      offset = 40'(row) * 40'(cfg.out_pitch) + 40'(col) * 40'd256 + 40'(block_position(cfg.rotation, bx, by)) * 40'd64;
      return cfg.out_base + offset;
    endfunction

    function bit [39:0] header_address(int unsigned g, int unsigned n);
      int unsigned col;
      int unsigned row;
      tile_place(g, n, col, row);
      return cfg.hdr_base + 40'(row) * 40'(cfg.hdr_pitch) + 40'(col) * 40'd4;
    endfunction

    function void add_burst(rwb_burst_t burst);
      if (bursts.exists(burst.addr))
        usage_error = 1'b1;
      bursts[burst.addr] = burst;
    endfunction

    // Every burst of the frame, once its input is complete
    function void build();
      rwb_burst_t burst;
      bit [511:0] out_block;
      bit [3:0] modes;
      bit [31:0] header_word;
      bit [39:0] address;
      int unsigned pos;
      if (!input_done)
        usage_error = 1'b1;
      bursts.delete();
      for (int unsigned n = 0; n < bands_written; n++) begin
        for (int unsigned g = 0; g < tile_columns; g++) begin
          modes = '0;
          for (int unsigned by = 0; by < 2; by++) begin
            for (int unsigned bx = 0; bx < 2; bx++) begin
              out_block = rotate_block(input_block(g, n, by, bx), cfg.rotation);
              pos = block_position(cfg.rotation, bx, by);
              burst = '{default: 0};
              burst.addr = block_address(g, n, by, bx);
              burst.column = g;
              burst.band = n;
              burst.half = by;
              if (cfg.delta_en && delta_fits(out_block)) begin
                modes[pos] = 1'b1;
                burst.beats = 1;
                burst.data0 = delta_pack(out_block);
                burst.strb0 = '1;
                delta_blocks++;
              end else begin
                burst.beats = 2;
                burst.data0 = out_block[255:0];
                burst.data1 = out_block[511:256];
                burst.strb0 = '1;
                burst.strb1 = '1;
                raw_blocks++;
              end
              add_burst(burst);
              data_bursts++;
            end
          end

          // Header, placed in its lanes of a single beat
          address = header_address(g, n);
          header_word = {16'(n), 8'(g), 4'b0000, modes};
          burst = '{default: 0};
          burst.addr = address;
          burst.beats = 1;
          burst.header = 1'b1;
          burst.column = g;
          burst.band = n;
          burst.data0 = 256'(header_word) << (8 * address[4:0]);
          burst.strb0 = 32'hF << address[4:0];
          add_burst(burst);
          header_bursts++;
        end
      end
    endfunction

    // Compare what memory saw against the burst it should have been
    function string compare(rwb_burst_t expected, bit [39:0] addr, int unsigned beats,
                            bit [255:0] data0, bit [31:0] strb0, bit [255:0] data1, bit [31:0] strb1);
      if (beats != expected.beats)
        return $sformatf("burst at %h has %0d beats, expected %0d", addr, beats, expected.beats);
      if (strb0 != expected.strb0)
        return $sformatf("burst at %h beat 0 wstrb %h, expected %h", addr, strb0, expected.strb0);
      for (int b = 0; b < 32; b++)
        if (expected.strb0[b] && data0[8 * b +: 8] != expected.data0[8 * b +: 8])
          return $sformatf("burst at %h beat 0 wdata %h, expected %h", addr, data0, expected.data0);
      if (beats == 2) begin
        if (strb1 != expected.strb1)
          return $sformatf("burst at %h beat 1 wstrb %h, expected %h", addr, strb1, expected.strb1);
        for (int b = 0; b < 32; b++)
          if (expected.strb1[b] && data1[8 * b +: 8] != expected.data1[8 * b +: 8])
            return $sformatf("burst at %h beat 1 wdata %h, expected %h", addr, data1, expected.data1);
      end
      return "";
    endfunction
  endclass

endpackage
