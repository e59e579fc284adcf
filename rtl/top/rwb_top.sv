// Onida-RWB engine. The pixel input and line distributor sit at the west end of the spine,
// the four slices above it from west to east, and the packer with its SRAMs and the AXI
// write master at the east end. Writes travel east through one register stage per slice,
// and drain notices, coded streams and credits are re-registered where the spine is long.

module rwb_top
  import rwb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // pixel input
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,

  // AXI4 write
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Spine registers beyond the write stages: coded streams and credits of slices 0 and 1
  // cross half the die to the packer, drain notices of slices 2 and 3 to the scoreboard.
  localparam logic [3:0] STREAM_STAGE = 4'b0011;
  localparam logic [3:0] NOTICE_STAGE = 4'b1100;

  logic         core_rst_n;
  logic         pixel_port_rst_n;
  logic         axi_port_rst_n;
  logic         pixel_rst_n;
  logic         distributor_rst_n;
  logic         scoreboard_rst_n;
  logic         packer_rst_n;
  logic         ring_rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         bist_mode;
  logic         scan_en_q1;
  logic         start_pending;
  logic         start_take;
  logic [11:0]  cfg_width;
  logic [13:0]  cfg_height;
  logic [1:0]   cfg_rotation;
  logic         cfg_delta_en;
  logic [39:0]  cfg_out_base;
  logic [23:0]  cfg_out_pitch;
  logic [39:0]  cfg_hdr_base;
  logic [19:0]  cfg_hdr_pitch;
  logic         busy;
  logic         ev_frame_done;
  logic         ev_axi_error;
  logic         ev_short_line;
  logic         ev_long_line;
  logic         ev_early_sof;
  logic         ev_extra_line;
  logic         ev_dropped_word;
  logic         bist_start;
  logic         bist_done_q;
  logic [18:0]  bist_fail_q;

  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sof;
  logic         in_eol;
  logic         in_pop;
  logic         sof_blocked;
  logic         open_next;

  logic [10:0]  band_last;
  logic [7:0]   column_last;
  logic         clear_start;
  logic         clearing;
  logic         tile_done;
  logic         output_idle;
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_column;
  logic [15:0]  head_column_high;
  logic [15:0]  head_column_low;
  logic         head_word;
  logic [2:0]   head_line;
  logic         grant;

  // spine, index s is the stage above slice s
  logic         stage_present [SLICES+1];
  logic         stage_valid [SLICES+1];
  logic [1:0]   stage_slice [SLICES+1];
  logic [5:0]   stage_column [SLICES+1];
  logic         stage_word [SLICES+1];
  logic [2:0]   stage_line [SLICES+1];
  logic [127:0] stage_data [SLICES+1];
  logic         stage_rst_n [SLICES+1];
  logic [1:0]   stage_rotation [SLICES+1];
  logic         stage_delta_en [SLICES+1];
  logic         stage_bist_start [SLICES+1];

  logic [SLICES-1:0]        notice_valid;
  logic [SLICES-1:0][5:0]   notice_column;
  logic [SLICES-1:0]        notice_lower;
  logic [SLICES-1:0]        cs_valid;
  coded_word_t [SLICES-1:0] cs_word;
  logic [SLICES-1:0]        cs_credit;
  logic [SLICES-1:0]        slice_bist_done;
  logic [4*SLICES-1:0]      slice_bist_fail;

  logic         ring_reserve;
  logic         ring_reserve_two;
  logic         ring_space;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_taken;
  logic         ring_ready;
  logic         ring_take;
  logic [255:0] ring_data;
  logic         ring_data_valid;
  logic         desc_reserve;
  logic         desc_reserve_two;
  logic         desc_refund;
  logic         desc_space;
  logic         desc_valid;
  logic [39:0]  desc_address;
  logic         desc_len;
  logic         desc_header;
  logic [31:0]  desc_header_word;
  logic         header_bist_done;
  logic         header_bist_fail;
  logic [1:0]   ring_bist_done;
  logic [1:0]   ring_bist_fail;

  // Registers, crossings and test access
  rwb_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .scan_en_q1(scan_en_q1),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .start_pending(start_pending),
    .start_take(start_take),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_rotation(cfg_rotation),
    .cfg_delta_en(cfg_delta_en),
    .cfg_out_base(cfg_out_base),
    .cfg_out_pitch(cfg_out_pitch),
    .cfg_hdr_base(cfg_hdr_base),
    .cfg_hdr_pitch(cfg_hdr_pitch),
    .busy(busy),
    .ev_frame_done(ev_frame_done),
    .ev_axi_error(ev_axi_error),
    .ev_short_line(ev_short_line),
    .ev_long_line(ev_long_line),
    .ev_early_sof(ev_early_sof),
    .ev_extra_line(ev_extra_line),
    .ev_dropped_word(ev_dropped_word),
    .bist_start(bist_start),
    .bist_done(bist_done_q),
    .bist_fail(bist_fail_q)
  );

  // Core reset copies
  // Every unit registers the core reset next to its own flops from a tap of the spine's
  // delay line, so no reset net crosses the die within a cycle. The west units leave reset
  // with slice 0 and the east units with slice 3. Each copy is kept, or synthesis would
  // merge it with the delay line stage on the same tap.
  (* keep *)
  always_ff @(posedge clk) begin
    pixel_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    distributor_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    scoreboard_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    packer_rst_n <= stage_rst_n[SLICES-1];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ring_rst_n <= stage_rst_n[SLICES-1];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    axi_rst_n <= stage_rst_n[SLICES-1];
  end

  // Port reset
  // Each port edge has its own reset flop, so the port closes as soon as rst_n falls without
  // waiting for the core's reset tree, and opens only after the unit behind it is out of reset.
  // The tester holds rst_n high in scan.
  rwb_port_reset u_pixel_port_reset (
    .clk(clk),
    .arst_n(rst_n),
    .unit_rst_n(pixel_rst_n),
    .rst_n(pixel_port_rst_n)
  );

  rwb_port_reset u_axi_port_reset (
    .clk(clk),
    .arst_n(rst_n),
    .unit_rst_n(axi_rst_n),
    .rst_n(axi_port_rst_n)
  );

  // Pixel input
  rwb_pixel_input u_pixel_input (
    .clk(clk),
    .rst_n(pixel_rst_n),
    .port_rst_n(pixel_port_rst_n),
    .scan_en(scan_en_q1),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .open_next(open_next),
    .start_take(start_take),
    .sof_blocked(sof_blocked),
    .out_valid(in_valid),
    .out_data(in_data),
    .out_sof(in_sof),
    .out_eol(in_eol),
    .out_pop(in_pop)
  );

  // Line distributor and scoreboard
  rwb_distributor u_distributor (
    .clk(clk),
    .rst_n(distributor_rst_n),
    .scan_en(scan_en_q1),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_pop(in_pop),
    .sof_blocked(sof_blocked),
    .open_next(open_next),
    .start_pending(start_pending),
    .start_take(start_take),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .busy(busy),
    .ev_frame_done(ev_frame_done),
    .ev_short_line(ev_short_line),
    .ev_long_line(ev_long_line),
    .ev_early_sof(ev_early_sof),
    .ev_extra_line(ev_extra_line),
    .ev_dropped_word(ev_dropped_word),
    .band_last(band_last),
    .column_last(column_last),
    .clear_start(clear_start),
    .clearing(clearing),
    .tile_done(tile_done),
    .output_idle(output_idle),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_column(head_column),
    .head_column_high(head_column_high),
    .head_column_low(head_column_low),
    .head_word(head_word),
    .head_line(head_line),
    .grant(grant)
  );

  rwb_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(scoreboard_rst_n),
    .request_valid(head_valid),
    .request_column(head_column),
    .request_column_high(head_column_high),
    .request_column_low(head_column_low),
    .request_line(head_line),
    .request_word(head_word),
    .grant(grant),
    .notice_valid(notice_valid),
    .notice_column(notice_column),
    .notice_lower(notice_lower)
  );

  // Write broadcast along the spine
  assign stage_present[0] = head_valid;
  assign stage_valid[0] = grant;
  assign stage_slice[0] = head_column[1:0];
  assign stage_column[0] = head_column[7:2];
  assign stage_word[0] = head_word;
  assign stage_line[0] = head_line;
  assign stage_data[0] = head_data;
  assign stage_rst_n[0] = core_rst_n;
  assign stage_rotation[0] = cfg_rotation;
  assign stage_delta_en[0] = cfg_delta_en;
  assign stage_bist_start[0] = bist_start;

  // Slice ports, by slice
  logic [SLICES-1:0] slice_port_rst_n;
  logic [SLICES-1:0] slice_port_wr_valid;
  logic [SLICES-1:0][127:0] slice_port_wr_data;
  logic [SLICES-1:0][5:0] slice_port_wr_col;
  logic [SLICES-1:0] slice_port_wr_word;
  logic [SLICES-1:0][2:0] slice_port_wr_line;
  logic [SLICES-1:0][1:0] slice_port_cfg_rotation;
  logic [SLICES-1:0] slice_port_cfg_delta_en;
  logic [SLICES-1:0] slice_port_cs_credit;
  logic [SLICES-1:0] slice_port_bist_start;
  logic [SLICES-1:0] slice_port_dr_valid;
  logic [SLICES-1:0][5:0] slice_port_dr_col;
  logic [SLICES-1:0] slice_port_dr_lower;
  logic [SLICES-1:0] slice_port_cs_valid;
  logic [SLICES-1:0][127:0] slice_port_cs_data;
  logic [SLICES-1:0] slice_port_cs_last;
  logic [SLICES-1:0][5:0] slice_port_cs_col;
  logic [SLICES-1:0] slice_port_cs_lower;
  logic [SLICES-1:0] slice_port_cs_block;
  logic [SLICES-1:0] slice_port_cs_delta;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic         wr_valid;
    logic [5:0]   wr_col;
    logic         wr_word;
    logic [2:0]   wr_line;
    logic [127:0] wr_data;
    logic         slice_rst_n;
    logic [1:0]   slice_rotation;
    logic         slice_delta_en;
    logic         slice_bist_start;
    logic         dr_valid;
    logic [5:0]   dr_col;
    logic         dr_lower;
    logic         out_cs_valid;
    logic [127:0] out_cs_data;
    logic         out_cs_last;
    logic [5:0]   out_cs_col;
    logic         out_cs_lower;
    logic         out_cs_block;
    logic         out_cs_delta;
    coded_word_t  out_cs_word;
    logic         in_cs_credit;

    rwb_write_stage #(
      .SLICE(s)
    ) u_stage (
      .clk(clk),
      .rst_n(stage_rst_n[s]),
      .scan_en(scan_en_q1),
      .in_present(stage_present[s]),
      .in_valid(stage_valid[s]),
      .in_slice(stage_slice[s]),
      .in_column(stage_column[s]),
      .in_word(stage_word[s]),
      .in_line(stage_line[s]),
      .in_data(stage_data[s]),
      .in_slice_rst_n(stage_rst_n[s]),
      .in_rotation(stage_rotation[s]),
      .in_delta_en(stage_delta_en[s]),
      .in_bist_start(stage_bist_start[s]),
      .wr_valid(wr_valid),
      .wr_col(wr_col),
      .wr_word(wr_word),
      .wr_line(wr_line),
      .wr_data(wr_data),
      .slice_rst_n(slice_rst_n),
      .cfg_rotation(slice_rotation),
      .cfg_delta_en(slice_delta_en),
      .bist_start(slice_bist_start),
      .out_valid(stage_valid[s+1]),
      .out_slice(stage_slice[s+1])
    );

    assign stage_present[s+1] = stage_valid[s+1];
    assign stage_column[s+1] = wr_col;
    assign stage_word[s+1] = wr_word;
    assign stage_line[s+1] = wr_line;
    assign stage_data[s+1] = wr_data;
    assign stage_rst_n[s+1] = slice_rst_n;
    assign stage_rotation[s+1] = slice_rotation;
    assign stage_delta_en[s+1] = slice_delta_en;
    assign stage_bist_start[s+1] = slice_bist_start;

    // Slice port signals, instanced below the loop
    assign slice_port_rst_n[s] = slice_rst_n;
    assign slice_port_wr_valid[s] = wr_valid;
    assign slice_port_wr_data[s] = wr_data;
    assign slice_port_wr_col[s] = wr_col;
    assign slice_port_wr_word[s] = wr_word;
    assign slice_port_wr_line[s] = wr_line;
    assign slice_port_cfg_rotation[s] = slice_rotation;
    assign slice_port_cfg_delta_en[s] = slice_delta_en;
    assign slice_port_cs_credit[s] = in_cs_credit;
    assign slice_port_bist_start[s] = slice_bist_start;
    assign dr_valid = slice_port_dr_valid[s];
    assign dr_col = slice_port_dr_col[s];
    assign dr_lower = slice_port_dr_lower[s];
    assign out_cs_valid = slice_port_cs_valid[s];
    assign out_cs_data = slice_port_cs_data[s];
    assign out_cs_last = slice_port_cs_last[s];
    assign out_cs_col = slice_port_cs_col[s];
    assign out_cs_lower = slice_port_cs_lower[s];
    assign out_cs_block = slice_port_cs_block[s];
    assign out_cs_delta = slice_port_cs_delta[s];

    // Coded stream and credits
    assign out_cs_word = {out_cs_delta, out_cs_block, out_cs_lower, out_cs_col, out_cs_last, out_cs_data};

    if (STREAM_STAGE[s]) begin : g_stream_stage
      logic credit_q;

      rwb_pipe #(
        .WIDTH($bits(coded_word_t))
      ) u_stream (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en_q1),
        .in_valid(out_cs_valid),
        .in_data(out_cs_word),
        .out_valid(cs_valid[s]),
        .out_data(cs_word[s])
      );

      always_ff @(posedge clk) begin
        if (!slice_rst_n) begin
          credit_q <= 1'b0;
        end else begin
          credit_q <= cs_credit[s];
        end
      end

      assign in_cs_credit = credit_q;
    end else begin : g_stream_direct
      assign cs_valid[s] = out_cs_valid;
      assign cs_word[s] = out_cs_word;
      assign in_cs_credit = cs_credit[s];
    end

    // Drain notice
    if (NOTICE_STAGE[s]) begin : g_notice_stage
      logic       valid_q;
      logic [5:0] column_q;
      logic       lower_q;

      always_ff @(posedge clk) begin
        if (!slice_rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= dr_valid;
        end
      end

      always_ff @(posedge clk) begin
        column_q <= dr_col;
        lower_q <= dr_lower;
      end

      assign notice_valid[s] = valid_q;
      assign notice_column[s] = column_q;
      assign notice_lower[s] = lower_q;
    end else begin : g_notice_direct
      assign notice_valid[s] = dr_valid;
      assign notice_column[s] = dr_col;
      assign notice_lower[s] = dr_lower;
    end
  end

  // The four slices, west to east
  rwb_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_port_rst_n[0]),
    .wr_valid(slice_port_wr_valid[0]),
    .wr_data(slice_port_wr_data[0]),
    .wr_col(slice_port_wr_col[0]),
    .wr_word(slice_port_wr_word[0]),
    .wr_line(slice_port_wr_line[0]),
    .cfg_rotation(slice_port_cfg_rotation[0]),
    .cfg_delta_en(slice_port_cfg_delta_en[0]),
    .dr_valid(slice_port_dr_valid[0]),
    .dr_col(slice_port_dr_col[0]),
    .dr_lower(slice_port_dr_lower[0]),
    .cs_valid(slice_port_cs_valid[0]),
    .cs_data(slice_port_cs_data[0]),
    .cs_last(slice_port_cs_last[0]),
    .cs_col(slice_port_cs_col[0]),
    .cs_lower(slice_port_cs_lower[0]),
    .cs_block(slice_port_cs_block[0]),
    .cs_delta(slice_port_cs_delta[0]),
    .cs_credit(slice_port_cs_credit[0]),
    .test_mode(test_mode),
    .scan_en(scan_en_q1),
    .bist_mode(bist_mode),
    .bist_start(slice_port_bist_start[0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[3:0]),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rwb_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_port_rst_n[1]),
    .wr_valid(slice_port_wr_valid[1]),
    .wr_data(slice_port_wr_data[1]),
    .wr_col(slice_port_wr_col[1]),
    .wr_word(slice_port_wr_word[1]),
    .wr_line(slice_port_wr_line[1]),
    .cfg_rotation(slice_port_cfg_rotation[1]),
    .cfg_delta_en(slice_port_cfg_delta_en[1]),
    .dr_valid(slice_port_dr_valid[1]),
    .dr_col(slice_port_dr_col[1]),
    .dr_lower(slice_port_dr_lower[1]),
    .cs_valid(slice_port_cs_valid[1]),
    .cs_data(slice_port_cs_data[1]),
    .cs_last(slice_port_cs_last[1]),
    .cs_col(slice_port_cs_col[1]),
    .cs_lower(slice_port_cs_lower[1]),
    .cs_block(slice_port_cs_block[1]),
    .cs_delta(slice_port_cs_delta[1]),
    .cs_credit(slice_port_cs_credit[1]),
    .test_mode(test_mode),
    .scan_en(scan_en_q1),
    .bist_mode(bist_mode),
    .bist_start(slice_port_bist_start[1]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[7:4]),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rwb_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_port_rst_n[2]),
    .wr_valid(slice_port_wr_valid[2]),
    .wr_data(slice_port_wr_data[2]),
    .wr_col(slice_port_wr_col[2]),
    .wr_word(slice_port_wr_word[2]),
    .wr_line(slice_port_wr_line[2]),
    .cfg_rotation(slice_port_cfg_rotation[2]),
    .cfg_delta_en(slice_port_cfg_delta_en[2]),
    .dr_valid(slice_port_dr_valid[2]),
    .dr_col(slice_port_dr_col[2]),
    .dr_lower(slice_port_dr_lower[2]),
    .cs_valid(slice_port_cs_valid[2]),
    .cs_data(slice_port_cs_data[2]),
    .cs_last(slice_port_cs_last[2]),
    .cs_col(slice_port_cs_col[2]),
    .cs_lower(slice_port_cs_lower[2]),
    .cs_block(slice_port_cs_block[2]),
    .cs_delta(slice_port_cs_delta[2]),
    .cs_credit(slice_port_cs_credit[2]),
    .test_mode(test_mode),
    .scan_en(scan_en_q1),
    .bist_mode(bist_mode),
    .bist_start(slice_port_bist_start[2]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[11:8]),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  rwb_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_port_rst_n[3]),
    .wr_valid(slice_port_wr_valid[3]),
    .wr_data(slice_port_wr_data[3]),
    .wr_col(slice_port_wr_col[3]),
    .wr_word(slice_port_wr_word[3]),
    .wr_line(slice_port_wr_line[3]),
    .cfg_rotation(slice_port_cfg_rotation[3]),
    .cfg_delta_en(slice_port_cfg_delta_en[3]),
    .dr_valid(slice_port_dr_valid[3]),
    .dr_col(slice_port_dr_col[3]),
    .dr_lower(slice_port_dr_lower[3]),
    .cs_valid(slice_port_cs_valid[3]),
    .cs_data(slice_port_cs_data[3]),
    .cs_last(slice_port_cs_last[3]),
    .cs_col(slice_port_cs_col[3]),
    .cs_lower(slice_port_cs_lower[3]),
    .cs_block(slice_port_cs_block[3]),
    .cs_delta(slice_port_cs_delta[3]),
    .cs_credit(slice_port_cs_credit[3]),
    .test_mode(test_mode),
    .scan_en(scan_en_q1),
    .bist_mode(bist_mode),
    .bist_start(slice_port_bist_start[3]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[15:12]),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // The top's own scan chains are stitched by the flow.
  assign scan_out[3:0] = 4'd0;

  // Burst packer, staging ring and AXI master
  rwb_packer u_packer (
    .clk(clk),
    .rst_n(packer_rst_n),
    .scan_en(scan_en_q1),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(header_bist_done),
    .bist_fail(header_bist_fail),
    .cs_valid(cs_valid),
    .cs_word(cs_word),
    .cs_credit(cs_credit),
    .cfg_rotation(cfg_rotation),
    .cfg_out_base(cfg_out_base),
    .cfg_out_pitch(cfg_out_pitch),
    .cfg_hdr_base(cfg_hdr_base),
    .cfg_hdr_pitch(cfg_hdr_pitch),
    .band_last(band_last),
    .column_last(column_last),
    .clear_start(clear_start),
    .clearing(clearing),
    .tile_done(tile_done),
    .ring_reserve(ring_reserve),
    .ring_reserve_two(ring_reserve_two),
    .ring_space(ring_space),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_taken(beat_taken),
    .desc_reserve(desc_reserve),
    .desc_reserve_two(desc_reserve_two),
    .desc_refund(desc_refund),
    .desc_space(desc_space),
    .desc_valid(desc_valid),
    .desc_address(desc_address),
    .desc_len(desc_len),
    .desc_header(desc_header),
    .desc_header_word(desc_header_word)
  );

  rwb_beat_ring u_ring (
    .clk(clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(ring_bist_done),
    .bist_fail(ring_bist_fail),
    .reserve(ring_reserve),
    .reserve_two(ring_reserve_two),
    .space(ring_space),
    .write_valid(beat_valid),
    .write_data(beat_data),
    .write_taken(beat_taken),
    .read_ready(ring_ready),
    .read_take(ring_take),
    .read_data(ring_data),
    .read_data_valid(ring_data_valid)
  );

  rwb_axi_master u_axi (
    .clk(clk),
    .rst_n(axi_rst_n),
    .port_rst_n(axi_port_rst_n),
    .scan_en(scan_en_q1),
    .reserve(desc_reserve),
    .reserve_two(desc_reserve_two),
    .refund(desc_refund),
    .space(desc_space),
    .desc_valid(desc_valid),
    .desc_address(desc_address),
    .desc_len(desc_len),
    .desc_header(desc_header),
    .desc_header_word(desc_header_word),
    .ring_ready(ring_ready),
    .ring_take(ring_take),
    .ring_data(ring_data),
    .ring_data_valid(ring_data_valid),
    .idle(output_idle),
    .ev_axi_error(ev_axi_error),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready)
  );

  // BIST status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 19'd0;
    end else begin
      bist_done_q <= (&slice_bist_done) && (&ring_bist_done) && header_bist_done;
      bist_fail_q <= {header_bist_fail, ring_bist_fail, slice_bist_fail};
    end
  end

endmodule
