// One capture cycle after a full load, then an unload that reports every unknown captured
module scan_capture_tb #(
  parameter int CHAINS = 4
);

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ready;
  int                length [CHAINS];
  int                longest;
  int                value;
  int                retiming;
  int                unknown;

  scan_harness #(.CHAINS(CHAINS)) harness (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready)
  );

  always #5 clk = !clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("retiming=%d", retiming)) begin
      $fatal(1, "no +retiming");
    end
    if ($test$plusargs("functional")) begin
      test_mode = 1'b0;
    end

    wait (ready);
    repeat (8) @(negedge clk);

    // load random values
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
    end

    // One cycle low at the port is one capture edge at the flops, later by the retiming flops.
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    scan_in = '0;
    repeat (retiming) @(negedge clk);

    // unload: the first bit out is the last flop of each chain
    unknown = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] && $isunknown(scan_out[chain])) begin
          $display("X chain %0d position %0d", chain, length[chain] - 1 - cycle);
          unknown++;
        end
      end
      @(negedge clk);
    end
    $display("CAPTURED X %0d", unknown);
    $finish;
  end

endmodule
