// Rotation writeback slice. Words of the band's tile columns are written into four banks
// with diagonal skew, and every column half joins the drain queue once its last line is in.
// The drain reads each block of a half in one cycle, turns bank words into lanes, rotates
// the block and codes it, and the coded words leave under credit flow control. Every port
// is registered on this side except the static test controls.
module rwb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [5:0]   wr_col,
  input  logic         wr_word,
  input  logic [2:0]   wr_line,
  input  logic [1:0]   cfg_rotation,
  input  logic         cfg_delta_en,
  output logic         dr_valid,
  output logic [5:0]   dr_col,
  output logic         dr_lower,
  output logic         cs_valid,
  output logic [127:0] cs_data,
  output logic         cs_last,
  output logic [5:0]   cs_col,
  output logic         cs_lower,
  output logic         cs_block,
  output logic         cs_delta,
  input  logic         cs_credit,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic              core_rst_n;
  logic              scan_en_q;
  logic [1:0]        rotation;
  logic              delta_en;

  logic [3:0]        write_ce;
  logic [3:0]        write_we;
  logic [3:0][7:0]   write_addr;
  logic [127:0]      write_wdata;
  logic              write_active;
  logic [6:0]        write_half;
  logic              half_complete;

  logic              head_valid;
  logic [6:0]        head_data;
  logic              pop;
  logic              read_issue;
  logic [3:0][7:0]   read_addr;
  logic              land;
  logic [7:0]        land_tag;
  logic [3:0]        land_select;

  logic [3:0][127:0] bank_rdata;
  logic [3:0]        bank_rdata_valid;
  logic [3:0]        bist_ce;
  logic [3:0]        bist_we;
  logic [3:0][7:0]   bist_addr;
  logic [3:0][127:0] bist_wdata;

  logic              lane_valid;
  logic [511:0]      lane_data;
  logic [7:0]        lane_tag;
  logic              lane_ready;
  logic              block_valid;
  logic [511:0]      block_data;
  logic [7:0]        block_tag;
  logic              block_taken;
  logic              coded_valid;
  logic [511:0]      coded_pixels;
  logic [179:0]      coded_deltas;
  logic              coded_fits;
  logic [7:0]        coded_tag;
  logic              coded_ready;
  logic [127:0]      half_busy;

  // We register the reset like the other inputs, and the slice leaves reset one cycle after
  // the top. No input can arrive in that cycle, because the top drives every slice input
  // from a register under the same reset.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    rotation <= cfg_rotation;
    delta_en <= cfg_delta_en;
  end

  // Keep this flop out of the scan chains. It drives the test enable of every clock gate
  // in shift and capture.
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // The flow stitches the chains.
  assign scan_out = 4'd0;

  // write port
  rwb_slice_write_port u_write_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_col(wr_col),
    .wr_word(wr_word),
    .wr_line(wr_line),
    .read_issue(read_issue),
    .read_addr(read_addr),
    .bank_ce(write_ce),
    .bank_we(write_we),
    .bank_addr(write_addr),
    .bank_wdata(write_wdata),
    .write_active(write_active),
    .write_half(write_half),
    .half_complete(half_complete)
  );

  // banks
  rwb_sram_256x128 u_bank0 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_ce[0]),
    .we(write_we[0]),
    .addr(write_addr[0]),
    .wdata(write_wdata),
    .bist_ce(bist_ce[0]),
    .bist_we(bist_we[0]),
    .bist_addr(bist_addr[0]),
    .bist_wdata(bist_wdata[0]),
    .rdata(bank_rdata[0]),
    .rdata_valid(bank_rdata_valid[0])
  );

  rwb_sram_256x128 u_bank1 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_ce[1]),
    .we(write_we[1]),
    .addr(write_addr[1]),
    .wdata(write_wdata),
    .bist_ce(bist_ce[1]),
    .bist_we(bist_we[1]),
    .bist_addr(bist_addr[1]),
    .bist_wdata(bist_wdata[1]),
    .rdata(bank_rdata[1]),
    .rdata_valid(bank_rdata_valid[1])
  );

  rwb_sram_256x128 u_bank2 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_ce[2]),
    .we(write_we[2]),
    .addr(write_addr[2]),
    .wdata(write_wdata),
    .bist_ce(bist_ce[2]),
    .bist_we(bist_we[2]),
    .bist_addr(bist_addr[2]),
    .bist_wdata(bist_wdata[2]),
    .rdata(bank_rdata[2]),
    .rdata_valid(bank_rdata_valid[2])
  );

  rwb_sram_256x128 u_bank3 (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(write_ce[3]),
    .we(write_we[3]),
    .addr(write_addr[3]),
    .wdata(write_wdata),
    .bist_ce(bist_ce[3]),
    .bist_we(bist_we[3]),
    .bist_addr(bist_addr[3]),
    .bist_wdata(bist_wdata[3]),
    .rdata(bank_rdata[3]),
    .rdata_valid(bank_rdata_valid[3])
  );

  // drain queue and scheduler
  rwb_slice_drain_queue #(
    .WIDTH(7),
    .DEPTH(128)
  ) u_drain_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(half_complete),
    .push_data(write_half),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  rwb_slice_drain u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .write_active(write_active),
    .read_issue(read_issue),
    .read_addr(read_addr),
    .block_taken(block_taken),
    .land(land),
    .land_tag(land_tag),
    .land_select(land_select),
    .dr_valid(dr_valid),
    .dr_col(dr_col),
    .dr_lower(dr_lower)
  );

  // block datapath
  rwb_slice_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_en_q),
    .bank_rdata(bank_rdata),
    .land(land),
    .land_tag(land_tag),
    .land_select(land_select),
    .out_valid(lane_valid),
    .out_data(lane_data),
    .out_tag(lane_tag),
    .out_ready(lane_ready)
  );

  rwb_slice_rotate u_rotate (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_en_q),
    .cfg_rotation(rotation),
    .in_valid(lane_valid),
    .in_data(lane_data),
    .in_tag(lane_tag),
    .in_ready(lane_ready),
    .out_valid(block_valid),
    .out_data(block_data),
    .out_tag(block_tag),
    .out_ready(block_taken)
  );

  rwb_slice_compress u_compress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_en_q),
    .in_valid(block_valid),
    .in_data(block_data),
    .in_tag(block_tag),
    .in_ready(block_taken),
    .out_valid(coded_valid),
    .out_pixels(coded_pixels),
    .out_deltas(coded_deltas),
    .out_fits(coded_fits),
    .out_tag(coded_tag),
    .out_ready(coded_ready)
  );

  rwb_slice_stream u_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_en_q),
    .cfg_delta_en(delta_en),
    .in_valid(coded_valid),
    .in_pixels(coded_pixels),
    .in_deltas(coded_deltas),
    .in_fits(coded_fits),
    .in_tag(coded_tag),
    .in_ready(coded_ready),
    .cs_credit(cs_credit),
    .cs_valid(cs_valid),
    .cs_data(cs_data),
    .cs_last(cs_last),
    .cs_col(cs_col),
    .cs_lower(cs_lower),
    .cs_block(cs_block),
    .cs_delta(cs_delta)
  );

  // memory test
  rwb_slice_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bank_rdata(bank_rdata),
    .bank_rdata_valid(bank_rdata_valid),
    .bank_ce(bist_ce),
    .bank_we(bist_we),
    .bank_addr(bist_addr),
    .bank_wdata(bist_wdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Track halves from completion to drain notice. A write into one of them would corrupt
  // a block that has not been read yet.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      half_busy <= '0;
    end else begin
      if (half_complete) begin
        half_busy[write_half] <= 1'b1;
      end
      if (dr_valid) begin
        half_busy[{dr_col, dr_lower}] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n) !(write_active && half_busy[write_half]))
    else $error("write into a half that is queued or draining");

endmodule
