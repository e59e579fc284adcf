// Simulation model of the kit macro fakeram_256x128, plain overwrite with optional stuck bit
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic         stuck;
  string stuck_path;

  // +ram_stuck=PATH names one instance as %m prints it. Bit 0 of address 5 then reads as 1.
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("ram_stuck=%s", stuck_path)) begin
      stuck = (stuck_path == $sformatf("%m"));
    end
  end

  // An unknown we_in or addr_in during an access wipes the array, as in the kit's models.
  // Each input is tested alone because Icarus 13 evaluates $isunknown of a concatenation wrongly.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if ($isunknown(we_in) || $isunknown(addr_in)) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 8'd5) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
