// Tile header store. One entry per global tile column in the 256x32 header SRAM holds the
// band of the tile in progress, the modes of its blocks so far and how many have arrived.
// Every block start reads its column's entry and writes it back three cycles later. A read
// that overtakes the last update of its own column takes it from a forwarding register.

module rwb_header_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic [1:0]  cfg_rotation,
  input  logic        clear_start,
  output logic        clearing,

  // block start
  input  logic        block_valid,
  input  logic [7:0]  block_column,
  input  logic        block_lower,
  input  logic        block_right,
  input  logic        block_delta,

  // updated tile
  output logic        update_valid,
  output logic [7:0]  update_column,
  output logic [10:0] update_band,
  output logic [1:0]  update_pos,
  output logic        update_delta,
  output logic        update_lower,
  output logic        update_complete,
  output logic [3:0]  update_modes
);

  typedef struct packed {
    logic [10:0] band;
    logic [3:0]  modes;
    logic [1:0]  seen;
  } entry_t;

  typedef struct packed {
    logic [7:0] column;
    logic       lower;
    logic       right;
    logic       delta;
  } tag_t;

  logic        slot_q;
  logic        clearing_q;
  logic [7:0]  clear_address_q;

  logic        pending_q;
  tag_t        pending_tag_q;
  logic        read_q;
  tag_t        read_tag_q;
  logic        merge_q;
  tag_t        merge_tag_q;

  logic        update_q;
  logic        forward_valid_q;
  logic [7:0]  forward_column_q;
  entry_t      forward_entry_q;
  logic [10:0] band_q;
  logic [1:0]  pos_q;
  logic        delta_q;
  logic        lower_q;
  logic        complete_q;
  logic [3:0]  modes_q;

  logic        read;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_address;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        sram_rdata_valid;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_address;
  logic [31:0] bist_wdata;

  entry_t      stored;
  entry_t      current;
  entry_t      next_entry;
  logic [1:0]  pos;
  logic [3:0]  modes;
  logic        complete;

  // Access slots
  // Reads go in cycles with slot_q low, so write-backs three cycles later find it high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  // Clear at frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      clear_address_q <= 8'd0;
    end else if (clear_start) begin
      clearing_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clearing = clearing_q;

  // Block waiting for its read slot
  assign read = pending_q && !slot_q && !clearing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (block_valid) begin
      pending_q <= 1'b1;
    end else if (read) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      pending_tag_q <= {block_column, block_lower, block_right, block_delta};
    end
  end

  // SRAM port
  assign sram_ce = read || update_q || clearing_q;
  assign sram_we = update_q || clearing_q;
  assign sram_address = clearing_q ? clear_address_q : (update_q ? forward_column_q : pending_tag_q.column);
  assign sram_wdata = clearing_q ? 32'd0 : {15'd0, forward_entry_q};

  rwb_sram_256x32 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_address),
    .wdata(sram_wdata),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_address),
    .bist_wdata(bist_wdata),
    .rdata(sram_rdata),
    .rdata_valid(sram_rdata_valid)
  );

  rwb_bist_march #(
    .ADDR_W(8),
    .DATA_W(32)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .start(bist_start),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_address),
    .wdata(bist_wdata),
    .rdata(sram_rdata),
    .rdata_valid(sram_rdata_valid),
    .done(bist_done),
    .fail(bist_fail)
  );

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      read_q <= read;
      merge_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_q <= pending_tag_q;
    merge_tag_q <= read_tag_q;
  end

  // Merge
  // The SRAM read data is in its read register in the cycle of merge_q.
  assign stored = sram_rdata[16:0];
  assign current = (forward_valid_q && (forward_column_q == merge_tag_q.column)) ? forward_entry_q : stored;

  always_comb begin
    case (cfg_rotation)
      rwb_pkg::ROT_0: pos = {merge_tag_q.lower, merge_tag_q.right};
      rwb_pkg::ROT_90: pos = {merge_tag_q.right, !merge_tag_q.lower};
      rwb_pkg::ROT_180: pos = {!merge_tag_q.lower, !merge_tag_q.right};
      default: pos = {!merge_tag_q.right, merge_tag_q.lower};
    endcase
  end

  assign modes = current.modes | (4'(merge_tag_q.delta) << pos);
  assign complete = (current.seen == 2'd3);

  always_comb begin
    if (complete) begin
      next_entry = {current.band + 11'd1, 4'd0, 2'd0};
    end else begin
      next_entry = {current.band, modes, current.seen + 2'd1};
    end
  end

  // Update register, written back in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      forward_valid_q <= 1'b0;
    end else begin
      update_q <= merge_q;
      if (clear_start) begin
        forward_valid_q <= 1'b0;
      end else if (merge_q) begin
        forward_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_q) begin
      forward_column_q <= merge_tag_q.column;
      forward_entry_q <= next_entry;
      band_q <= current.band;
      pos_q <= pos;
      delta_q <= merge_tag_q.delta;
      lower_q <= merge_tag_q.lower;
      complete_q <= complete;
      modes_q <= modes;
    end
  end

  assign update_valid = update_q;
  assign update_column = forward_column_q;
  assign update_band = band_q;
  assign update_pos = pos_q;
  assign update_delta = delta_q;
  assign update_lower = lower_q;
  assign update_complete = complete_q;
  assign update_modes = modes_q;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(block_valid) || (!pending_q || read))
    else $error("header unit block start overtook a pending read");

  assert property (@(posedge clk) disable iff (!rst_n) !(update_q) || (slot_q))
    else $error("header write-back outside its slot");

  assert property (@(posedge clk) disable iff (!rst_n) !(block_valid) || (!clearing_q))
    else $error("block start while the header SRAM is clearing");

endmodule
