// Block compressor. We read the rotated block PIXELS_PER_CYCLE pixels a cycle in raster
// order and test each channel's difference to the pixel before it against the delta range
// -4..3. The raw pixels and the 3-bit differences are shifted into an assembly register,
// and the finished block waits there for the stream while every stage before it holds.
module rwb_slice_compress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tag,
  output logic         in_ready,
  output logic         out_valid,
  output logic [511:0] out_pixels,
  output logic [179:0] out_deltas,
  output logic         out_fits,
  output logic [7:0]   out_tag,
  input  logic         out_ready
);

  localparam int PIXELS = rwb_pkg::PIXELS_PER_CYCLE;
  localparam int CHUNKS = 16 / PIXELS;
  localparam int CHUNK_W = $clog2(CHUNKS);
  localparam int CHUNK_BITS = 32 * PIXELS;
  localparam int CODE_BITS = 12 * PIXELS;
  localparam int CHANNELS = 4 * PIXELS;
  localparam logic [CHUNK_W-1:0] LAST_CHUNK = CHUNK_W'(CHUNKS - 1);

  logic                  advance;
  logic [CHUNK_W-1:0]    chunk;
  logic                  select_load;
  logic                  select_valid;
  logic [CHUNK_BITS-1:0] select_pixels;
  logic [31:0]           previous_pixel;
  logic                  select_first;
  logic                  select_last;
  logic [7:0]            select_tag;
  logic                  select_clk;
  logic [CODE_BITS-1:0]  codes;
  logic [CHANNELS-1:0]   fits;
  logic                  difference_load;
  logic                  difference_valid;
  logic [CHUNK_BITS-1:0] difference_pixels;
  logic [CODE_BITS-1:0]  difference_codes;
  logic [CHANNELS-1:0]   difference_fits;
  logic                  difference_first;
  logic                  difference_last;
  logic [7:0]            difference_tag;
  logic                  difference_clk;
  logic                  assembly_load;
  logic                  assembly_clk;

  assign advance = !out_valid || out_ready;

  // chunk select
  assign select_load = advance && in_valid;
  assign in_ready = select_load && (chunk == LAST_CHUNK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk <= '0;
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= in_valid;
      if (in_valid) begin
        chunk <= chunk + 1'b1;
      end
    end
  end

  rwb_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_load),
    .test_enable(scan_enable),
    .gclk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_pixels <= in_data[chunk*CHUNK_BITS +: CHUNK_BITS];
    previous_pixel <= select_pixels[CHUNK_BITS-32 +: 32];
    select_first <= (chunk == '0);
    select_last <= (chunk == LAST_CHUNK);
    select_tag <= in_tag;
  end

  // channel differences
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [7:0] prior;
      logic [7:0] difference;

      if (pixel == 0) begin : g_carry
        assign prior = previous_pixel[8*channel +: 8];
      end else begin : g_chunk
        assign prior = select_pixels[32*(pixel - 1) + 8*channel +: 8];
      end

      assign difference = select_pixels[32*pixel + 8*channel +: 8] - prior;
      assign codes[12*pixel + 3*channel +: 3] = difference[2:0];
      assign fits[4*pixel + channel] = (difference[7:3] == {5{difference[2]}});
    end
  end

  assign difference_load = advance && select_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else if (advance) begin
      difference_valid <= select_valid;
    end
  end

  rwb_clock_gate u_difference_gate (
    .clk(clk),
    .enable(difference_load),
    .test_enable(scan_enable),
    .gclk(difference_clk)
  );

  // The first pixel of a block has no predecessor and always fits.
  always_ff @(posedge difference_clk) begin
    difference_pixels <= select_pixels;
    difference_codes <= codes;
    difference_fits <= fits | CHANNELS'({4{select_first}});
    difference_first <= select_first;
    difference_last <= select_last;
    difference_tag <= select_tag;
  end

  // block assembly
  assign assembly_load = advance && difference_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (assembly_load && difference_last) || (out_valid && !out_ready);
    end
  end

  rwb_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(assembly_load),
    .test_enable(scan_enable),
    .gclk(assembly_clk)
  );

  // Shifting a whole block in leaves pixel i at bits 32i and the code of pixel i at
  // bits 12(i-1); the first pixel's code drops off the low end.
  always_ff @(posedge assembly_clk) begin
    out_pixels <= {difference_pixels, out_pixels[511:CHUNK_BITS]};
    out_deltas <= {difference_codes, out_deltas[179:CODE_BITS]};
    out_fits <= (difference_first || out_fits) && (&difference_fits);
    out_tag <= difference_tag;
  end

endmodule
