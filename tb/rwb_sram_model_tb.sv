`timescale 1ns / 1ps

// Directed test of the three macro models, one SRAM wrapper and its March C- engine
module rwb_sram_model_tb;

  localparam int RUN_LIMIT = 10 * 64 + 8;

  logic clk;
  int   errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // bare models, driven together
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wd;
  logic [127:0] rd_256x128;
  logic [255:0] rd_64x256;
  logic [31:0]  rd_256x32;

  fakeram_256x128 u_model_256x128 (
    .rd_out(rd_256x128),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd[127:0]),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram7_64x256 u_model_64x256 (
    .rd_out(rd_64x256),
    .addr_in(addr[5:0]),
    .we_in(we),
    .wd_in(wd),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram7_256x32 u_model_256x32 (
    .rd_out(rd_256x32),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd[31:0]),
    .clk(clk),
    .ce_in(ce)
  );

  // one clean and one faulty wrapper, each with its engine
  logic         rst_n;
  logic         test_mode;
  logic         bist_mode;
  logic         bist_start;
  logic         func_ce;
  logic         func_we;
  logic [5:0]   func_addr;
  logic [255:0] func_wdata;

  logic         clean_ce;
  logic         clean_we;
  logic [5:0]   clean_addr;
  logic [255:0] clean_wdata;
  logic [255:0] clean_rdata;
  logic         clean_valid;
  logic         clean_done;
  logic         clean_fail;

  logic         faulty_ce;
  logic         faulty_we;
  logic [5:0]   faulty_addr;
  logic [255:0] faulty_wdata;
  logic [255:0] faulty_rdata;
  logic         faulty_valid;
  logic         faulty_done;
  logic         faulty_fail;

  rwb_sram_64x256 u_clean (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(func_ce),
    .we(func_we),
    .addr(func_addr),
    .wdata(func_wdata),
    .bist_ce(clean_ce),
    .bist_we(clean_we),
    .bist_addr(clean_addr),
    .bist_wdata(clean_wdata),
    .rdata(clean_rdata),
    .rdata_valid(clean_valid)
  );

  rwb_bist_march #(.ADDR_W(6), .DATA_W(256)) u_clean_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .start(bist_start),
    .ce(clean_ce),
    .we(clean_we),
    .addr(clean_addr),
    .wdata(clean_wdata),
    .rdata(clean_rdata),
    .rdata_valid(clean_valid),
    .done(clean_done),
    .fail(clean_fail)
  );

  rwb_sram_64x256 u_faulty (
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .ce(func_ce),
    .we(func_we),
    .addr(func_addr),
    .wdata(func_wdata),
    .bist_ce(faulty_ce),
    .bist_we(faulty_we),
    .bist_addr(faulty_addr),
    .bist_wdata(faulty_wdata),
    .rdata(faulty_rdata),
    .rdata_valid(faulty_valid)
  );

  rwb_bist_march #(.ADDR_W(6), .DATA_W(256)) u_faulty_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .start(bist_start),
    .ce(faulty_ce),
    .we(faulty_we),
    .addr(faulty_addr),
    .wdata(faulty_wdata),
    .rdata(faulty_rdata),
    .rdata_valid(faulty_valid),
    .done(faulty_done),
    .fail(faulty_fail)
  );

  // checks
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // An access set up at one falling edge shows at the next, so each check
  // after model_access() sees the access before it.
  task automatic model_access(input bit enable, input bit write, input logic [7:0] where,
                              input logic [255:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = where;
    wd = data;
  endtask

  task automatic check_model_data(input logic [255:0] expected, input string what);
    check(rd_256x128 === expected[127:0], {"256x128 ", what});
    check(rd_64x256 === expected, {"64x256 ", what});
    check(rd_256x32 === expected[31:0], {"256x32 ", what});
  endtask

  task automatic check_model_unknown(input string what);
    check($isunknown(rd_256x128), {"256x128 ", what});
    check($isunknown(rd_64x256), {"64x256 ", what});
    check($isunknown(rd_256x32), {"256x32 ", what});
  endtask

  task automatic func_access(input bit write, input logic [5:0] where, input logic [255:0] data);
    @(negedge clk);
    func_ce = 1'b1;
    func_we = write;
    func_addr = where;
    func_wdata = data;
    @(negedge clk);
    func_ce = 1'b0;
  endtask

  logic [255:0] first_word;
  logic [255:0] second_word;
  logic [255:0] other_word;
  logic [255:0] expected_stuck;
  logic         four_state_probe;
  bit           four_state;
  string        stuck_path;
  string        faulty_path;
  int           cycles;
  int           valid_at;

  initial begin
    first_word = '1;
    second_word = {8{32'h5a0f_c3a5}};
    other_word = {8{32'h1234_5678}};
    expected_stuck = 256'd1;
    four_state_probe = 1'bx;
    four_state = $isunknown(four_state_probe);
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wd = '0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_addr = '0;
    func_wdata = '0;

    // the faulty instance must be the one named by +ram_stuck
    faulty_path = {$sformatf("%m"), ".u_faulty.u_macro"};
    if (!$value$plusargs("ram_stuck=%s", stuck_path) || stuck_path != faulty_path) begin
      $display("ERROR: run with +ram_stuck=%s", faulty_path);
      errors++;
    end
    if (!four_state) begin
      $display("NOTE: two-state simulator, unknown read data is not checked");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // second write replaces the first
    model_access(1'b1, 1'b1, 8'd3, first_word);
    model_access(1'b1, 1'b1, 8'd3, second_word);
    if (four_state) begin
      check_model_unknown("read data after a write");
    end
    model_access(1'b1, 1'b1, 8'd4, other_word);
    model_access(1'b1, 1'b0, 8'd3, '0);
    model_access(1'b1, 1'b0, 8'd4, '0);
    check_model_data(second_word, "second write lost");
    model_access(1'b1, 1'b1, 8'd5, '0);
    check_model_data(other_word, "neighbour word changed");
    model_access(1'b1, 1'b0, 8'd3, '0);
    model_access(1'b0, 1'b0, 8'd3, '0);
    check_model_data(second_word, "second read");
    model_access(1'b1, 1'b0, 8'd5, '0);
    if (four_state) begin
      check_model_unknown("read data with ce low");
    end
    model_access(1'b0, 1'b0, 8'd0, '0);
    check_model_data('0, "unnamed model has a stuck bit");

    // wrapper read timing, and the stuck bit through it
    func_access(1'b1, 6'd7, second_word);
    func_access(1'b1, 6'd5, '0);
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b0;
    func_addr = 6'd7;
    valid_at = -1;
    for (int i = 1; i <= 4; i++) begin
      @(negedge clk);
      func_ce = 1'b0;
      if (clean_valid && valid_at < 0) begin
        valid_at = i;
      end
    end
    check(valid_at == 2, $sformatf("rdata_valid %0d cycles after the read, expected 2", valid_at));
    check(clean_rdata === second_word, "wrapper read data");
    check(!clean_valid, "rdata_valid longer than one cycle");
    func_access(1'b0, 6'd5, '0);
    @(negedge clk);
    check(clean_rdata === '0, "clean wrapper address 5");
    check(faulty_rdata === expected_stuck, "faulty wrapper address 5 does not read bit 0 as 1");

    // scan capture takes write data, never a valid read
    test_mode = 1'b1;
    func_access(1'b0, 6'd7, other_word);
    @(negedge clk);
    check(clean_rdata === other_word, "test mode read register does not follow write data");
    check(!clean_valid, "rdata_valid in test mode");
    test_mode = 1'b0;

    // start is ignored outside bist mode
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    check(!clean_ce && !clean_done, "engine ran without bist mode");

    // March C- on both wrappers
    bist_mode = 1'b1;
    for (int run = 0; run < 2; run++) begin
      @(negedge clk);
      bist_start = 1'b1;
      @(negedge clk);
      bist_start = 1'b0;
      check(!clean_done && !clean_fail && !faulty_done && !faulty_fail, "start does not clear done and fail");
      cycles = 1;
      while (!(clean_done && faulty_done) && cycles < RUN_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      $display("run %0d: %0d cycles, clean fail %0b, faulty fail %0b", run, cycles, clean_fail, faulty_fail);
      check(clean_done && faulty_done, "engine not done in 10N + 8 cycles");
      check(!clean_fail, "clean wrapper fails March C-");
      check(faulty_fail, "stuck bit not found by March C-");
    end
    bist_mode = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
