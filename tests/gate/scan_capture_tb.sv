// One capture cycle after a full load, then a look at every scan flop for an unknown
module scan_capture_tb #(
  parameter int CHAINS = 4
);

  logic              clk = 1'b0;
  logic              running = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ready;
  int                length [CHAINS];
  int                longest;
  int                value;
  int                retiming;
  int                shifting;
  int                unknown;
  int                seed;
  logic              complement;

  scan_harness #(.CHAINS(CHAINS)) harness (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready)
  );

  always #5 clk = running ? !clk : clk;

  // check_enables() counts the scan flops whose SE pin is not 0, and check_captured() reports
  // every scan flop whose output is unknown. Both are written from the chain lists.
  `include "scan_flops.svh"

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
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    complement = $test$plusargs("complement");

    wait (ready);
    repeat (8) @(negedge clk);

    // load random values, or their complement in a second run, so that every scan flop
    // captures once from 0 and once from 1 and an enable that one flop holds is seen both ways
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      scan_in = $random(seed) ^ {CHAINS{complement}};
    end

    // One cycle low at the port is one capture edge at the flops, later by the retiming flops.
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    scan_in = '0;
    repeat (retiming - 1) @(negedge clk);

    // Every scan flop must be in capture at this edge, or the check below would see shifted data.
    shifting = check_enables();
    @(posedge clk);
    running = 1'b0;
    #1;
    unknown = check_captured();
    $display("SCAN FLOPS NOT IN CAPTURE %0d", shifting);
    $display("CAPTURED X %0d", unknown);
    $finish;
  end

endmodule
