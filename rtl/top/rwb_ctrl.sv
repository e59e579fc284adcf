// Control unit of the engine: resets, APB registers, TAP and the crossings between them
// and the core. Configuration reaches the core with each START, status returns in bundles,
// and the TAP drives the test controls.
module rwb_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        core_rst_n,
  output logic        test_mode,
  output logic        bist_mode,
  output logic        scan_en_q1,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  output logic        start_pending,
  input  logic        start_take,
  output logic [11:0] cfg_width,
  output logic [13:0] cfg_height,
  output logic [1:0]  cfg_rotation,
  output logic        cfg_delta_en,
  output logic [39:0] cfg_out_base,
  output logic [23:0] cfg_out_pitch,
  output logic [39:0] cfg_hdr_base,
  output logic [19:0] cfg_hdr_pitch,
  input  logic        busy,
  input  logic        ev_frame_done,
  input  logic        ev_axi_error,
  input  logic        ev_short_line,
  input  logic        ev_long_line,
  input  logic        ev_early_sof,
  input  logic        ev_extra_line,
  input  logic        ev_dropped_word,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  logic            apb_rst_n;
  logic            tap_rst_n;
  logic            start_request;
  logic            start_pending_pclk;
  logic [11:0]     width;
  logic [13:0]     height;
  logic [1:0]      rotation;
  logic            delta_en;
  logic [39:8]     out_base;
  logic [23:8]     out_pitch;
  logic [39:2]     hdr_base;
  logic [19:2]     hdr_pitch;
  logic            status_arrived;
  logic            status_busy;
  logic            status_core_reset;
  logic [6:0][7:0] status_counts;
  logic            status_launch;
  logic            status_finish;
  logic            bist_go;
  logic            bist_done_tck;
  logic [18:0]     bist_fail_tck;

  // resets
  rwb_core_reset u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  rwb_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .arst_n(apb_presetn),
    .test_mode(1'b0),
    .rst_n(apb_rst_n)
  );

  // Like the other resets, tap_trst_n is released through two flops, so the controller
  // stays in Test-Logic-Reset for the first two rising edges of TCK after it.
  rwb_reset_sync u_tap_reset (
    .clk(tap_tck),
    .arst_n(tap_trst_n),
    .test_mode(1'b0),
    .rst_n(tap_rst_n)
  );

  // Scan enable is retimed twice for the capture timing. This first flop feeds the slices and
  // every unit of the top, and each unit holds its own second flop next to its loads. Both
  // stay out of the chains and have no reset, so that scan_en still reaches the clock gates
  // in reset.
  always_ff @(posedge clk) begin
    scan_en_q1 <= scan_en;
  end

  // APB
  assign apb_pready = apb_rst_n;

  rwb_apb_regs u_regs (
    .pclk(apb_pclk),
    .prst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pslverr(apb_pslverr),
    .irq(irq),
    .start_request(start_request),
    .start_pending(start_pending_pclk),
    .width(width),
    .height(height),
    .rotation(rotation),
    .delta_en(delta_en),
    .out_base(out_base),
    .out_pitch(out_pitch),
    .hdr_base(hdr_base),
    .hdr_pitch(hdr_pitch),
    .status_arrived(status_arrived),
    .status_busy(status_busy),
    .status_core_reset(status_core_reset),
    .status_counts(status_counts)
  );

  // configuration and status
  rwb_start_crossing u_start (
    .pclk(apb_pclk),
    .prst_n(apb_rst_n),
    .start_request(start_request),
    .start_pending_pclk(start_pending_pclk),
    .width(width),
    .height(height),
    .rotation(rotation),
    .delta_en(delta_en),
    .out_base(out_base),
    .out_pitch(out_pitch),
    .hdr_base(hdr_base),
    .hdr_pitch(hdr_pitch),
    .clk(clk),
    .crst_n(core_rst_n),
    .test_mode(test_mode),
    .start_take(start_take),
    .status_launch(status_launch),
    .status_finish(status_finish),
    .start_pending(start_pending),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_rotation(cfg_rotation),
    .cfg_delta_en(cfg_delta_en),
    .cfg_out_base(cfg_out_base),
    .cfg_out_pitch(cfg_out_pitch),
    .cfg_hdr_base(cfg_hdr_base),
    .cfg_hdr_pitch(cfg_hdr_pitch)
  );

  rwb_status_crossing u_status (
    .clk(clk),
    .crst_n(core_rst_n),
    .test_mode(test_mode),
    .busy(busy),
    .events({ev_dropped_word, ev_extra_line, ev_early_sof, ev_long_line, ev_short_line,
             ev_axi_error, ev_frame_done}),
    .launch(status_launch),
    .finish(status_finish),
    .pclk(apb_pclk),
    .prst_n(apb_rst_n),
    .status_arrived(status_arrived),
    .status_busy(status_busy),
    .status_core_reset(status_core_reset),
    .status_counts(status_counts)
  );

  // test access
  rwb_tap u_tap (
    .tck(tap_tck),
    .trst_n(tap_rst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .tdo_en(tap_tdo_en),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_go(bist_go),
    .bist_done(bist_done_tck),
    .bist_fail(bist_fail_tck)
  );

  rwb_bist_crossing u_bist (
    .tck(tap_tck),
    .trst_n(tap_rst_n),
    .bist_go(bist_go),
    .done_tck(bist_done_tck),
    .fail_tck(bist_fail_tck),
    .clk(clk),
    .crst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
