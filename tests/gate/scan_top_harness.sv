// Stitched rwb_top on the scan testbenches' ports. The TAP loads TEST_CTRL first, since
// test_mode has no port, and the APB side is never clocked or reset, so its flops stay unknown.
module scan_harness #(
  parameter int CHAINS = 20
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  rwb_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_ready(),
    .pix_data(128'd0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awcache(),
    .axi_awprot(),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .apb_pclk(1'b0),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .tap_tck(tck),
    .tap_trst_n(trst_n),
    .tap_tms(tms),
    .tap_tdi(tdi),
    .tap_tdo(),
    .tap_tdo_en(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one TCK cycle at 25 MHz
  task automatic tap_step(input logic mode_select, input logic data);
    tms = mode_select;
    tdi = data;
    #20 tck = 1'b1;
    #20 tck = 1'b0;
  endtask

  // TEST_CTRL (IR 1000) takes {bist_mode, test_mode}, least significant bit first
  initial begin
    ready = 1'b0;
    #100 trst_n = 1'b1;

    // Test-Logic-Reset while the TAP's reset synchroniser releases, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    // Select-DR, Select-IR, Capture-IR, then Shift-IR
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    // instruction 1000
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);

    // Update-IR, Select-DR, Capture-DR, then Shift-DR
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    // test controls
    tap_step(1'b0, test_mode);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);

    // Update-DR, then Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    ready = 1'b1;
  end

endmodule
