// Kit cells whose Liberty gives no function that Yosys can read

// The enable latch is open while CLK is low, as in the cell's state table.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module TAPCELL_ASAP7_75t_L ();
endmodule
