`timescale 1ns / 1ps
// Self-checking top-level testbench of rwb_top. Frames go in at the pixel port, every write burst
// is checked against the reference model, and registers, interrupt and TAP are driven as a host
// would. The run is picked with +test=NAME.
module rwb_tb;

  import rwb_model_pkg::*;
  import rwb_tb_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_EN = 12'h00C;
  localparam bit [11:0] REG_WIDTH = 12'h010;
  localparam bit [11:0] REG_HEIGHT = 12'h014;
  localparam bit [11:0] REG_FORMAT = 12'h018;
  localparam bit [11:0] REG_OUT_BASE_LO = 12'h020;
  localparam bit [11:0] REG_OUT_BASE_HI = 12'h024;
  localparam bit [11:0] REG_OUT_PITCH = 12'h028;
  localparam bit [11:0] REG_HDR_BASE_LO = 12'h030;
  localparam bit [11:0] REG_HDR_BASE_HI = 12'h034;
  localparam bit [11:0] REG_HDR_PITCH = 12'h038;
  localparam bit [11:0] REG_FRAME_COUNT = 12'h040;
  localparam bit [11:0] REG_AXI_ERRORS = 12'h044;
  localparam bit [11:0] REG_SHORT_LINES = 12'h048;
  localparam bit [11:0] REG_LONG_LINES = 12'h04C;
  localparam bit [11:0] REG_EARLY_SOF = 12'h050;
  localparam bit [11:0] REG_EXTRA_LINES = 12'h054;
  localparam bit [11:0] REG_DROPPED_WORDS = 12'h058;

  localparam int START_PENDING = 0;
  localparam int BUSY = 1;
  localparam int FRAME_DONE = 8;
  localparam int AXI_ERROR = 9;
  localparam int GEOMETRY = 10;
  localparam int BAD_CONFIG = 11;
  localparam int CORE_RESET = 12;

  localparam bit [31:0] ID_VALUE = 32'h5257_0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h1525_7001;

  // TAP instructions
  localparam bit [3:0] IR_EXTEST = 4'b0000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SAMPLE = 4'b0010;
  localparam bit [3:0] IR_TEST_CTRL = 4'b1000;
  localparam bit [3:0] IR_BIST_CTRL = 4'b1001;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1010;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.37;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.13;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  localparam real TCK_NS = 40.0;

  initial begin
    #7.71;
    forever begin
      tap_tck = 1'b1;
      #(TCK_NS / 2.0);
      tap_tck = 1'b0;
      #(TCK_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_bench();
    end
  end

  // Ports
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [127:0] pix_data = '0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic tap_trst_n = 1'b1;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  rwb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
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
    .axi_bready(axi_bready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rwb_axi_slave u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awcache(axi_awcache),
    .awprot(axi_awprot),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready)
  );

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic finish_bench();
    if (u_axi.completed.size() > 0)
      fail($sformatf("%0d write bursts never checked", u_axi.completed.size()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Frames and their write bursts

  rwb_frame_record frames[$];
  int unsigned check_index = 0;

  function automatic bit frame_complete(int unsigned index);
    rwb_frame_record record;
    record = frames[index];
    if (record.aborted)
      return 1'b1;
    return record.bursts_left == 0 && u_axi.responses_done > record.last_serial;
  endfunction

  // The memory image of a finished frame
  function automatic void compare_memory(rwb_frame_record record);
    int unsigned mismatches;
    bit [39:0] line_address;
    bit [39:0] byte_address;
    bit [7:0] expected;
    mismatches = 0;
    foreach (record.model.bursts[address]) begin
      rwb_burst_t burst;
      burst = record.model.bursts[address];
      for (int k = 0; k < burst.beats; k++) begin
        line_address = {burst.addr[39:5], 5'd0} + 40'(32 * k);
        for (int lane = 0; lane < 32; lane++) begin
          byte_address = line_address + 40'(lane);
          if ((k == 0 ? burst.strb0[lane] : burst.strb1[lane])) begin
            expected = k == 0 ? burst.data0[8 * lane +: 8] : burst.data1[8 * lane +: 8];
            if (!u_axi.memory.exists(byte_address) || u_axi.memory[byte_address] != expected) begin
              if (mismatches < 4)
                fail($sformatf("frame %0d: memory byte %h differs from the model", record.index, byte_address));
              mismatches++;
            end
          end
        end
      end
    end
    if (record.bytes_written != record.expected_bytes())
      fail($sformatf("frame %0d: %0d bytes written, model expects %0d", record.index, record.bytes_written,
                     record.expected_bytes()));
  endfunction

  // Each burst must be one the current frame still owes, with the model's data
  function automatic void check_burst(axi_record_t received);
    rwb_frame_record record;
    rwb_burst_t expected;
    string message;
    string kind;
    int unsigned tile;
    int unsigned half;
    while (check_index < frames.size() && (frames[check_index].aborted || frames[check_index].bursts_left == 0))
      check_index++;
    if (check_index >= frames.size() || !frames[check_index].start_written) begin
      fail($sformatf("write burst at %h with no frame started", received.burst.addr));
      return;
    end
    record = frames[check_index];
    if (!record.model.bursts.exists(received.burst.addr) || record.seen.exists(received.burst.addr)) begin
      fail($sformatf("frame %0d: unexpected or repeated burst at %h (%0d beats)", record.index,
                     received.burst.addr, received.burst.beats));
      return;
    end
    expected = record.model.bursts[received.burst.addr];
    kind = expected.header ? "header" : expected.half ? "lower block" : "upper block";
    message = record.model.compare(expected, received.burst.addr, received.burst.beats, received.burst.data0,
                                   received.burst.strb0, received.burst.data1, received.burst.strb1);
    if (message != "")
      fail($sformatf("frame %0d tile (%0d, %0d) %s: %s", record.index, expected.column, expected.band,
                     kind, message));
    record.seen[received.burst.addr] = 1'b1;
    record.bursts_left--;
    record.last_serial = received.serial;
    record.bytes_written += $countones(received.burst.strb0);
    if (received.burst.beats > 1)
      record.bytes_written += $countones(received.burst.strb1);

    // Block and header order within a column
    tile = expected.band * 256 + expected.column;
    if (expected.header) begin
      if (!record.blocks_seen.exists(tile) || record.blocks_seen[tile] != 4)
        fail($sformatf("frame %0d: header of tile (%0d, %0d) written before its four blocks", record.index,
                       expected.column, expected.band));
    end else begin
      if (!record.blocks_seen.exists(tile))
        record.blocks_seen[tile] = 0;
      record.blocks_seen[tile]++;
      half = 2 * expected.band + expected.half;
      if (record.half_seen.exists(expected.column) && record.half_seen[expected.column] > half)
        fail($sformatf("frame %0d: column %0d sent band %0d half %0d after a later half", record.index,
                       expected.column, expected.band, expected.half));
      record.half_seen[expected.column] = half;
    end

    if (record.bursts_left == 0)
      compare_memory(record);
  endfunction

  always @(posedge clk) begin
    while (u_axi.completed.size() > 0)
      check_burst(u_axi.completed.pop_front());
  end

  // ------------------------------------------------------------------
  // Pixel source

  source_word_t source_q[$];
  int unsigned pix_gap_percent = 0;
  longint unsigned accepted_words = 0;
  longint unsigned queued_words = 0;
  longint unsigned pause_before = '1;
  longint unsigned mark_cycle[3] = '{0, 0, 0};
  longint unsigned mark_words[3] = '{0, 0, 0};
  longint unsigned mark_time[3] = '{0, 0, 0};
  longint unsigned take_from = '1;
  longint unsigned take_cycles[$];
  bit reset_checks = 1'b0;

  function automatic void word_accepted(source_word_t word);
    rwb_frame_record record;
    if (word.frame >= 0) begin
      record = frames[word.frame];
      if (!record.start_written)
        fail($sformatf("pixel word of frame %0d accepted before its START", word.frame));
      if (word.frame > 0 && !frame_complete(word.frame - 1))
        fail($sformatf("pixel word of frame %0d accepted before frame %0d finished", word.frame, word.frame - 1));
      if (!record.first_word_seen) begin
        record.first_word_seen = 1'b1;
        record.first_word_cycle = cycle;
      end
      record.last_word_cycle = cycle;
    end
    if (word.mark > 0) begin
      mark_cycle[word.mark] = cycle;
      mark_words[word.mark] = accepted_words;
      mark_time[word.mark] = longint'($time);
    end
    if (accepted_words >= take_from)
      take_cycles.push_back(cycle);
    accepted_words++;
  endfunction

  // A word once offered stays until it is taken, and junk is driven between words
  always @(posedge clk) begin
    bit holding;
    holding = pix_valid && !pix_ready;
    if (pix_valid && pix_ready && source_q.size() > 0)
      word_accepted(source_q.pop_front());
    if (source_q.size() == 0 || (!holding && (accepted_words >= pause_before || chance(pix_gap_percent)))) begin
      pix_valid <= 1'b0;
      pix_data <= {$urandom, $urandom, $urandom, $urandom};
      pix_sof <= 1'($urandom);
      pix_eol <= 1'($urandom);
    end else begin
      pix_valid <= 1'b1;
      pix_data <= source_q[0].data;
      pix_sof <= source_q[0].sof;
      pix_eol <= source_q[0].eol;
    end
  end

  // Nothing is taken while the core is in reset
  always @(posedge clk) begin
    if (reset_checks && !rst_n && pix_ready)
      fail("pix_ready high while rst_n is asserted");
  end

  // ------------------------------------------------------------------
  // APB master

  int unsigned apb_waits = 0;
  int unsigned apb_reset_edges = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      if (reset_checks && apb_reset_edges >= 2 && apb_pready)
        fail("apb_pready high while apb_presetn is asserted");
    end else begin
      apb_reset_edges = 0;
    end
  end

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
    apb_pstrb <= 4'($urandom);
  endtask

  // The transfers run in one process, and callers queue a request and wait for it, so that the
  // bus code is not copied into every caller.
  bit request_write = 1'b0;
  bit [11:0] request_addr = '0;
  bit [31:0] request_data = '0;
  bit [3:0] request_strb = '0;
  bit request_at_once = 1'b0;
  bit [31:0] response_data = '0;
  bit response_error = 1'b0;
  int unsigned apb_requests = 0;
  int unsigned apb_served = 0;

  always begin
    bit ready;
    begin
      wait (apb_requests != apb_served);
      if (request_at_once) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request_write;
        apb_paddr = request_addr;
        apb_pwdata = request_data;
        apb_pstrb = request_write ? request_strb : 4'h0;
      end else begin
        @(posedge apb_pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request_write;
        apb_paddr <= request_addr;
        apb_pwdata <= request_data;
        apb_pstrb <= request_write ? request_strb : 4'h0;
      end
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      apb_waits = 0;
      forever begin
        @(posedge apb_pclk);
        ready = apb_pready;
        if (ready || apb_waits == 64)
          break;
        apb_waits++;
      end
      response_data = apb_prdata;
      response_error = apb_pslverr;
      apb_idle();
      if (!ready)
        fail($sformatf("APB %s at %h never completed", request_write ? "write" : "read", request_addr));
      else if (apb_waits > 0 && !request_at_once)
        fail($sformatf("APB %s at %h took %0d wait states", request_write ? "write" : "read", request_addr,
                       apb_waits));
      apb_served++;
    end
  end

  // One transfer; with at_once the setup phase starts now rather than at the next edge
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit slverr, input bit at_once = 1'b0);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_at_once = at_once;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = response_data;
    slverr = response_error;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_error = 1'b0,
                           input bit [3:0] strb = 4'hF);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, strb, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, addr, slverr, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read of %h: pslverr %0b, expected %0b", addr, slverr, expect_error));
  endtask

  task automatic apb_check(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask = '1,
                           input string name = "");
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %s (%h) reads %h, expected %h (mask %h)", name, addr, data, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Expected status

  bit [12:8] expected_sticky = '0;
  bit [12:8] irq_enable = '0;
  int unsigned expected_frame_count = 0;
  int unsigned expected_axi_errors = 0;
  rwb_counts_t expected_counts = '{default: 0};

  function automatic bit [31:0] sticky_word(bit [12:8] sticky);
    return {19'd0, sticky, 8'd0};
  endfunction

  task automatic set_irq_enable(input bit [12:8] enable);
    irq_enable = enable;
    apb_write(REG_IRQ_EN, {$urandom} & ~32'h1F00 | sticky_word(enable));
  endtask

  task automatic check_irq(input string where);
    repeat (3) @(posedge apb_pclk);
    if (irq != |(expected_sticky & irq_enable))
      fail($sformatf("%s: irq %0b with sticky %b and enables %b", where, irq, expected_sticky, irq_enable));
  endtask

  task automatic check_counters(input string where);
    bit [11:0] addresses[7] = '{REG_FRAME_COUNT, REG_AXI_ERRORS, REG_SHORT_LINES, REG_LONG_LINES, REG_EARLY_SOF,
                                REG_EXTRA_LINES, REG_DROPPED_WORDS};
    int unsigned expected[7];
    expected = '{expected_frame_count, expected_axi_errors, expected_counts.short_lines, expected_counts.long_lines,
                 expected_counts.early_sof, expected_counts.extra_lines, expected_counts.dropped_words};
    foreach (addresses[i])
      apb_check(addresses[i], 32'(expected[i]), '1, {where, " counter"});
  endtask

  // Clear the counters one at a time, and check that each write clears only its own
  task automatic clear_counters();
    for (int i = 0; i < 7; i++) begin
      apb_write(REG_FRAME_COUNT + 12'(4 * i), $urandom);
      case (i)
        0: expected_frame_count = 0;
        1: expected_axi_errors = 0;
        2: expected_counts.short_lines = 0;
        3: expected_counts.long_lines = 0;
        4: expected_counts.early_sof = 0;
        5: expected_counts.extra_lines = 0;
        default: expected_counts.dropped_words = 0;
      endcase
      check_counters($sformatf("after clearing counter %0d", i));
    end
  endtask

  // Poll STATUS until bit is at value
  task automatic wait_status(input int bit_index, input bit value, input int unsigned reads, input string where,
                             output bit [31:0] status);
    for (int unsigned i = 0; i < reads; i++) begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d not %0b after %0d reads (STATUS %h)", where, bit_index, value, reads, status));
  endtask

  // ------------------------------------------------------------------
  // TAP driver

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tdo_edge_check = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(negedge tap_trst_n)
    tap_state = TEST_LOGIC_RESET;

  // TDO and its enable are launched on the falling edge of TCK
  always @(tap_tdo or tap_tdo_en) begin
    if (tdo_edge_check && tap_trst_n && tap_tck)
      fail($sformatf("tap_tdo or tap_tdo_en changed while TCK was high (tdo %0b en %0b)", tap_tdo, tap_tdo_en));
  end

  // Scans run in one process, like the APB transfers. Every scan starts and ends in Run-Test/Idle.
  typedef enum int {SCAN_IDLE, SCAN_RESET, SCAN_IR, SCAN_DR, SCAN_POLL} scan_kind_t;

  scan_kind_t scan_kind = SCAN_IDLE;
  int unsigned scan_length = 0;
  bit [31:0] scan_in_bits = '0;
  bit [31:0] scan_out_bits = '0;
  int unsigned tap_requests = 0;
  int unsigned tap_served = 0;
  realtime update_dr_time = 0.0;
  realtime poll_capture_time = 0.0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    bit shifting;
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    shifting = tap_state == SHIFT_DR || tap_state == SHIFT_IR;
    if (tap_trst_n && tap_tdo_en != shifting)
      fail($sformatf("tap_tdo_en %0b in TAP state %s", tap_tdo_en, tap_state.name()));
    if (tap_trst_n && tap_state == UPDATE_DR)
      update_dr_time = $realtime;
    if (tap_trst_n)
      tap_state = tap_next(tap_state, tms);
  endtask

  initial begin
    bit tdo;
    forever begin
      wait (tap_requests != tap_served);
      scan_out_bits = '0;
      case (scan_kind)
        SCAN_IDLE: begin
          for (int unsigned i = 0; i < scan_length; i++)
            tap_step(1'b0, 1'($urandom), tdo);
        end
        SCAN_RESET: begin
          for (int i = 0; i < 5; i++)
            tap_step(1'b1, 1'($urandom), tdo);
          if (tap_state != TEST_LOGIC_RESET)
            fail("TAP model not in Test-Logic-Reset after five TMS ones");
          tap_step(1'b0, 1'b0, tdo);
        end
        default: begin
          tap_step(1'b1, 1'b0, tdo);
          if (scan_kind == SCAN_IR)
            tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          for (int unsigned i = 0; i < scan_length; i++) begin
            tap_step(i == scan_length - 1, scan_in_bits[i], tdo);
            scan_out_bits[i] = tdo;
          end
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
        end
        SCAN_POLL: begin
          // Done polls, one capture every five edges
          tap_step(1'b1, 1'b0, tdo);
          for (int unsigned i = 0; i < scan_length; i++) begin
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
            poll_capture_time = $realtime;
            tap_step(1'b1, 1'b0, tdo);
            scan_out_bits[0] = tdo;
            tap_step(1'b1, 1'b0, tdo);
            if (scan_out_bits[0] || i == scan_length - 1)
              break;
            tap_step(1'b1, 1'b0, tdo);
          end
          tap_step(1'b0, 1'b0, tdo);
        end
      endcase
      tap_served++;
    end
  end

  task automatic tap_request(input scan_kind_t kind, input int unsigned length, input bit [31:0] data_in,
                             output bit [31:0] data_out);
    scan_kind = kind;
    scan_length = length;
    scan_in_bits = data_in;
    tap_requests++;
    wait (tap_served == tap_requests);
    data_out = scan_out_bits;
  endtask

  task automatic tap_idle(input int unsigned steps);
    bit [31:0] data;
    tap_request(SCAN_IDLE, steps, '0, data);
  endtask

  task automatic tap_reset();
    bit [31:0] data;
    tap_request(SCAN_RESET, 0, '0, data);
  endtask

  task automatic tap_ir(input bit [3:0] instruction);
    bit [31:0] captured;
    tap_request(SCAN_IR, 4, 32'(instruction), captured);
    if (captured[3:0] != 4'b0101)
      fail($sformatf("IR capture shifted out %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_dr(input int unsigned length, input bit [31:0] data_in, output bit [31:0] data_out);
    tap_request(SCAN_DR, length, data_in, data_out);
  endtask

  task automatic check_idcode(input string where);
    bit [31:0] data;
    tap_dr(32, $urandom, data);
    if (data != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", where, data, IDCODE_VALUE));
  endtask

  task automatic check_bypass(input bit [3:0] instruction);
    bit [31:0] pattern;
    bit [31:0] data;
    pattern = $urandom;
    tap_ir(instruction);
    tap_dr(12, pattern, data);
    if (data[11:0] != {pattern[10:0], 1'b0})
      fail($sformatf("instruction %b: bypass shifted %h for %h", instruction, data[11:0], pattern[11:0]));
  endtask

  task automatic read_bist_status(output bit [20:0] status);
    bit [31:0] data;
    tap_dr(21, 32'h0, data);
    status = data[20:0];
  endtask

  // A full BIST through the TAP; cycles counts from the first TAP step to done read back
  task automatic run_bist(output bit [20:0] status, output longint unsigned cycles);
    bit [31:0] data;
    longint unsigned start_cycle;
    int unsigned polls;
    start_cycle = cycle;
    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0010, data);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'b1, data);
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    forever begin
      tap_dr(1, 32'h0, data);
      if (polls == 0 && data[0])
        fail("BIST_STATUS shows done right after the start");
      if (data[0] || polls == 400)
        break;
      polls++;
    end
    read_bist_status(status);
    cycles = cycle - start_cycle;
    if (!status[0])
      fail($sformatf("BIST not done after %0d polls", polls));
    if (status[1] != |status[20:2])
      fail($sformatf("BIST_STATUS any-fail %0b disagrees with fail bits %b", status[1], status[20:2]));
  endtask

  task automatic leave_bist_mode();
    bit [31:0] data;
    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0000, data);
  endtask

  // ------------------------------------------------------------------
  // Frame content and streams

  typedef struct {
    int content;
    int unsigned seed;
    int unsigned dropped_words;
    int short_line;
    int unsigned short_words;
    int long_line;
    int unsigned long_extra;
    int unsigned extra_lines;
    int cut_after;
    int lag_slice;
    bit marks;
  } frame_plan_t;

  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_SMOOTH = 1;
  localparam int CONTENT_LAG = 2;

  function automatic frame_plan_t plain_plan(int content);
    frame_plan_t plan;
    plan.content = content;
    plan.seed = $urandom;
    plan.dropped_words = 0;
    plan.short_line = -1;
    plan.short_words = 0;
    plan.long_line = -1;
    plan.long_extra = 0;
    plan.extra_lines = 0;
    plan.cut_after = -1;
    plan.lag_slice = -1;
    plan.marks = 1'b0;
    return plan;
  endfunction

  function automatic bit [31:0] mix(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    bit [31:0] h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA6B ^ c * 32'hC2B2_AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    return h ^ (h >> 15);
  endfunction

  // Smooth tiles step every channel by the same small amount along x and y, so many blocks
  // fit the delta code, and one tile in five carries noise.
  function automatic bit [31:0] pixel_value(frame_plan_t plan, int unsigned x, int unsigned y);
    bit [31:0] tile_hash;
    bit [31:0] value;
    int step_x;
    int step_y;
    if (plan.content == CONTENT_RANDOM)
      return $urandom;
    tile_hash = mix(plan.seed, x / 8, y / 8);
    if (plan.content == CONTENT_LAG)
      return x / 8 % 4 == plan.lag_slice ? $urandom : tile_hash;
    step_x = int'(tile_hash[2:0] % 5) - 2;
    step_y = int'(tile_hash[5:3] % 5) - 2;
    for (int ch = 0; ch < 4; ch++)
      value[8 * ch +: 8] = 8'(int'(tile_hash[8 + 6 * ch +: 6]) * 4 + step_x * int'(x % 8) + step_y * int'(y % 8));
    if (tile_hash[31:29] == 3'd0 && mix(plan.seed, x, y)[1:0] == 2'd0)
      value = value ^ mix(y, x, plan.seed);
    return value;
  endfunction

  function automatic bit [39:0] random_base(bit [7:0] high_base);
    return {high_base + 8'($urandom_range(15)), 24'($urandom), 8'd0};
  endfunction

  function automatic rwb_frame_cfg_t make_cfg(int unsigned width, int unsigned height, bit [1:0] rotation,
                                              bit delta_en);
    rwb_frame_cfg_t cfg;
    int unsigned tile_columns;
    int unsigned bands;
    int unsigned out_columns;
    tile_columns = (width + 7) / 8;
    bands = (height + 7) / 8;
    out_columns = rotation[0] ? bands : tile_columns;
    cfg.width = width;
    cfg.height = height;
    cfg.rotation = rotation;
    cfg.delta_en = delta_en;
    cfg.out_base = random_base(8'h10);
    cfg.out_pitch = 24'(256 * (out_columns + $urandom_range(3)));
    cfg.hdr_base = random_base(8'h80) | 40'(4 * $urandom_range(63));
    cfg.hdr_pitch = 20'(4 * (out_columns + $urandom_range(9)));
    return cfg;
  endfunction

  function automatic void add_word(rwb_frame_model model, int frame, bit [127:0] data, bit sof, bit eol, int mark);
    source_word_t word;
    word.data = data;
    word.sof = sof;
    word.eol = eol;
    word.frame = frame;
    word.mark = mark;
    source_q.push_back(word);
    queued_words++;
    model.push(data, sof, eol);
  endfunction

  // Queue a frame's words at the pixel port and build its expected bursts
  function automatic rwb_frame_record queue_frame(rwb_frame_cfg_t cfg, frame_plan_t plan);
    rwb_frame_model model;
    rwb_frame_record record;
    int frame;
    int unsigned lines;
    int unsigned words;
    int unsigned bands;
    int mark;
    bit [127:0] data;
    longint unsigned first_index;
    longint unsigned sof_index;
    longint unsigned last_index;
    model = new(cfg);
    frame = frames.size();
    first_index = queued_words;
    bands = (cfg.height + 7) / 8;
    lines = plan.cut_after >= 0 ? plan.cut_after : cfg.height;
    for (int unsigned i = 0; i < plan.dropped_words; i++)
      add_word(model, frame, {$urandom, $urandom, $urandom, $urandom}, 1'b0, 1'($urandom), 0);
    sof_index = queued_words;
    for (int unsigned line = 0; line < lines; line++) begin
      words = cfg.width / 4;
      if (int'(line) == plan.short_line)
        words = plan.short_words;
      if (int'(line) == plan.long_line)
        words = words + plan.long_extra;
      for (int unsigned w = 0; w < words; w++) begin
        for (int k = 0; k < 4; k++)
          data[32 * k +: 32] = pixel_value(plan, 4 * w + k, line);
        mark = 0;
        if (plan.marks && w == 0 && line == 8)
          mark = 1;
        if (plan.marks && w == 0 && line == 8 * (bands - 1))
          mark = 2;
        add_word(model, frame, data, line == 0 && w == 0, w == words - 1, mark);
      end
    end
    last_index = queued_words - 1;
    for (int unsigned i = 0; i < plan.extra_lines; i++) begin
      words = 1 + $urandom_range(2);
      for (int unsigned w = 0; w < words; w++)
        add_word(model, frame, {$urandom, $urandom, $urandom, $urandom}, 1'b0, w == words - 1, 0);
    end
    if (plan.cut_after >= 0)
      model.cut();
    model.build();
    if (model.usage_error)
      fail($sformatf("frame %0d: the model was used outside its rules", frame));
    record = new(model, frame);
    record.first_index = first_index;
    record.sof_index = sof_index;
    record.last_index = last_index;
    frames.push_back(record);
    return record;
  endfunction

  // ------------------------------------------------------------------
  // Frame control

  function automatic bit [31:0] junk(bit [31:0] used);
    return $urandom & ~used;
  endfunction

  // Every field is written with junk in its unused bits, which must read back as zero
  task automatic program_frame(rwb_frame_cfg_t cfg);
    bit [11:0] addresses[9] = '{REG_WIDTH, REG_HEIGHT, REG_FORMAT, REG_OUT_BASE_LO, REG_OUT_BASE_HI, REG_OUT_PITCH,
                                REG_HDR_BASE_LO, REG_HDR_BASE_HI, REG_HDR_PITCH};
    bit [31:0] masks[9] = '{32'h0000_0FFF, 32'h0000_3FFF, 32'h0000_0013, 32'hFFFF_FF00, 32'h0000_00FF,
                            32'h00FF_FF00, 32'hFFFF_FFFC, 32'h0000_00FF, 32'h000F_FFFC};
    bit [31:0] values[9];
    values = '{32'(cfg.width), 32'(cfg.height), {27'd0, cfg.delta_en, 2'd0, cfg.rotation}, cfg.out_base[31:0],
               32'(cfg.out_base[39:32]), 32'(cfg.out_pitch), cfg.hdr_base[31:0], 32'(cfg.hdr_base[39:32]),
               32'(cfg.hdr_pitch)};
    foreach (addresses[i])
      apb_write(addresses[i], values[i] | junk(masks[i]));
    foreach (addresses[i])
      apb_check(addresses[i], values[i], '1, "frame configuration");
  endtask

  task automatic start_frame(rwb_frame_record record);
    apb_write(REG_CTRL, 32'h1 | junk(32'h1));
    record.start_written = 1'b1;
  endtask

  task automatic wait_taken(input string where);
    bit [31:0] status;
    wait_status(START_PENDING, 1'b0, 200, where, status);
  endtask

  // Frame done: interrupt, responses, STATUS and counters
  task automatic finish_frame(rwb_frame_record record, input bit next_pending = 1'b0,
                              input int unsigned timeout_cycles = 100000);
    bit [31:0] status;
    longint unsigned limit;
    limit = cycle + timeout_cycles;
    while (!irq && cycle < limit)
      @(posedge apb_pclk);
    if (!irq) begin
      fail($sformatf("frame %0d: no frame-done interrupt (%0d bursts owed)", record.index, record.bursts_left));
      return;
    end
    if (!frame_complete(record.index))
      fail($sformatf("frame %0d: frame-done interrupt before the last write response (%0d bursts owed)",
                     record.index, record.bursts_left));
    $display("frame %0d: %0dx%0d, rotation %0d, delta %0b, input in %0d cycles, %0d bursts checked", record.index,
             record.model.cfg.width, record.model.cfg.height, record.model.cfg.rotation * 90, record.model.cfg.delta_en,
             record.last_word_cycle - record.first_word_cycle, record.model.bursts.size() - record.bursts_left);

    expected_frame_count++;
    expected_counts.short_lines += record.model.counts.short_lines;
    expected_counts.long_lines += record.model.counts.long_lines;
    expected_counts.early_sof += record.model.counts.early_sof;
    expected_counts.extra_lines += record.model.counts.extra_lines;
    expected_counts.dropped_words += record.model.counts.dropped_words;
    expected_sticky[FRAME_DONE] = 1'b1;
    if (record.model.counts.short_lines + record.model.counts.long_lines + record.model.counts.early_sof
        + record.model.counts.extra_lines + record.model.counts.dropped_words > 0)
      expected_sticky[GEOMETRY] = 1'b1;

    apb_read(REG_STATUS, status);
    if (status[12:8] != expected_sticky)
      fail($sformatf("frame %0d: STATUS %h at frame done, expected sticky bits %b", record.index, status,
                     expected_sticky));
    if (!next_pending && status[START_PENDING])
      fail($sformatf("frame %0d: START_PENDING set at frame done", record.index));
    if (!next_pending && status[BUSY])
      wait_status(BUSY, 1'b0, 8, "after frame done", status);
    check_counters($sformatf("frame %0d", record.index));

    apb_write(REG_STATUS, sticky_word(5'b00001) | junk(32'h1F00));
    expected_sticky[FRAME_DONE] = 1'b0;
    check_irq("FRAME_DONE cleared");
  endtask

  // One frame from programming to its last check
  task automatic run_frame(rwb_frame_cfg_t cfg, frame_plan_t plan, output rwb_frame_record record);
    program_frame(cfg);
    record = queue_frame(cfg, plan);
    start_frame(record);
    finish_frame(record);
  endtask

  // ------------------------------------------------------------------
  // Reset and bring-up

  task automatic power_up();
    bit [31:0] status;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    #40.3;
    $asserton;
    apb_presetn = 1'b1;
    #7.9;
    rst_n = 1'b1;
    #43.7;
    tap_trst_n = 1'b1;
    reset_checks = 1'b1;
    tdo_edge_check = 1'b1;

    apb_check(REG_ID, ID_VALUE, '1, "ID");
    wait_status(CORE_RESET, 1'b1, 40, "power-up", status);
    if (status != sticky_word(5'b10000))
      fail($sformatf("STATUS %h after power-up, expected %h", status, sticky_word(5'b10000)));
    apb_write(REG_STATUS, sticky_word(5'b10000));
    apb_check(REG_STATUS, 32'h0, '1, "STATUS");
    set_irq_enable(5'b00001);
  endtask

  // Reset of one domain alone, asserted now and held for a time in ns
  realtime core_reset_end = 0.0;

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_reset_end = $realtime;
  endtask

  // The core reset is released two clk edges after rst_n rises and then held for 64 more cycles.
  // The first status transfer after it waits out the hold-off, so CORE_RESET, and irq with it, can
  // follow no sooner than the release, the hold-off and two pclk edges for the request's
  // synchronizer and STATUS. Call it just after the reset, with irq low and CORE_RESET enabled.
  localparam int CORE_RESET_HOLD_CYCLES = 64;
  localparam int STATUS_HOLDOFF_CYCLES = 128;
  localparam real PCLK_NS = 10.0;

  realtime irq_rise_time = 0.0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  task automatic check_status_holdoff(input string where);
    realtime released;
    realtime earliest;
    longint unsigned limit;
    released = core_reset_end;
    earliest = released + (2 + CORE_RESET_HOLD_CYCLES + STATUS_HOLDOFF_CYCLES) * clk_period + 2 * PCLK_NS;
    if (irq) begin
      fail($sformatf("%s: irq already high as the core reset ends", where));
      return;
    end
    limit = cycle + 1000;
    while (!irq && cycle < limit)
      @(posedge clk);
    if (!irq)
      fail($sformatf("%s: no CORE_RESET interrupt within 1000 cycles", where));
    else if (irq_rise_time < earliest)
      fail($sformatf("%s: CORE_RESET interrupt %.1f ns after rst_n rose, the hold-off allows %.1f ns at the earliest",
                     where, irq_rise_time - released, earliest - released));
    else
      $display("%s: CORE_RESET interrupt %.1f ns after rst_n rose", where, irq_rise_time - released);
  endtask

  // Frames of the current core stop where they are
  task automatic abort_frames();
    while (u_axi.completed.size() > 0)
      check_burst(u_axi.completed.pop_front());
    foreach (frames[i])
      if (!frame_complete(i))
        frames[i].aborted = 1'b1;
    source_q.delete();
    queued_words = accepted_words;
    pause_before = '1;
  endtask

  task automatic wait_accepted(input longint unsigned words, input string where);
    longint unsigned limit;
    limit = cycle + 50000;
    while (accepted_words < words && cycle < limit)
      @(posedge clk);
    if (accepted_words < words)
      fail($sformatf("%s: only %0d of %0d words accepted", where, accepted_words, words));
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic check_throughput(input string name, input bit report_figures);
    longint unsigned pixels;
    longint unsigned cycles;
    longint unsigned rate;
    pixels = 4 * (mark_words[2] - mark_words[1]);
    cycles = mark_cycle[2] - mark_cycle[1];
    if (cycles == 0) begin
      fail($sformatf("%s: throughput window not seen", name));
      return;
    end
    rate = pixels * 1000 / cycles;
    $display("%s: %0d pixels in %0d cycles from the second band to the last", name, pixels, cycles);
    if (report_figures) begin
      $display("FIGURE pixels_per_kcycle %0d", rate);
      $display("FIGURE steady_start_ns %0d", mark_time[1]);
      $display("FIGURE steady_end_ns %0d", mark_time[2]);
    end
    if (rate < 3990)
      fail($sformatf("%s: %0d pixels per kcycle, below the specification's 3990", name, rate));
  endtask

  task automatic test_throughput(input string name, input int unsigned width, input int unsigned height,
                                 input bit [1:0] rotation, input int content, input bit report_figures);
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;
    cfg = make_cfg(width, height, rotation, content == CONTENT_SMOOTH);
    plan = plain_plan(content);
    plan.marks = 1'b1;
    run_frame(cfg, plan, record);
    check_throughput(name, report_figures);
    if (report_figures)
      $display("FIGURE cycles %0d", u_axi.last_response_cycle - record.first_word_cycle);
    $display("%s: %0d raw and %0d delta blocks", name, record.model.raw_blocks, record.model.delta_blocks);
  endtask

  // Every read-write register with byte strobes, and the unmapped holes
  task automatic test_registers();
    bit [11:0] addresses[10] = '{REG_IRQ_EN, REG_WIDTH, REG_HEIGHT, REG_FORMAT, REG_OUT_BASE_LO, REG_OUT_BASE_HI,
                                 REG_OUT_PITCH, REG_HDR_BASE_LO, REG_HDR_BASE_HI, REG_HDR_PITCH};
    bit [31:0] masks[10] = '{32'h0000_1F00, 32'h0000_0FFF, 32'h0000_3FFF, 32'h0000_0013, 32'hFFFF_FF00,
                             32'h0000_00FF, 32'h00FF_FF00, 32'hFFFF_FFFC, 32'h0000_00FF, 32'h000F_FFFC};
    bit [11:0] holes[6] = '{12'h01C, 12'h02C, 12'h03C, 12'h05C, 12'h100, 12'hFFC};
    bit [31:0] values[10];
    bit [31:0] data;
    bit [31:0] strobe_mask;
    bit [3:0] strobes;
    bit [31:0] rdata;
    bit slverr;

    foreach (addresses[i])
      apb_check(addresses[i], i == 0 ? sticky_word(irq_enable) : 32'h0, '1, "reset value");
    for (int round = 0; round < 3; round++) begin
      foreach (addresses[i]) begin
        if (addresses[i] == REG_IRQ_EN)
          continue;
        data = $urandom;
        strobes = round == 0 ? 4'hF : 4'($urandom);
        for (int b = 0; b < 4; b++)
          strobe_mask[8 * b +: 8] = {8{strobes[b]}};
        apb_write(addresses[i], data, 1'b0, strobes);
        values[i] = (values[i] & ~strobe_mask | data & strobe_mask) & masks[i];
        if (round == 0)
          values[i] = data & masks[i];
      end
      foreach (addresses[i])
        if (addresses[i] != REG_IRQ_EN)
          apb_check(addresses[i], values[i], '1, "read-write register");
    end

    foreach (holes[i]) begin
      apb_read(holes[i], rdata, 1'b1);
      if (rdata != 32'h0)
        fail($sformatf("unmapped address %h reads %h", holes[i], rdata));
      apb_access(1'b1, holes[i], $urandom, 4'hF, rdata, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped address %h gave no pslverr", holes[i]));
    end
    apb_check(REG_ID, ID_VALUE, '1, "ID");
    apb_check(REG_STATUS, 32'h0, '1, "STATUS");
    check_counters("registers");
  endtask

  // All four rotations, raw and delta, widths 8 and 64, back to back. The first frames keep
  // their last word back until the next START and the refused writes behind it have been
  // checked, the later ones take their next START while they drain.
  task automatic test_rotations();
    int unsigned widths[8] = '{64, 8, 64, 8, 8, 64, 72, 64};
    int unsigned heights[8] = '{13, 21, 5, 1, 11, 19, 9, 7};
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;
    rwb_frame_record previous;
    bit [31:0] status;

    test_registers();
    apb_write(REG_CTRL, 32'h0 | junk(32'h1));
    wait_cycles(400);
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after CTRL write of 0");

    previous = null;
    for (int i = 0; i < 8; i++) begin
      cfg = make_cfg(widths[i], heights[i], 2'(i), i >= 4);
      plan = plain_plan(i >= 4 ? CONTENT_SMOOTH : CONTENT_RANDOM);
      program_frame(cfg);
      record = queue_frame(cfg, plan);

      // First frame, or the next START while the previous frame drains
      if (previous == null) begin
        pause_before = record.last_index;
        start_frame(record);
      end else if (i > 3) begin
        wait_accepted(previous.last_index + 1, "rotations");
        start_frame(record);
      end else begin
        // The previous frame cannot be done while its last word is held, so this START
        // must stay pending and the configuration must stay locked until the word goes.
        wait_accepted(previous.last_index, "rotations");
        wait_cycles(20);
        if (accepted_words != previous.last_index)
          fail($sformatf("frame %0d: last word taken while held back", previous.index));
        start_frame(record);
        apb_read(REG_STATUS, status);
        if (!status[START_PENDING] || !status[BUSY])
          fail($sformatf("frame %0d: STATUS %h while frame %0d waits for its last word", record.index, status,
                         previous.index));
        apb_write(REG_WIDTH, 32'd16, 1'b1);
        apb_write(REG_HDR_PITCH, 32'h40, 1'b1);
        apb_write(REG_CTRL, 32'h1, 1'b1);
        apb_check(REG_WIDTH, 32'(cfg.width), '1, "WIDTH while pending");
        apb_check(REG_HDR_PITCH, 32'(cfg.hdr_pitch), '1, "HDR_PITCH while pending");
        apb_read(REG_STATUS, status);
        if (!status[START_PENDING])
          fail($sformatf("frame %0d: START taken while frame %0d still waits for its last word", record.index,
                         previous.index));
        pause_before = i < 3 ? record.last_index : '1;
      end

      if (previous != null)
        finish_frame(previous, 1'b1);
      wait_taken($sformatf("frame %0d", record.index));
      apb_read(REG_STATUS, status);
      if (!status[BUSY] && !status[FRAME_DONE])
        fail($sformatf("frame %0d: BUSY clear after its START was taken", record.index));
      previous = record;
    end
    finish_frame(previous);
  endtask

  // A frame whose START is written now, and the frame that its first word cuts short
  task automatic run_cut_frame(rwb_frame_cfg_t cfg, frame_plan_t plan, rwb_frame_cfg_t next_cfg, int next_content);
    rwb_frame_record cut_record;
    rwb_frame_record record;
    program_frame(cfg);
    cut_record = queue_frame(cfg, plan);
    start_frame(cut_record);
    wait_taken("cut frame");
    program_frame(next_cfg);
    record = queue_frame(next_cfg, plain_plan(next_content));
    finish_frame(cut_record);
    start_frame(record);
    finish_frame(record);
  endtask

  task automatic test_geometry();
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;
    int unsigned bad_widths[4] = '{10, 4, 2052, 0};

    // Bad configuration is refused
    set_irq_enable(5'b01001);
    foreach (bad_widths[i]) begin
      apb_write(REG_WIDTH, bad_widths[i]);
      apb_write(REG_HEIGHT, 32'd8);
      apb_write(REG_CTRL, 32'h1, 1'b1);
      expected_sticky[BAD_CONFIG] = 1'b1;
      apb_check(REG_STATUS, sticky_word(expected_sticky), '1, $sformatf("STATUS after START with width %0d",
                bad_widths[i]));
      check_irq("BAD_CONFIG");
      apb_write(REG_STATUS, sticky_word(5'b01000));
      expected_sticky[BAD_CONFIG] = 1'b0;
      check_irq("BAD_CONFIG cleared");
    end
    apb_write(REG_WIDTH, 32'd64);
    apb_write(REG_HEIGHT, 32'd0);
    apb_write(REG_CTRL, 32'h1, 1'b1);
    apb_check(REG_STATUS, sticky_word(5'b01000), '1, "STATUS after START with height 0");
    apb_write(REG_STATUS, sticky_word(5'b01000));
    wait_cycles(300);
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after refused STARTs");
    if (u_axi.aw_count != 0)
      fail("a refused START wrote to memory");
    set_irq_enable(5'b00001);

    // Dropped words, short line 7, a line four words long, extra lines, width 68
    cfg = make_cfg(68, 12, 2'd1, 1'b1);
    plan = plain_plan(CONTENT_SMOOTH);
    plan.dropped_words = 3;
    plan.short_line = 7;
    plan.short_words = 5;
    plan.long_line = 9;
    plan.long_extra = 4;
    plan.extra_lines = 2;
    run_frame(cfg, plan, record);

    // Interrupt enables one by one, with GEOMETRY set
    apb_write(REG_STATUS, 32'h3 | junk(32'h1F03));
    apb_check(REG_STATUS, sticky_word(expected_sticky), 32'h1F00, "STATUS before the enable sweep");
    for (int b = 0; b < 6; b++) begin
      set_irq_enable(b < 5 ? 5'(1 << b) : 5'b00000);
      apb_check(REG_IRQ_EN, sticky_word(irq_enable), '1, "IRQ_EN");
      check_irq("enable sweep");
    end
    apb_write(REG_STATUS, sticky_word(5'b11111));
    expected_sticky = '0;
    set_irq_enable(5'b00001);
    clear_counters();

    // Tall frames and short ones at all four rotations
    for (int r = 0; r < 4; r++) begin
      run_frame(make_cfg(8, 2340, 2'(r), r[0]), plain_plan(r[0] ? CONTENT_SMOOTH : CONTENT_RANDOM), record);
      run_frame(make_cfg(16, 12, 2'(r), !r[0]), plain_plan(r[0] ? CONTENT_RANDOM : CONTENT_SMOOTH), record);
    end

    // 2048 pixels cut after line 1, then a cut on a band boundary, which pads nothing
    plan = plain_plan(CONTENT_RANDOM);
    plan.cut_after = 2;
    run_cut_frame(make_cfg(2048, 16, 2'd1, 1'b0), plan, make_cfg(64, 24, 2'd2, 1'b1), CONTENT_SMOOTH);
    plan = plain_plan(CONTENT_SMOOTH);
    plan.cut_after = 8;
    run_cut_frame(make_cfg(64, 24, 2'd0, 1'b1), plan, make_cfg(32, 8, 2'd3, 1'b0), CONTENT_RANDOM);
    clear_counters();
  endtask

  task automatic test_stalls();
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    u_axi.aw_ready_percent = 60;
    u_axi.w_ready_percent = 50;
    u_axi.b_delay_max = 60;
    pix_gap_percent = 20;
    run_frame(make_cfg(2048, 16, 2'd1, 1'b0), plain_plan(CONTENT_RANDOM), record);
    $display("stalls: at most %0d bursts outstanding", u_axi.max_outstanding);
    pix_gap_percent = 50;
    u_axi.w_ready_percent = 30;
    u_axi.aw_ready_percent = 30;
    run_frame(make_cfg(200, 20, 2'd2, 1'b1), plain_plan(CONTENT_SMOOTH), record);

    // Output far slower than input, so that the second band waits for the drains
    pix_gap_percent = 0;
    u_axi.w_ready_percent = 15;
    u_axi.aw_ready_percent = 100;
    u_axi.b_delay_max = 0;
    run_frame(make_cfg(2048, 16, 2'd0, 1'b0), plain_plan(CONTENT_RANDOM), record);

    // The W channel stops until the input has caught up with the drains, so that each half of
    // bands 1 and 2 then follows the drain of the band before it column by column.
    u_axi.w_ready_percent = 0;
    cfg = make_cfg(2048, 24, 2'd0, 1'b0);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    start_frame(record);
    for (int line = 8; line < 24; line += 4) begin
      wait_accepted(record.first_index + 512 * line + 1, "held line");
      wait_cycles(200);
      $display("stalls: line %0d held at column %0d", line, (accepted_words - record.first_index - 512 * line) / 2);
      u_axi.w_ready_percent = 100;
      wait_accepted(record.first_index + 512 * (line + 1), "line after the held one");
      u_axi.w_ready_percent = 0;
    end
    u_axi.w_ready_percent = 100;
    finish_frame(record);

    test_trickle_drain(64, 48, 2'd1, -1);
    for (int slice = 0; slice < 4; slice++)
      test_trickle_drain(2048, 16, 2'(slice), slice);

    test_last_line(1152, 13, 2'd0);
    test_last_line(1152, 9, 2'd1);
  endtask

  // The frame's last line is held back until every tile of the band before it is in memory, so
  // that every half it looks up is drained. Its words are each written to band lines L to 7, one
  // write a cycle, so the input must then take one word every 8 - L cycles. A longer gap means
  // that a lookup was held by the half of another column, such as one the line itself has just
  // completed.
  task automatic test_last_line(input int unsigned width, input int unsigned height, input bit [1:0] rotation);
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    int unsigned columns;
    int unsigned band;
    int unsigned writes;
    int unsigned late;
    longint unsigned line_start;
    longint unsigned limit;
    bit drained;

    pix_gap_percent = 0;
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.b_delay_max = 0;
    cfg = make_cfg(width, height, rotation, 1'b0);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    columns = (width + 7) / 8;
    band = (height - 1) / 8;
    writes = 8 - (height - 1) % 8;
    line_start = record.sof_index + width / 4 * (height - 1);
    pause_before = line_start;
    start_frame(record);
    wait_accepted(line_start, "last line held back");

    // Band before the last line in memory
    limit = cycle + 20000;
    drained = 1'b0;
    while (!drained && cycle < limit) begin
      @(posedge clk);
      drained = 1'b1;
      for (int unsigned g = 0; g < columns; g++)
        if (!record.blocks_seen.exists((band - 1) * 256 + g) || record.blocks_seen[(band - 1) * 256 + g] != 4)
          drained = 1'b0;
    end
    if (!drained)
      fail($sformatf("last line: band %0d of the %0d-pixel frame never reached memory", band - 1, width));
    wait_cycles(16);

    // Last line, one take every 8 - L cycles after the input register slice has filled
    take_cycles.delete();
    take_from = line_start;
    pause_before = '1;
    finish_frame(record);
    take_from = '1;
    if (take_cycles.size() != width / 4) begin
      fail($sformatf("last line: %0d of %0d words seen taken", take_cycles.size(), width / 4));
      return;
    end
    late = 0;
    for (int i = 2; i < take_cycles.size(); i++) begin
      if (take_cycles[i] - take_cycles[i - 1] != longint'(writes)) begin
        if (late == 0)
          fail($sformatf("last line of the %0d-pixel frame: word %0d (column %0d) taken %0d cycles after %0d, not %0d",
                         width, i, i / 2, take_cycles[i] - take_cycles[i - 1], i - 1, writes));
        late++;
      end
    end
    $display("stalls: last line of %0dx%0d, %0d words in %0d cycles, %0d gaps off %0d", width, height,
             take_cycles.size(), take_cycles[$] - take_cycles[0], late, writes);
  endtask

  // The W channel is kept off until the input has stood still for a while, then opened for a few
  // beats at a time. The halves are then freed nearly one by one, and each is looked up while
  // its neighbours are still queued in their slices. The input waits at whichever slice drains
  // last, so in wide frames one slice gets raw tiles and the others flat ones, which makes that
  // slice the one the input waits for.
  task automatic test_trickle_drain(input int unsigned width, input int unsigned height, input bit [1:0] rotation,
                                    input int lag_slice);
    frame_plan_t plan;
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    int unsigned stalls;
    int unsigned upper_stalls;
    int unsigned lower_stalls;
    int unsigned held_cycles;
    longint unsigned position;
    longint unsigned limit;

    pix_gap_percent = 0;
    u_axi.aw_ready_percent = 100;
    u_axi.b_delay_max = 0;
    u_axi.w_ready_percent = 0;
    cfg = make_cfg(width, height, rotation, lag_slice >= 0);
    plan = plain_plan(lag_slice >= 0 ? CONTENT_LAG : CONTENT_RANDOM);
    plan.lag_slice = lag_slice;
    program_frame(cfg);
    record = queue_frame(cfg, plan);
    start_frame(record);

    stalls = 0;
    upper_stalls = 0;
    lower_stalls = 0;
    limit = cycle + 100000;
    while (accepted_words <= record.last_index && cycle < limit) begin
      held_cycles = 0;
      while (held_cycles < 32 && accepted_words <= record.last_index && cycle < limit) begin
        @(posedge clk);
        if (pix_valid && !pix_ready && accepted_words > record.sof_index)
          held_cycles++;
        else
          held_cycles = 0;
      end
      if (held_cycles == 32) begin
        stalls++;
        position = accepted_words - record.sof_index;
        if (position / (cfg.width / 4) % 8 < 4)
          upper_stalls++;
        else
          lower_stalls++;
      end
      u_axi.w_ready_percent = 100;
      wait_cycles(2 + $urandom_range(4));
      u_axi.w_ready_percent = 0;
    end
    u_axi.w_ready_percent = 100;
    $display("stalls: %0d-pixel frame held %0d times, %0d in upper and %0d in lower halves", width, stalls,
             upper_stalls, lower_stalls);
    if (upper_stalls == 0 || lower_stalls == 0)
      fail($sformatf("%0d-pixel frame: input held %0d times in upper and %0d in lower halves, expected both", width,
                     upper_stalls, lower_stalls));
    finish_frame(record);
  endtask

  task automatic test_axi_errors();
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    int unsigned base;
    int unsigned total;

    // Errors spread over a frame, two of them taken on adjacent cycles
    cfg = make_cfg(64, 16, 2'd0, 1'b0);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    base = u_axi.burst_count;
    total = record.model.bursts.size();
    u_axi.error_at[base + 5] = 2'b01;
    u_axi.error_at[base + 20] = 2'b11;
    u_axi.error_at[base + 21] = 2'b10;
    u_axi.error_at[base + total - 1] = 2'b10;
    u_axi.pair_hold = int'(base + 20);
    start_frame(record);
    expected_axi_errors += 4;
    expected_sticky[AXI_ERROR] = 1'b1;
    finish_frame(record);
    if (u_axi.error_responses != 4)
      fail($sformatf("axi_errors: slave returned %0d errors, expected 4", u_axi.error_responses));
    else if (u_axi.error_cycles[2] != u_axi.error_cycles[1] + 1)
      fail($sformatf("axi_errors: error responses taken on cycles %0d and %0d, not adjacent",
                     u_axi.error_cycles[1], u_axi.error_cycles[2]));

    // AXI_ERROR raises the interrupt, and clears alone
    set_irq_enable(5'b00010);
    check_irq("AXI_ERROR");
    apb_write(REG_STATUS, sticky_word(5'b00010));
    expected_sticky[AXI_ERROR] = 1'b0;
    check_irq("AXI_ERROR cleared");
    apb_write(REG_AXI_ERRORS, 32'h1);
    expected_axi_errors = 0;
    check_counters("AXI_ERRORS cleared");
    set_irq_enable(5'b00001);

    // One error on the frame's very last response, counted by frame done
    u_axi.pair_hold = -1;
    cfg = make_cfg(64, 8, 2'd3, 1'b1);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_SMOOTH));
    u_axi.error_at[u_axi.burst_count + record.model.bursts.size() - 1] = 2'b11;
    u_axi.b_delay_max = 20;
    start_frame(record);
    expected_axi_errors += 1;
    expected_sticky[AXI_ERROR] = 1'b1;
    finish_frame(record);
    apb_write(REG_STATUS, sticky_word(5'b00010));
    expected_sticky[AXI_ERROR] = 1'b0;
    check_irq("end of axi_errors");
  endtask

  task automatic test_reset_core();
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    rwb_frame_record aborted;
    rwb_frame_record waiting;
    bit [31:0] status;
    longint unsigned words_before;
    longint unsigned limit;

    set_irq_enable(5'b10001);
    run_frame(make_cfg(64, 16, 2'd0, 1'b1), plain_plan(CONTENT_SMOOTH), record);
    run_frame(make_cfg(32, 8, 2'd1, 1'b0), plain_plan(CONTENT_RANDOM), record);

    // Third start: reset with two responses owed and a burst half written
    u_axi.w_ready_percent = 50;
    u_axi.b_delay_max = 60;
    cfg = make_cfg(256, 16, 2'd1, 1'b0);
    program_frame(cfg);
    aborted = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    start_frame(aborted);
    limit = cycle + 20000;
    while (!(u_axi.outstanding >= 2 && u_axi.beats_pending() > 0) && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail("reset_core: never saw two responses owed with a burst half written");
    $display("reset_core: rst_n asserted with %0d bursts outstanding and %0d beats of an open burst",
             u_axi.outstanding, u_axi.beats_pending());
    #0.29;
    abort_frames();
    cfg = make_cfg(64, 16, 2'd2, 1'b1);
    waiting = queue_frame(cfg, plain_plan(CONTENT_SMOOTH));
    pulse_core_reset(16.0);
    u_axi.w_ready_percent = 100;
    u_axi.b_delay_max = 0;

    // No false start: the next frame's first word, offered since the reset, waits at the port
    words_before = accepted_words;
    check_status_holdoff("reset_core, first reset");
    expected_sticky[CORE_RESET] = 1'b1;
    wait_status(CORE_RESET, 1'b1, 40, "after core reset", status);
    if (status[FRAME_DONE] || status[START_PENDING])
      fail($sformatf("STATUS %h after the core reset", status));
    check_irq("CORE_RESET");
    wait_cycles(1500);
    apb_read(REG_STATUS, status);
    if (status[BUSY] || status[START_PENDING])
      fail($sformatf("core busy after its reset without a START (STATUS %h)", status));
    if (accepted_words != words_before)
      fail("pixel word accepted after a core reset without a new START");
    check_counters("after core reset");
    apb_write(REG_STATUS, sticky_word(5'b10000));
    expected_sticky[CORE_RESET] = 1'b0;
    check_irq("CORE_RESET cleared");

    program_frame(cfg);
    start_frame(waiting);
    finish_frame(waiting);

    // A START waiting behind a running frame is dropped by a core reset
    cfg = make_cfg(128, 16, 2'd3, 1'b0);
    program_frame(cfg);
    aborted = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    pause_before = aborted.first_index + 100;
    start_frame(aborted);
    wait_taken("before the second core reset");
    cfg = make_cfg(64, 8, 2'd0, 1'b0);
    program_frame(cfg);
    apb_write(REG_CTRL, 32'h1);
    apb_read(REG_STATUS, status);
    if (!status[START_PENDING])
      fail($sformatf("START not pending behind a running frame (STATUS %h)", status));
    #0.61;
    abort_frames();
    waiting = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    pulse_core_reset(5.0);
    words_before = accepted_words;
    check_status_holdoff("reset_core, second reset");
    wait_status(START_PENDING, 1'b0, 40, "pending START after core reset", status);
    wait_cycles(1000);
    if (accepted_words != words_before)
      fail("dropped START still started a frame");
    apb_read(REG_STATUS, status);
    if (status[BUSY])
      fail($sformatf("core busy after a dropped START (STATUS %h)", status));
    apb_write(REG_STATUS, sticky_word(5'b10000));
    expected_sticky[CORE_RESET] = 1'b0;
    start_frame(waiting);
    finish_frame(waiting);
  endtask

  localparam int START_RESET_FIRST_NS = 8;
  localparam int START_RESET_LAST_NS = 24;

  task automatic test_reset_apb();
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;
    bit [31:0] rdata;
    bit slverr;
    int unsigned taken;
    int unsigned was_taken;

    set_irq_enable(5'b11111);
    run_frame(make_cfg(64, 8, 2'd2, 1'b1), plain_plan(CONTENT_SMOOTH), record);

    // APB reset while a frame runs; the frame carries on
    cfg = make_cfg(512, 16, 2'd1, 1'b0);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    start_frame(record);
    while (accepted_words < 300)
      @(posedge clk);
    #1.7;
    apb_presetn = 1'b0;
    #23.3;
    apb_presetn = 1'b1;
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, rdata, slverr, 1'b1);
    if (slverr || rdata[12:8] != 5'b00000 || rdata[START_PENDING])
      fail($sformatf("first read after APB reset: STATUS %h pslverr %0b", rdata, slverr));
    if (apb_waits > 3)
      fail($sformatf("first access after APB reset waited %0d cycles", apb_waits));
    $display("reset_apb: first access after the reset waited %0d cycles", apb_waits);
    irq_enable = 5'b00000;
    expected_sticky = '0;
    expected_frame_count = 0;
    expected_axi_errors = 0;
    expected_counts = '{default: 0};
    check_irq("after APB reset");
    apb_check(REG_FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after APB reset");
    apb_check(REG_WIDTH, 32'h0, '1, "WIDTH after APB reset");
    set_irq_enable(5'b11111);
    finish_frame(record);

    // Frame done already reported, then APB reset alone
    apb_write(REG_STATUS, sticky_word(5'b11111));
    apb_presetn = 1'b0;
    #31.1;
    apb_presetn = 1'b1;
    apb_access(1'b1, REG_IRQ_EN, sticky_word(5'b11111), 4'hF, rdata, slverr, 1'b1);
    irq_enable = 5'b11111;
    expected_frame_count = 0;
    wait_cycles(600);
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after APB reset with frame done reported");
    check_irq("APB reset after frame done");
    check_counters("after APB reset");

    // Dropped words that arrive only while APB is in reset. The status crossing cannot move, so
    // the core's 8-bit accumulator saturates and the first transfer after the reset carries 255.
    cfg = make_cfg(64, 8, 2'd0, 1'b0);
    program_frame(cfg);
    plan = plain_plan(CONTENT_RANDOM);
    plan.dropped_words = 600;
    record = queue_frame(cfg, plan);
    pause_before = record.first_index;
    start_frame(record);
    wait_taken("frame with dropped words");
    wait_cycles(300);
    #1.3;
    apb_presetn = 1'b0;
    wait_cycles(100);
    pause_before = record.sof_index;
    wait_accepted(record.sof_index, "dropped words during APB reset");
    wait_cycles(100);
    apb_presetn = 1'b1;
    irq_enable = 5'b00000;
    expected_sticky = '0;
    expected_frame_count = 0;
    expected_axi_errors = 0;
    expected_counts = '{default: 0};
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_DROPPED_WORDS, rdata);
      if (rdata != 32'h0)
        break;
    end
    if (rdata != 32'd255)
      fail($sformatf("DROPPED_WORDS %0d after 600 dropped words during an APB reset, expected 255", rdata));
    // The rest of the 600 can never reach the register, so the frame's own count is lowered
    record.model.counts.dropped_words = 255;
    set_irq_enable(5'b00001);
    pause_before = '1;
    finish_frame(record);

    run_frame(make_cfg(64, 16, 2'd3, 1'b1), plain_plan(CONTENT_SMOOTH), record);

    // APB reset in 1 ns steps across the time the idle core takes a START
    taken = 0;
    for (int delay = START_RESET_FIRST_NS; delay <= START_RESET_LAST_NS; delay++) begin
      start_across_apb_reset(real'(delay) + 0.5, was_taken);
      taken += was_taken;
    end
    $display("reset_apb: %0d of %0d STARTs taken across an APB reset, the rest dropped", taken,
             START_RESET_LAST_NS - START_RESET_FIRST_NS + 1);
    run_frame(make_cfg(16, 8, 2'd1, 1'b1), plain_plan(CONTENT_SMOOTH), record);
  endtask

  // A START pending when apb_presetn falls is taken with the configuration written before the
  // reset, or dropped. The frame is small, so one taken with cleared values shows as a frame
  // that never finishes or writes elsewhere.
  task automatic start_across_apb_reset(input real delay_ns, output int unsigned was_taken);
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    bit [31:0] rdata;
    bit slverr;

    cfg = make_cfg(8, 8, 2'($urandom), 1'b0);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    start_frame(record);
    #(delay_ns);
    apb_presetn = 1'b0;
    #25.0;
    apb_presetn = 1'b1;
    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, rdata, slverr, 1'b1);
    if (slverr || rdata[START_PENDING])
      fail($sformatf("first read after an APB reset %0.1f ns after START: STATUS %h pslverr %0b", delay_ns, rdata,
                     slverr));
    irq_enable = 5'b00000;
    expected_sticky = '0;
    expected_frame_count = 0;
    expected_axi_errors = 0;
    expected_counts = '{default: 0};
    set_irq_enable(5'b00001);

    wait_cycles(400);
    apb_read(REG_STATUS, rdata);
    was_taken = rdata[BUSY] || rdata[FRAME_DONE] || accepted_words > record.first_index;
    if (was_taken)
      finish_frame(record, 1'b0, 4000);
    else
      abort_frames();
  endtask

  task automatic test_reset_tap();
    rwb_frame_cfg_t cfg;
    rwb_frame_record record;
    bit [20:0] bist_status;
    longint unsigned bist_cycles;
    bit [31:0] data;

    tap_reset();
    check_idcode("before TAP reset");

    // TAP reset during traffic
    cfg = make_cfg(256, 16, 2'd2, 1'b1);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_SMOOTH));
    start_frame(record);
    while (accepted_words < 200)
      @(posedge clk);
    #3.3;
    tap_trst_n = 1'b0;
    #57.0;
    tap_trst_n = 1'b1;
    tap_idle(4);
    check_idcode("first scan after TAP reset");
    finish_frame(record);

    // TAP reset during BIST
    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0010, data);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'b1, data);
    tap_ir(IR_BIST_STATUS);
    read_bist_status(bist_status);
    if (bist_status[0])
      fail("BIST done straight after its start");
    #11.0;
    tap_trst_n = 1'b0;
    #45.0;
    tap_trst_n = 1'b1;
    tap_idle(4);
    check_idcode("first scan after TAP reset in BIST");
    run_bist(bist_status, bist_cycles);
    if (bist_status != 21'b1)
      fail($sformatf("BIST after an interrupted run: BIST_STATUS %b", bist_status));
    leave_bist_mode();
    run_frame(make_cfg(64, 16, 2'd0, 1'b0), plain_plan(CONTENT_RANDOM), record);
  endtask

  // Start BIST, check that a read during the run shows nothing, and stop the run
  task automatic bist_interrupted(input string how, input bit core_reset);
    bit [20:0] bist_status;
    bit [31:0] data;
    bit [31:0] status;
    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0010, data);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'b1, data);
    tap_ir(IR_BIST_STATUS);
    read_bist_status(bist_status);
    if (bist_status != 21'b0)
      fail($sformatf("BIST_STATUS %b while BIST runs", bist_status));
    if (core_reset) begin
      #0.43;
      pulse_core_reset(7.0);
      expected_sticky[CORE_RESET] = 1'b1;
    end else begin
      tap_ir(IR_TEST_CTRL);
      tap_dr(4, 32'b0000, data);
      tap_ir(IR_BIST_STATUS);
    end
    wait_cycles(8000);
    read_bist_status(bist_status);
    if (bist_status != 21'b0)
      fail($sformatf("BIST_STATUS %b after the run was stopped by %s", bist_status, how));
    if (core_reset) begin
      wait_status(CORE_RESET, 1'b1, 40, "core reset during BIST", status);
      apb_write(REG_STATUS, sticky_word(5'b10000));
      expected_sticky[CORE_RESET] = 1'b0;
    end
  endtask

  // BIST start, with BIST_STATUS selected for the reads after it. start_time is the rising TCK
  // edge that leaves Update-DR of BIST_CTRL.
  task automatic start_bist_run(output realtime start_time);
    bit [31:0] data;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 32'b1, data);
    start_time = update_dr_time;
    tap_ir(IR_BIST_STATUS);
  endtask

  // A clean BIST whose done reaches TCK while the core is in reset. The first run finds the TCK
  // edge at which done is first read, to within the five edges of one poll, and each of the next
  // five ends the core reset just before one of those edges and reads BIST_STATUS at the edge
  // after it. The core reset abandons the result, so a read may show done or not, but never a
  // fail bit.
  task automatic bist_done_across_core_reset();
    bit [31:0] data;
    bit [31:0] status;
    bit [20:0] bist_status;
    realtime start_time;
    realtime done_delay;
    realtime edge_time;
    realtime rise_time;

    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0010, data);
    start_bist_run(start_time);
    tap_request(SCAN_POLL, 200, '0, data);
    if (!data[0]) begin
      fail("BIST not done after 200 polls");
      return;
    end
    done_delay = poll_capture_time - start_time;

    for (int edges = 1; edges <= 5; edges++) begin
      start_bist_run(start_time);
      edge_time = start_time + done_delay - TCK_NS * edges;
      if (edge_time - 2.0 * TCK_NS < $realtime) begin
        fail("BIST done sooner than its start and the scans that follow it");
        return;
      end

      // rst_n rises the core reset hold plus 5.84 ns before the edge, so the core leaves reset a
      // few cycles ahead of it while the slices, whose resets follow down the spine, are still
      // leaving theirs. A scan requested just after a rising edge captures on the third rising
      // edge after it.
      rise_time = edge_time - CORE_RESET_HOLD_CYCLES * clk_period - 5.84;
      fork
        begin
          #(rise_time - 8.0 - $realtime);
          rst_n = 1'b0;
          #8.0;
          rst_n = 1'b1;
        end
        begin
          #(edge_time - 2.0 * TCK_NS + 1.0 - $realtime);
          read_bist_status(bist_status);
        end
      join
      expected_sticky[CORE_RESET] = 1'b1;
      if (bist_status[20:1] != '0)
        fail($sformatf("BIST_STATUS %b after a clean run and a core reset %0d TCK edges before done was read",
                       bist_status, edges));
      wait_status(CORE_RESET, 1'b1, 40, "core reset as BIST finished", status);
      apb_write(REG_STATUS, sticky_word(5'b10000));
      expected_sticky[CORE_RESET] = 1'b0;
    end
  endtask

  task automatic test_bist(input bit with_fault);
    bit [20:0] bist_status;
    bit [20:0] expected;
    longint unsigned bist_cycles;
    bit [31:0] data;
    int fault_macro;
    string fault_list;
    rwb_frame_record record;

    tap_reset();
    check_idcode("after Test-Logic-Reset");

    if (with_fault) begin
      // +fault_macro lists the seeded macros by index, separated by commas
      if (!$test$plusargs("ram_stuck=") || !$value$plusargs("fault_macro=%s", fault_list)) begin
        fail("bist_fault needs +ram_stuck=PATH and +fault_macro=INDEX");
        return;
      end
      expected = 21'b1;
      fault_macro = -1;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i < fault_list.len() && fault_list[i] >= "0" && fault_list[i] <= "9") begin
          fault_macro = (fault_macro < 0 ? 0 : 10 * fault_macro) + int'(fault_list[i] - "0");
        end else if (fault_macro >= 0 && fault_macro <= 18 && (i == fault_list.len() || fault_list[i] == ",")) begin
          expected[2 + fault_macro] = 1'b1;
          fault_macro = -1;
        end else begin
          fail($sformatf("+fault_macro=%s is not a list of macro indices", fault_list));
          return;
        end
      end
      expected[1] = 1'b1;
    end else begin
      // Instruction register and data registers
      tap_ir(IR_IDCODE);
      check_idcode("IDCODE instruction");
      check_bypass(IR_BYPASS);
      check_bypass(IR_EXTEST);
      check_bypass(IR_SAMPLE);
      check_bypass(4'b0111);
      check_bypass(4'b1100);

      // TEST_CTRL is cleared by Test-Logic-Reset, and BIST_CTRL needs bist_mode
      tap_ir(IR_TEST_CTRL);
      tap_dr(4, 32'b0010, data);
      tap_reset();
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 32'b1, data);
      tap_ir(IR_BIST_STATUS);
      wait_cycles(3000);
      read_bist_status(bist_status);
      if (bist_status != 21'b0)
        fail($sformatf("BIST_STATUS %b after a start without bist_mode", bist_status));

      // A core reset abandons a run, and so does clearing bist_mode, and done stays 0
      bist_interrupted("core reset", 1'b1);
      bist_interrupted("bist_mode cleared", 1'b0);
      expected = 21'b1;
    end

    run_bist(bist_status, bist_cycles);
    $display("FIGURE bist_core_cycles %0d", bist_cycles);
    if (bist_cycles >= 40000)
      fail($sformatf("BIST took %0d core cycles, the specification allows under 40000", bist_cycles));
    if (bist_status != expected)
      fail($sformatf("BIST_STATUS %b, expected %b", bist_status, expected));
    read_bist_status(bist_status);
    if (bist_status != expected)
      fail($sformatf("BIST_STATUS %b on a second read, expected %b", bist_status, expected));
    if (!with_fault)
      bist_done_across_core_reset();

    leave_bist_mode();
    if (!with_fault)
      run_frame(make_cfg(64, 16, 2'd1, 1'b1), plain_plan(CONTENT_SMOOTH), record);
  endtask

  // ------------------------------------------------------------------
  // Register offsets and byte strobes

  function automatic void config_values(rwb_frame_cfg_t cfg, output bit [31:0] values[9]);
    values = '{32'(cfg.width), 32'(cfg.height), {27'd0, cfg.delta_en, 2'd0, cfg.rotation}, cfg.out_base[31:0],
               32'(cfg.out_base[39:32]), 32'(cfg.out_pitch), cfg.hdr_base[31:0], 32'(cfg.hdr_base[39:32]),
               32'(cfg.hdr_pitch)};
  endfunction

  // Every register answers at each of its four byte addresses
  task automatic test_apb_offsets();
    bit [11:0] addresses[9] = '{REG_WIDTH, REG_HEIGHT, REG_FORMAT, REG_OUT_BASE_LO, REG_OUT_BASE_HI, REG_OUT_PITCH,
                                REG_HDR_BASE_LO, REG_HDR_BASE_HI, REG_HDR_PITCH};
    bit [31:0] masks[9] = '{32'h0000_0FFF, 32'h0000_3FFF, 32'h0000_0013, 32'hFFFF_FF00, 32'h0000_00FF,
                            32'h00FF_FF00, 32'hFFFF_FFFC, 32'h0000_00FF, 32'h000F_FFFC};
    bit [11:0] counters[7] = '{REG_FRAME_COUNT, REG_AXI_ERRORS, REG_SHORT_LINES, REG_LONG_LINES, REG_EARLY_SOF,
                               REG_EXTRA_LINES, REG_DROPPED_WORDS};
    bit [11:0] holes[6] = '{12'h01D, 12'h02E, 12'h03F, 12'h05D, 12'h102, 12'hFFF};
    bit [31:0] values[9];
    bit [31:0] counts[7];
    bit [31:0] rdata;
    bit slverr;
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;

    // Counters and GEOMETRY from a frame with dropped words and an extra line
    cfg = make_cfg(64, 12, 2'd2, 1'b1);
    plan = plain_plan(CONTENT_SMOOTH);
    plan.dropped_words = 3;
    plan.extra_lines = 1;
    run_frame(cfg, plan, record);
    if (!expected_sticky[GEOMETRY])
      fail("apb_offsets: the first frame counted no geometry event");

    // Reads
    config_values(cfg, values);
    counts = '{expected_frame_count, expected_axi_errors, expected_counts.short_lines, expected_counts.long_lines,
               expected_counts.early_sof, expected_counts.extra_lines, expected_counts.dropped_words};
    for (int offset = 1; offset < 4; offset++) begin
      apb_check(REG_ID + 12'(offset), ID_VALUE, '1, "ID");
      apb_check(REG_CTRL + 12'(offset), 32'h0, '1, "CTRL");
      apb_check(REG_STATUS + 12'(offset), sticky_word(expected_sticky), '1, "STATUS");
      apb_check(REG_IRQ_EN + 12'(offset), sticky_word(irq_enable), '1, "IRQ_EN");
      foreach (addresses[i])
        apb_check(addresses[i] + 12'(offset), values[i], '1, "frame configuration");
      foreach (counters[i])
        apb_check(counters[i] + 12'(offset), counts[i], '1, "counter");
    end

    // Writes to the configuration
    cfg = make_cfg(24, 16, 2'd1, 1'b0);
    config_values(cfg, values);
    foreach (addresses[i])
      apb_write(addresses[i] + 12'(1 + $urandom_range(2)), values[i] | junk(masks[i]));
    foreach (addresses[i])
      for (int offset = 0; offset < 4; offset++)
        apb_check(addresses[i] + 12'(offset), values[i], '1, "configuration written at an offset");

    // IRQ_EN and the W1C bits
    apb_write(REG_IRQ_EN + 12'd2, sticky_word(5'b00101) | junk(32'h1F00));
    irq_enable = 5'b00101;
    apb_check(REG_IRQ_EN, sticky_word(irq_enable), '1, "IRQ_EN written at 0x00E");
    check_irq("GEOMETRY enabled at 0x00E");
    apb_write(REG_STATUS + 12'd3, sticky_word(5'b00100) | junk(32'h1F00));
    expected_sticky[GEOMETRY] = 1'b0;
    apb_check(REG_STATUS + 12'd1, sticky_word(expected_sticky), '1, "STATUS after a W1C at 0x00B");
    check_irq("GEOMETRY cleared at 0x00B");
    apb_write(REG_IRQ_EN + 12'd1, sticky_word(5'b00001) | junk(32'h1F00));
    irq_enable = 5'b00001;
    check_irq("IRQ_EN written at 0x00D");

    // Counters clear at any offset
    foreach (counters[i])
      apb_write(counters[i] + 12'(1 + i % 3), $urandom);
    expected_frame_count = 0;
    expected_axi_errors = 0;
    expected_counts = '{default: 0};
    check_counters("counters cleared at an offset");

    // START at 0x006 runs a frame with the configuration written at offsets
    record = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    apb_write(REG_CTRL + 12'd2, 32'h1 | junk(32'h1));
    record.start_written = 1'b1;
    finish_frame(record, 1'b0, 20000);

    // Holes stay unmapped at every offset
    foreach (holes[i]) begin
      apb_read(holes[i], rdata, 1'b1);
      if (rdata != 32'h0)
        fail($sformatf("unmapped address %h reads %h", holes[i], rdata));
      apb_access(1'b1, holes[i], $urandom, 4'hF, rdata, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped address %h gave no pslverr", holes[i]));
    end
    apb_check(REG_STATUS, 32'h0, '1, "STATUS at the end of apb_offsets");
    check_counters("end of apb_offsets");
  endtask

  // A START needs apb_pstrb[0], and the W1C bits of STATUS need apb_pstrb[1]
  task automatic test_apb_strobes();
    bit [3:0] without_start[8] = '{4'hE, 4'h0, 4'h2, 4'h4, 4'h8, 4'h6, 4'hA, 4'hC};
    bit [3:0] without_clear[8] = '{4'hD, 4'h0, 4'h1, 4'h4, 4'h8, 4'h5, 4'h9, 4'hC};
    rwb_frame_cfg_t cfg;
    frame_plan_t plan;
    rwb_frame_record record;
    bit [31:0] status;
    longint unsigned words_before;
    int unsigned bursts_before;
    longint unsigned limit;

    // FRAME_DONE, AXI_ERROR and GEOMETRY from a frame with an error response and dropped words
    cfg = make_cfg(32, 8, 2'd0, 1'b0);
    program_frame(cfg);
    plan = plain_plan(CONTENT_RANDOM);
    plan.dropped_words = 2;
    record = queue_frame(cfg, plan);
    u_axi.error_at[u_axi.burst_count + 3] = 2'b10;
    start_frame(record);
    limit = cycle + 20000;
    while (!irq && cycle < limit)
      @(posedge apb_pclk);
    if (!irq || !frame_complete(record.index))
      fail($sformatf("apb_strobes: frame %0d not done (irq %0b, %0d bursts owed)", record.index, irq,
                     record.bursts_left));
    expected_frame_count++;
    expected_axi_errors++;
    expected_counts.dropped_words += record.model.counts.dropped_words;
    expected_sticky[FRAME_DONE] = 1'b1;
    expected_sticky[AXI_ERROR] = 1'b1;
    expected_sticky[GEOMETRY] = 1'b1;
    wait_status(BUSY, 1'b0, 8, "apb_strobes frame done", status);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after the frame with an error");
    check_counters("apb_strobes");

    // START with WIDTH 0: without byte 0 it is no START and sets no BAD_CONFIG
    apb_write(REG_WIDTH, 32'd0);
    apb_write(REG_CTRL, 32'h0000_0001, 1'b0, 4'hE);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after START with apb_pstrb 0xE and WIDTH 0");
    foreach (without_start[i])
      apb_write(REG_CTRL, 32'h1 | junk(32'h1), 1'b0, without_start[i]);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after START without apb_pstrb[0] and WIDTH 0");
    apb_write(REG_CTRL, 32'h1 | junk(32'h1), 1'b1, 4'h1);
    expected_sticky[BAD_CONFIG] = 1'b1;
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after START with WIDTH 0");

    // CORE_RESET, the fifth sticky bit
    pulse_core_reset(16.0);
    expected_sticky[CORE_RESET] = 1'b1;
    wait_status(CORE_RESET, 1'b1, 40, "apb_strobes core reset", status);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS with every sticky bit set");
    set_irq_enable(5'b10000);
    check_irq("CORE_RESET enabled");

    // W1C without byte 1 clears nothing
    apb_write(REG_STATUS, 32'h0000_1F00, 1'b0, 4'hD);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after 0x0000_1F00 written with apb_pstrb 0xD");
    check_irq("STATUS written with apb_pstrb 0xD");
    foreach (without_clear[i])
      apb_write(REG_STATUS, sticky_word(5'b11111) | junk(32'h1F00), 1'b0, without_clear[i]);
    apb_check(REG_STATUS, sticky_word(expected_sticky), '1, "STATUS after W1C without apb_pstrb[1]");
    check_irq("W1C without apb_pstrb[1]");

    // Byte 1 alone clears them all
    apb_write(REG_STATUS, sticky_word(5'b11111) | junk(32'h1F00), 1'b0, 4'h2);
    expected_sticky = '0;
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after W1C with apb_pstrb[1] alone");
    check_irq("W1C with apb_pstrb[1] alone");
    set_irq_enable(5'b00001);

    // START without byte 0, with a valid configuration and the frame offered at the port
    cfg = make_cfg(64, 16, 2'd3, 1'b1);
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(CONTENT_SMOOTH));
    words_before = accepted_words;
    bursts_before = u_axi.aw_count;
    apb_write(REG_CTRL, 32'h0000_0001, 1'b0, 4'hE);
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after START written with apb_pstrb 0xE");
    foreach (without_start[i])
      apb_write(REG_CTRL, 32'h1 | junk(32'h1), 1'b0, without_start[i]);
    wait_cycles(400);
    apb_check(REG_STATUS, 32'h0, '1, "STATUS after START written without apb_pstrb[0]");
    if (accepted_words != words_before || u_axi.aw_count != bursts_before)
      fail("a START written without apb_pstrb[0] started a frame");

    // Byte 0 alone is enough
    apb_write(REG_CTRL, 32'h1 | junk(32'h1), 1'b0, 4'h1);
    record.start_written = 1'b1;
    finish_frame(record, 1'b0, 20000);
    check_counters("end of apb_strobes");
  endtask

  // ------------------------------------------------------------------
  // Short core resets

  // From each fall of rst_n, while a run watches a port, that port stays shut until the run
  // opens it as it writes its next START. pix_ready, axi_awvalid and axi_wvalid stay low
  // throughout. axi_bready stays low until it first rises, once the AXI master is out of reset,
  // and from then on stays high while rst_n is high.
  bit pixel_watch = 1'b0;
  bit axi_watch = 1'b0;
  bit ports_shut = 1'b0;
  bit bready_risen = 1'b0;
  bit pixel_fault = 1'b0;
  bit valid_fault = 1'b0;
  bit bready_fault = 1'b0;
  longint unsigned release_cycle = 0;
  longint unsigned bready_cycle = 0;

  always @(negedge rst_n) begin
    if (pixel_watch || axi_watch) begin
      ports_shut = 1'b1;
      bready_risen = 1'b0;
      pixel_fault = 1'b0;
      valid_fault = 1'b0;
      bready_fault = 1'b0;
    end
  end

  always @(posedge rst_n)
    release_cycle = cycle;

  function automatic string reset_phase();
    if (!rst_n)
      return "while rst_n is low";
    return $sformatf("in cycle %0d after rst_n rose", cycle - release_cycle);
  endfunction

  always @(posedge clk) begin
    if (pixel_watch && ports_shut && pix_ready && !pixel_fault) begin
      pixel_fault = 1'b1;
      fail($sformatf("pix_ready high %s, with no START since the core reset", reset_phase()));
    end
    if (axi_watch) begin
      if (ports_shut && (axi_awvalid || axi_wvalid) && !valid_fault) begin
        valid_fault = 1'b1;
        fail($sformatf("axi_awvalid %0b axi_wvalid %0b axi_bready %0b %s, with no START since the core reset%s",
                       axi_awvalid, axi_wvalid, axi_bready, reset_phase(),
                       axi_wvalid && axi_wready ? ", and the slave took the W beat" : ""));
      end
      if (rst_n && axi_bready && !bready_risen) begin
        bready_risen = 1'b1;
        bready_cycle = cycle - release_cycle;
      end else if (rst_n && !axi_bready && bready_risen && !bready_fault) begin
        bready_fault = 1'b1;
        fail($sformatf("axi_bready fell %s, after it had risen in cycle %0d", reset_phase(), bready_cycle));
      end
    end
  end

  // axi_bready rise edge
  localparam int BREADY_RISE_EDGE = 71;

  int unsigned release_edges = 0;
  bit rise_fault = 1'b0;

  always @(negedge rst_n) begin
    release_edges = 0;
    rise_fault = 1'b0;
  end

  always @(posedge clk)
    if (rst_n && release_edges <= BREADY_RISE_EDGE)
      release_edges++;

  // Sampled at the falling edge of clk, after the updates of the rising edge just counted
  always @(negedge clk) begin
    if ((pixel_watch || axi_watch) && rst_n && release_edges inside {[1:BREADY_RISE_EDGE]} && !rise_fault
        && axi_bready != (release_edges == BREADY_RISE_EDGE)) begin
      rise_fault = 1'b1;
      fail($sformatf("axi_bready %0b after clk edge %0d from the rise of rst_n, it must rise at edge %0d",
                     axi_bready, release_edges, BREADY_RISE_EDGE));
    end
  end

  // The ports may open from the next START on
  task automatic open_ports(input string where);
    if (axi_watch && !bready_risen)
      fail($sformatf("%s: axi_bready still low %0d cycles after rst_n rose", where, cycle - release_cycle));
    ports_shut = 1'b0;
  endtask

  // rst_n low from now over a number of rising edges of clk, and high 0.3 ns after the last
  task automatic short_core_reset(input int unsigned edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    core_reset_end = $realtime;
  endtask

  // A core reset of a few cycles in mid-frame. The AXI slave is reset with rst_n and is ready
  // from the release, so a master that is still running would hand it beats of the old frame.
  task automatic reset_in_traffic(input int unsigned edges);
    rwb_frame_cfg_t cfg;
    rwb_frame_record aborted;
    rwb_frame_record waiting;
    bit [31:0] status;
    longint unsigned words_before;
    longint unsigned limit;
    string where;

    where = $sformatf("reset_ports, rst_n low over %0d edges", edges);
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 30;
    u_axi.b_delay_max = 0;
    cfg = make_cfg(256, 16, 2'(edges), 1'b0);
    program_frame(cfg);
    aborted = queue_frame(cfg, plain_plan(CONTENT_RANDOM));
    start_frame(aborted);

    // Eight bursts outstanding and a W beat offered, 0.3 ns after an edge
    limit = cycle + 20000;
    do begin
      @(posedge clk);
      #0.3;
    end while (!(u_axi.outstanding >= 8 && axi_wvalid) && cycle < limit);
    if (!(u_axi.outstanding >= 8 && axi_wvalid)) begin
      fail($sformatf("%s: never saw eight bursts outstanding with a W beat offered", where));
      return;
    end
    $display("%s: rst_n asserted with %0d bursts outstanding and %0d beats of open bursts", where,
             u_axi.outstanding, u_axi.beats_pending());
    abort_frames();
    cfg = make_cfg(64, 16, 2'(edges + 1), 1'b1);
    waiting = queue_frame(cfg, plain_plan(CONTENT_SMOOTH));
    words_before = accepted_words;
    u_axi.w_ready_percent = 100;
    short_core_reset(edges);

    // Idle after the reset, with the next frame's first word waiting at the port
    wait_status(CORE_RESET, 1'b1, 40, where, status);
    if (status[START_PENDING] || status[BUSY] || status[FRAME_DONE])
      fail($sformatf("%s: STATUS %h after the core reset", where, status));
    while (cycle - release_cycle < 400)
      @(posedge clk);
    $display("%s: axi_bready rose in cycle %0d after rst_n rose", where, bready_cycle);
    if (accepted_words != words_before)
      fail($sformatf("%s: pixel word accepted after the core reset without a new START", where));
    apb_write(REG_STATUS, sticky_word(5'b10000));

    program_frame(cfg);
    open_ports(where);
    start_frame(waiting);
    finish_frame(waiting);
  endtask

  task automatic test_reset_ports();
    pixel_watch = 1'b1;
    axi_watch = 1'b1;
    reset_in_traffic(2);
    reset_in_traffic(3);
    pixel_watch = 1'b0;
    axi_watch = 1'b0;
  endtask

  // START written while the core is idle, and rst_n asserted over a few edges a few cycles after
  // the access. The START carries the configuration of the frame before it, and must be dropped.
  // The next START runs with the configuration written before it, at another rotation and bases.
  task automatic start_across_core_reset(input int unsigned edges, input int unsigned delay,
                                         inout rwb_frame_cfg_t cfg);
    rwb_frame_record record;
    bit [31:0] status;
    string where;

    where = $sformatf("reset_start, rst_n low over %0d edges %0d cycles after START", edges, delay);
    apb_write(REG_CTRL, 32'h1 | junk(32'h1));
    @(posedge clk);
    repeat (delay) @(posedge clk);
    #0.3;
    short_core_reset(edges);

    // Dropped: START_PENDING falls, CORE_RESET sets, and the engine stays IDLE
    wait_status(CORE_RESET, 1'b1, 40, where, status);
    wait_status(START_PENDING, 1'b0, 40, where, status);
    while (cycle - release_cycle < 600)
      @(posedge clk);
    apb_read(REG_STATUS, status);
    apb_write(REG_STATUS, sticky_word(5'b10000));
    if (status[BUSY] || pixel_fault) begin
      fail($sformatf("%s: the START was taken (STATUS %h, pix_ready %s)", where, status,
                     pixel_fault ? "rose" : "low"));
      pulse_core_reset(16.0);
      wait_status(CORE_RESET, 1'b1, 40, {where, ", second reset"}, status);
      apb_write(REG_STATUS, sticky_word(5'b10000));
    end

    cfg = make_cfg(24, 8 + $urandom_range(8), cfg.rotation + 2'(1 + $urandom_range(2)), 1'($urandom));
    program_frame(cfg);
    record = queue_frame(cfg, plain_plan(cfg.delta_en ? CONTENT_SMOOTH : CONTENT_RANDOM));
    open_ports(where);
    start_frame(record);
    finish_frame(record);
  endtask

  // A BIST start from the TAP in its crossing as a short core reset comes may be delivered or
  // dropped. Delivered, it runs once to a clean result. Dropped, done stays 0.
  task automatic bist_start_across_core_reset(input int unsigned edges, input real delay_ns,
                                              input realtime done_delay, output bit delivered);
    bit [31:0] data;
    bit [31:0] status;
    bit [20:0] bist_status;
    realtime last_update;
    realtime start_time;
    realtime done_time;
    string where;

    where = $sformatf("reset_start, BIST start and rst_n low over %0d edges %.2f ns after Update-DR", edges,
                      delay_ns);
    last_update = update_dr_time;
    fork
      begin
        tap_ir(IR_BIST_CTRL);
        tap_dr(1, 32'b1, data);
        tap_ir(IR_BIST_STATUS);
      end
      begin
        wait (update_dr_time != last_update);
        start_time = update_dr_time;
        #(delay_ns);
        short_core_reset(edges);
      end
    join
    expected_sticky[CORE_RESET] = 1'b1;
    wait_status(CORE_RESET, 1'b1, 40, where, status);
    apb_write(REG_STATUS, sticky_word(5'b10000));
    expected_sticky[CORE_RESET] = 1'b0;

    tap_request(SCAN_POLL, int'((done_delay + 1000.0) / (5 * TCK_NS)), '0, data);
    delivered = data[0];
    if (delivered) begin
      done_time = poll_capture_time - start_time;
      if (done_time < done_delay - 5 * TCK_NS)
        fail($sformatf("%s: done %.0f ns after Update-DR, a full run takes %.0f ns", where, done_time, done_delay));
      for (int i = 0; i < 4; i++) begin
        tap_dr(1, 32'h0, data);
        if (!data[0])
          fail($sformatf("%s: done fell after it had risen", where));
      end
      read_bist_status(bist_status);
      if (bist_status != 21'b1)
        fail($sformatf("%s: BIST_STATUS %b after a delivered start", where, bist_status));
      $display("%s: delivered, done %.0f ns after Update-DR (%.0f ns in a clean run)", where, done_time,
               done_delay);
    end else begin
      read_bist_status(bist_status);
      if (bist_status != 21'b0)
        fail($sformatf("%s: BIST_STATUS %b after a dropped start", where, bist_status));
      $display("%s: dropped", where);
    end
  endtask

  task automatic test_reset_start();
    int unsigned bist_edges[11] = '{2, 3, 2, 2, 3, 2, 2, 3, 2, 3, 2};
    real bist_delays[11] = '{2.0, 10.5, 11.5, 11.75, 30.0, 75.5, 76.0, 80.5, 82.5, 83.5, 90.0};
    rwb_frame_cfg_t cfg;
    bit [31:0] data;
    bit [20:0] bist_status;
    realtime start_time;
    realtime done_delay;
    longint unsigned bist_cycles;
    bit delivered;
    int unsigned count;
    rwb_frame_record record;

    // START: every pair with edges + delay up to 9
    cfg = make_cfg(16, 8, 2'd0, 1'b0);
    program_frame(cfg);
    pixel_watch = 1'b1;
    count = 0;
    for (int edges = 2; edges <= 7; edges++) begin
      for (int delay = 0; edges + delay <= 9; delay++) begin
        start_across_core_reset(edges, delay, cfg);
        count++;
      end
    end
    pixel_watch = 1'b0;
    $display("reset_start: %0d pending STARTs across short core resets", count);

    // BIST start, with a clean run for its length
    tap_reset();
    tap_ir(IR_TEST_CTRL);
    tap_dr(4, 32'b0010, data);
    start_bist_run(start_time);
    tap_request(SCAN_POLL, 200, '0, data);
    if (!data[0]) begin
      fail("reset_start: BIST not done after 200 polls");
      return;
    end
    done_delay = poll_capture_time - start_time;
    read_bist_status(bist_status);
    if (bist_status != 21'b1)
      fail($sformatf("reset_start: BIST_STATUS %b after a clean run", bist_status));
    $display("reset_start: clean BIST run, done read %.0f ns after Update-DR", done_delay);
    count = 0;
    foreach (bist_delays[i]) begin
      bist_start_across_core_reset(bist_edges[i], bist_delays[i], done_delay, delivered);
      count += delivered;
    end
    $display("reset_start: %0d of %0d BIST starts delivered across a short core reset, the rest dropped", count,
             $size(bist_delays));

    // Clean run and a frame after the sweep
    run_bist(bist_status, bist_cycles);
    if (bist_status != 21'b1)
      fail($sformatf("reset_start: BIST_STATUS %b in the run after the sweep", bist_status));
    leave_bist_mode();
    run_frame(make_cfg(64, 16, 2'd2, 1'b1), plain_plan(CONTENT_SMOOTH), record);
  endtask

  // ------------------------------------------------------------------
  // Main

  // Each run is its own process, which keeps the simulator's code for each one small
  string test = "";
  bit running = 1'b0;
  bit run_done = 1'b0;

  function automatic void split_tests(string list, ref string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // A run is a comma-separated list of tests, taken in order (+test=reset_core,reset_ports).
  string tests[$];
  int current_position = -1;

  function automatic int test_position(string name);
    foreach (tests[i])
      if (tests[i] == name)
        return i;
    return -1;
  endfunction

  `define RWB_RUN(NAME, BODY) \
    initial begin \
      int position; \
      wait (running); \
      position = test_position(NAME); \
      if (position >= 0) begin \
        wait (current_position == position); \
        BODY; \
        run_done = 1'b1; \
      end \
    end

  `RWB_RUN("workload", test_throughput("workload", 2048, 48, 2'd1, CONTENT_RANDOM, 1'b1))
  `RWB_RUN("w1080", test_throughput("w1080", 1080, 40, 2'd0, CONTENT_SMOOTH, 1'b0))
  `RWB_RUN("w720", test_throughput("w720", 720, 40, 2'd3, CONTENT_RANDOM, 1'b0))
  `RWB_RUN("rotations", test_rotations())
  `RWB_RUN("geometry", test_geometry())
  `RWB_RUN("stalls", test_stalls())
  `RWB_RUN("axi_errors", test_axi_errors())
  `RWB_RUN("reset_core", test_reset_core())
  `RWB_RUN("reset_apb", test_reset_apb())
  `RWB_RUN("reset_tap", test_reset_tap())
  `RWB_RUN("bist", test_bist(1'b0))
  `RWB_RUN("bist_fault", test_bist(1'b1))
  `RWB_RUN("apb_offsets", test_apb_offsets())
  `RWB_RUN("apb_strobes", test_apb_strobes())
  `RWB_RUN("reset_ports", test_reset_ports())
  `RWB_RUN("reset_start", test_reset_start())

  // The design's assertions are off until every reset has been asserted, because its
  // registers start unknown, or random in gate-level runs, and nothing holds before then.
  initial begin
    int unsigned seed;
    $assertoff;
    $timeformat(-9, 3, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    split_tests(test, tests);

    // The watchdog allows for every test of the run.
    watchdog_cycles = 0;
    foreach (tests[i])
      case (tests[i])
        "workload", "w1080", "w720", "rotations", "geometry", "axi_errors", "reset_core", "reset_apb":
          watchdog_cycles += 120000;
        "reset_tap", "bist", "bist_fault":
          watchdog_cycles += 150000;
        "apb_offsets", "apb_strobes", "reset_ports":
          watchdog_cycles += 120000;
        "reset_start":
          watchdog_cycles += 300000;
        "stalls":
          watchdog_cycles += 250000;
        default: begin
          fail($sformatf("unknown test %s", tests[i]));
          finish_bench();
        end
      endcase

    power_up();
    running = 1'b1;
    foreach (tests[i]) begin
      current_position = i;
      wait (run_done);
      run_done = 1'b0;
    end
    current_position = -1;

    wait_cycles(50);
    if (u_axi.outstanding != 0 || u_axi.aw_count != u_axi.burst_count)
      fail($sformatf("AXI not idle at the end: %0d outstanding, %0d addresses for %0d bursts", u_axi.outstanding,
                     u_axi.aw_count, u_axi.burst_count));
    if (source_q.size() != 0)
      fail($sformatf("%0d pixel words never accepted", source_q.size()));
    foreach (frames[i])
      if (!frame_complete(i))
        fail($sformatf("frame %0d never completed (%0d bursts owed)", i, frames[i].bursts_left));
    finish_bench();
  end

endmodule
