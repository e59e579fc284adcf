// March C- engine for one SRAM wrapper. A start pulse in bist mode runs up(w0) up(r0,w1)
// up(r1,w0) down(r0,w1) down(r1,w0) up(r0), one operation a cycle, so a run takes ten cycles
// a word and a few more. Each read carries its expected value down a two-stage pipeline and
// is compared when the wrapper returns it with rdata_valid. A mismatch, or a read that comes
// back without rdata_valid, sets fail until the next start.
module rwb_bist_march #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              start,
  output logic              ce,
  output logic              we,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  input  logic [DATA_W-1:0] rdata,
  input  logic              rdata_valid,
  output logic              done,
  output logic              fail
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic       second;
  logic       two_ops;
  logic       down;
  logic       data_bit;
  logic       last_op;
  logic       end_of_pass;
  logic       hold_addr;
  logic [1:0] read_pending;
  logic [1:0] read_expect;
  logic       mismatch;

  // operation decode
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign data_bit = second ? element[0] : (element != 3'd0) && !element[0];
  assign last_op = !two_ops || second;
  assign end_of_pass = down ? (addr == '0) : (addr == LAST_ADDR);
  assign hold_addr = (element == 3'd2) || (element == 3'd4);

  assign ce = running;
  assign we = running && ((element == 3'd0) || second);
  assign wdata = {DATA_W{data_bit}};

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && last_op && end_of_pass && element == 3'd5) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      second <= 1'b0;
      addr <= '0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (end_of_pass) begin
          element <= element + 3'd1;
        end
        if (!(end_of_pass && hold_addr)) begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end
      end
    end
  end

  // expected data of reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], running && !we};
    end
  end

  always_ff @(posedge clk) begin
    read_expect <= {read_expect[0], data_bit};
  end

  assign mismatch = !rdata_valid || (rdata != {DATA_W{read_expect[1]}});

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start && bist_mode) begin
      fail <= 1'b0;
    end else if (read_pending[1] && mismatch) begin
      fail <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      draining <= 1'b0;
    end else if (start) begin
      draining <= 1'b0;
    end else if (running && last_op && end_of_pass && element == 3'd5) begin
      draining <= 1'b1;
    end else if (read_pending == 2'b00) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start && bist_mode) begin
      done <= 1'b0;
    end else if (draining && read_pending == 2'b00) begin
      done <= 1'b1;
    end
  end

endmodule
