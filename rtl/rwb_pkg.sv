package rwb_pkg;

  // sizing
  localparam int PIXELS_PER_CYCLE = 4;
  localparam int CS_CREDITS = 8;
  localparam int SLICES = 4;

  // geometry
  localparam int MAX_WIDTH = 2048;
  localparam int MAX_TILE_COLUMNS = MAX_WIDTH / 8;
  localparam int SLICE_COLUMNS = MAX_TILE_COLUMNS / 4;

  // rotation codes
  localparam logic [1:0] ROT_0 = 2'd0;
  localparam logic [1:0] ROT_90 = 2'd1;
  localparam logic [1:0] ROT_180 = 2'd2;
  localparam logic [1:0] ROT_270 = 2'd3;

  // AXI write master
  localparam int MAX_OUTSTANDING = 16;
  localparam int RING_BEATS = 128;

  // block tag of a coded stream word
  typedef struct packed {
    logic       delta;
    logic       block;
    logic       lower;
    logic [5:0] column;
    logic       last;
  } coded_tag_t;

  // coded stream word with its block tag, as it crosses the spine
  typedef struct packed {
    coded_tag_t   tag;
    logic [127:0] data;
  } coded_word_t;

endpackage
