// March C- on the four banks, one engine per bank, started together
module rwb_slice_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              bist_start,
  input  logic [3:0][127:0] bank_rdata,
  input  logic [3:0]        bank_rdata_valid,
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][127:0] bank_wdata,
  output logic              bist_done,
  output logic [3:0]        bist_fail
);

  logic       start;
  logic [3:0] done;
  logic [3:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_engine
    rwb_bist_march #(
      .ADDR_W(8),
      .DATA_W(128)
    ) u_march (
      .clk(clk),
      .rst_n(rst_n),
      .bist_mode(bist_mode),
      .start(start),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank]),
      .rdata_valid(bank_rdata_valid[bank]),
      .done(done[bank]),
      .fail(fail[bank])
    );
  end

  // result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      bist_done <= &done;
      bist_fail <= fail;
    end
  end

endmodule
