// fakeram_256x128 with function and BIST ports and a read register
module rwb_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata,
  output logic         rdata_valid
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_issued;

  // port select
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read register
  always_ff @(posedge clk) begin
    read_issued <= macro_ce & ~macro_we;
    rdata_valid <= read_issued & ~test_mode;
  end

  // In scan the read register takes the macro's write data instead of its output.
  // The array is a black box to the tester, so this keeps its unknowns out of capture.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      rdata <= macro_wdata;
    end else if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
