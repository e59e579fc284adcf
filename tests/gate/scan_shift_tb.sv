// Scan shift through every chain of a stitched netlist
module scan_shift_tb #(
  parameter int CHAINS = 4
);

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ready;
  int                length [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];
  int                longest;
  int                value;
  int                failed;

  scan_harness #(.CHAINS(CHAINS)) harness (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready)
  );

  // 100 MHz shift clock
  always #5 clk = !clk;

  // A hashed bit per chain and cycle, so a chain one flop too long or too short fails at once.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = cycle * 32'h9E3779B1 + chain * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // scan_en passes through the retiming flops first
    wait (ready);
    repeat (8) @(negedge clk);

    // Shift. Every SDFH inverts, so a bit leaves a chain of odd length inverted.
    for (int cycle = 0; cycle < longest + 100; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ length[chain][0])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits checked", chain, length[chain],
                 longest + 100 - length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", chain,
                 length[chain], errors[chain], longest + 100 - length[chain], first_error[chain]);
        failed++;
      end
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
