// Scan shift through every chain of a stitched netlist
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int FLOPS = 1
);

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              ready;
  int                length [CHAINS];
  int                invert [CHAINS];
  int                start [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];
  int                misplaced [CHAINS];
  int                first_misplaced [CHAINS];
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

  // states() reads the QN pin of every scan flop, chain by chain in shift order, as the scan
  // definition lists them. It is written with the build.
  `include "scan_shift.svh"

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

  // The flop at a position holds the bit that entered one edge later than the bit of the flop
  // after it. Every SDFH inverts, so QN shows that bit inverted at even positions.
  task automatic check_states(int cycle);
    logic [FLOPS-1:0] state;
    state = states();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (state[start[chain] + position] !== (pattern(chain, cycle - 1 - position) ^ (position % 2 == 0))) begin
          if (misplaced[chain] == 0) begin
            first_misplaced[chain] = position;
          end
          misplaced[chain]++;
        end
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "no +length%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no +invert%0d", chain);
      end
      invert[chain] = value;
      start[chain] = (chain == 0) ? 0 : start[chain - 1] + length[chain - 1];
      longest = (length[chain] > longest) ? length[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
      misplaced[chain] = 0;
      first_misplaced[chain] = -1;
    end
    if (start[CHAINS - 1] + length[CHAINS - 1] != FLOPS) begin
      $fatal(1, "the chains hold %0d flops, not %0d", start[CHAINS - 1] + length[CHAINS - 1], FLOPS);
    end

    // scan_en passes through the retiming flops first
    wait (ready);
    repeat (8) @(negedge clk);

    // Shift. Once every chain is full, each flop's state is checked at every cycle, so that
    // two flops listed in each other's place fail.
    for (int cycle = 0; cycle < longest + 100; cycle++) begin
      @(negedge clk);
      if (cycle >= longest) begin
        check_states(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ invert[chain][0])) begin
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
      if (errors[chain] == 0 && misplaced[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out and %0d flop states checked", chain,
                 length[chain], longest + 100 - length[chain], 100 * length[chain]);
      end else begin
        $write("FAIL chain %0d: %0d flops, %0d of %0d bits out wrong", chain, length[chain],
               errors[chain], longest + 100 - length[chain]);
        if (errors[chain] != 0) begin
          $write(" from cycle %0d", first_error[chain]);
        end
        $display(", %0d of %0d flop states wrong", misplaced[chain], 100 * length[chain]);
        failed++;
      end
      if (misplaced[chain] != 0) begin
        $display("MISPLACED chain %0d position %0d", chain, first_misplaced[chain]);
      end
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
