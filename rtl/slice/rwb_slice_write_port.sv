// Slice write port, bank map and bank request select
module rwb_slice_write_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            wr_valid,
  input  logic [127:0]    wr_data,
  input  logic [5:0]      wr_col,
  input  logic            wr_word,
  input  logic [2:0]      wr_line,
  input  logic            read_issue,
  input  logic [3:0][7:0] read_addr,
  output logic [3:0]      bank_ce,
  output logic [3:0]      bank_we,
  output logic [3:0][7:0] bank_addr,
  output logic [127:0]    bank_wdata,
  output logic            write_active,
  output logic [6:0]      write_half,
  output logic            half_complete
);

  logic         valid_q;
  logic [127:0] data_q;
  logic [5:0]   col_q;
  logic         word_q;
  logic [2:0]   line_q;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= wr_data;
    col_q <= wr_col;
    word_q <= wr_word;
    line_q <= wr_line;
  end

  // diagonal bank skew
  assign write_bank = {col_q[0], word_q} + line_q[1:0];
  assign write_addr = {line_q, col_q[5:1]};

  // bank requests, write first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank] = valid_q && (write_bank == 2'(bank));
      bank_ce[bank] = bank_we[bank] || read_issue;
      bank_addr[bank] = valid_q ? write_addr : read_addr[bank];
    end
  end

  assign bank_wdata = data_q;

  // half status
  assign write_active = valid_q;
  assign write_half = {col_q, line_q[2]};
  assign half_complete = valid_q && word_q && (line_q[1:0] == 2'd3);

endmodule
