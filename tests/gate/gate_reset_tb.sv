`timescale 1ns / 1ps
// Four-state reset of the engine's netlists: no control output may stay unknown after reset
module gate_reset_tb;

  localparam int OUTPUTS = 9;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic tap_trst_n = 1'b1;
  logic pix_ready;
  logic axi_awvalid;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_bready;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic tap_tdo;
  logic tap_tdo_en;
  logic [19:0] scan_out;
  int failures = 0;

  // 1 GHz core, 100 MHz APB and 25 MHz TCK, with unrelated phases
  always #0.5 clk = !clk;

  initial begin
    #3.13;
    forever #5 apb_pclk = !apb_pclk;
  end

  initial begin
    #7.71;
    forever #20 tap_tck = !tap_tck;
  end

  rwb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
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
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Control outputs, each with the reset of its own domain (0 core, 1 APB, 2 TAP). Every one
  // but axi_wlast is specified low while its reset is asserted.
  logic [OUTPUTS-1:0] level;
  string name [OUTPUTS] = '{"pix_ready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
                             "apb_pready", "apb_pslverr", "irq", "tap_tdo_en"};
  int domain [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1, 1, 2};
  bit low_in_reset [OUTPUTS] = '{1, 1, 1, 0, 1, 1, 1, 1, 1};
  assign level = {tap_tdo_en, irq, apb_pslverr, apb_pready, axi_bready, axi_wlast, axi_wvalid,
                  axi_awvalid, pix_ready};

  // Edges of each domain's clock since its reset was released
  int edges_after [3] = '{0, 0, 0};
  bit asserted [3] = '{0, 0, 0};
  bit released [3] = '{0, 0, 0};
  int first_known [OUTPUTS];
  int reported [OUTPUTS];

  always @(posedge clk) edges_after[0] += released[0];
  always @(posedge apb_pclk) edges_after[1] += released[1];
  always @(posedge tap_tck) edges_after[2] += released[2];

  // Sampled every nanosecond. A reset takes effect at once, so an output must be low from the
  // first sample after its reset is asserted. After release it must be known from the second
  // edge of its own clock on, when the synchroniser has let go.
  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_known[i] < 0 && !$isunknown(level[i])) begin
        first_known[i] = $time;
      end
      if (reported[i] == 0) begin
        if (asserted[domain[i]] && !released[domain[i]] && low_in_reset[i] && level[i] !== 1'b0) begin
          $display("ERROR at %0.1f ns: %s is %b in reset", $realtime, name[i], level[i]);
          reported[i] = 1;
          failures++;
        end
        if (released[domain[i]] && edges_after[domain[i]] >= 2 && $isunknown(level[i])) begin
          $display("ERROR at %0.1f ns: %s is %b after reset", $realtime, name[i], level[i]);
          reported[i] = 1;
          failures++;
        end
      end
    end
  end

  // +no_reset=apb_presetn (or rst_n, tap_trst_n) leaves that reset high, which must fail
  string skipped = "";

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_known[i] = -1;
      reported[i] = 0;
    end
    void'($value$plusargs("no_reset=%s", skipped));

    // Power comes up with every register unknown and the clocks running.
    #20.2;
    rst_n = skipped == "rst_n";
    apb_presetn = skipped == "apb_presetn";
    tap_trst_n = skipped == "tap_trst_n";
    asserted = '{1, 1, 1};

    // Release apart, in the order a host would
    #200 apb_presetn = 1'b1;
    released[1] = 1'b1;
    #47.9 rst_n = 1'b1;
    released[0] = 1'b1;
    #63.7 tap_trst_n = 1'b1;
    released[2] = 1'b1;

    #1000;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_known[i] < 0) begin
        $display("OUTPUT %-12s %b, never known", name[i], level[i]);
      end else begin
        $display("OUTPUT %-12s %b, first known at %0d ns", name[i], level[i], first_known[i]);
      end
    end
    $display("GATE RESET %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
