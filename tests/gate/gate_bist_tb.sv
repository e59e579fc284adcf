`timescale 1ns / 1ps
// Memory BIST of the engine's netlists, started and read back through the TAP pins alone
module gate_bist_tb;

  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1525_7001;
  localparam int LIMIT_CYCLES = 40000;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;
  logic [19:0] scan_out;
  longint cycle = 0;
  int failures = 0;

  // 1 GHz core, 100 MHz APB and 25 MHz TCK, with unrelated phases
  always #0.5 clk = !clk;
  always #5 apb_pclk = !apb_pclk;

  initial begin
    #7.71;
    forever begin
      tap_tck = 1'b1;
      #20;
      tap_tck = 1'b0;
      #20;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rwb_top dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .axi_awready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b1),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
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
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    failures++;
  endtask

  // TMS and TDI change after the falling edge, and TDO is sampled on the rising edge.
  task automatic tap_step(input logic mode_select, input logic data, output logic data_out);
    @(negedge tap_tck);
    tap_tms = mode_select;
    tap_tdi = data;
    @(posedge tap_tck);
    data_out = tap_tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through one register scan back to Run-Test/Idle
  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0101) begin
      fail($sformatf("instruction capture shifted out %b, expected 0101", captured[3:0]));
    end
  endtask

  // +fault_macro=6,17 lists the macros whose models carry a stuck bit
  function automatic logic [18:0] expected_fails();
    string list;
    int index;
    logic [18:0] fails;
    fails = '0;
    if (!$value$plusargs("fault_macro=%s", list)) begin
      return fails;
    end
    index = -1;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] >= "0" && list[i] <= "9") begin
        index = (index < 0 ? 0 : 10 * index) + int'(list[i] - "0");
      end else if (index >= 0 && index < 19) begin
        fails[index] = 1'b1;
        index = -1;
      end else if (index >= 0) begin
        $fatal(1, "+fault_macro=%s names a macro past 18", list);
      end
    end
    return fails;
  endfunction

  initial begin
    logic [31:0] data;
    logic [20:0] status;
    logic [18:0] expected;
    longint first_access;
    longint started;
    int polls;

    expected = expected_fails();

    // Power-up, with the resets released apart
    #40.3 apb_presetn = 1'b1;
    #7.9 rst_n = 1'b1;
    #43.7 tap_trst_n = 1'b1;
    repeat (3) @(posedge tap_tck);

    // Test-Logic-Reset selects IDCODE
    tap_reset();
    tap_scan(1'b0, 32, 32'h0, data);
    if (data !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", data, IDCODE_VALUE));
    end

    // bist_mode, then the start, then poll done alone
    first_access = cycle;
    tap_ir(IR_TEST_CTRL);
    tap_scan(1'b0, 4, 32'b0010, data);
    tap_ir(IR_BIST_CTRL);
    tap_scan(1'b0, 1, 32'b1, data);
    started = cycle;
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_scan(1'b0, 1, 32'h0, data);
      polls++;
    end while (data[0] !== 1'b1 && cycle - first_access < 2 * LIMIT_CYCLES);
    tap_scan(1'b0, 21, 32'h0, data);
    status = data[20:0];
    $display("FIGURE bist_core_cycles %0d", cycle - first_access);
    $display("FIGURE bist_start_to_done_cycles %0d", cycle - started);
    $display("BIST_STATUS %b after %0d polls", status, polls);

    if (status[0] !== 1'b1) begin
      fail("BIST_STATUS shows no done");
    end
    if (status[20:2] !== expected) begin
      fail($sformatf("fail bits %b, expected %b", status[20:2], expected));
    end
    if (status[1] !== |expected) begin
      fail($sformatf("any-fail bit %b, expected %b", status[1], |expected));
    end
    for (int macro = 0; macro < 19; macro++) begin
      if (status[macro + 2] !== 1'b0) begin
        $display("MACRO %0d fail bit %b", macro, status[macro + 2]);
      end
    end
    if (cycle - first_access >= LIMIT_CYCLES) begin
      fail($sformatf("%0d core cycles, the limit is under %0d", cycle - first_access, LIMIT_CYCLES));
    end

    $display("GATE BIST %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
