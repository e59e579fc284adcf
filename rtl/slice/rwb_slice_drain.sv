// Drain scheduler. It takes the next half from the drain queue and reads its left block,
// then its right block, each as one word from every bank in a cycle without a write. At
// most three blocks may be in flight between the banks and the compressor, which is what
// the read, crossbar and rotation registers hold, so a read register is never overwritten
// before its block moves on. The drain notice goes out once the right block is in the
// read registers.
module rwb_slice_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            head_valid,
  input  logic [6:0]      head_data,
  output logic            pop,
  input  logic            write_active,
  output logic            read_issue,
  output logic [3:0][7:0] read_addr,
  input  logic            block_taken,
  output logic            land,
  output logic [7:0]      land_tag,
  output logic [3:0]      land_select,
  output logic            dr_valid,
  output logic [5:0]      dr_col,
  output logic            dr_lower
);

  logic       current_valid;
  logic [5:0] current_col;
  logic       current_lower;
  logic       current_block;
  logic [5:0] next_col;
  logic       next_lower;
  logic       next_block;
  logic [1:0] next_shift;
  logic       half_end;
  logic [1:0] in_flight;
  logic       issued;
  logic [7:0] issued_tag;

  // read issue
  assign read_issue = current_valid && !write_active && (in_flight != 2'd3);
  assign half_end = read_issue && current_block;
  assign pop = head_valid && (!current_valid || half_end);

  // current half and block
  always_comb begin
    next_col = current_col;
    next_lower = current_lower;
    next_block = current_block;
    if (pop) begin
      next_col = head_data[6:1];
      next_lower = head_data[0];
      next_block = 1'b0;
    end else if (read_issue) begin
      next_block = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (pop) begin
      current_valid <= 1'b1;
    end else if (half_end) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    current_col <= next_col;
    current_lower <= next_lower;
    current_block <= next_block;
  end

  // Row k of a block sits in bank (shift + k) mod 4, so bank b holds row b - shift.
  assign next_shift = {next_col[0], next_block};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_addr[bank] <= {next_lower, 2'(bank) - next_shift, next_col[5:1]};
    end
  end

  // blocks in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + 2'(read_issue) - 2'(block_taken);
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      land <= 1'b0;
    end else begin
      issued <= read_issue;
      land <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_tag <= {current_col, current_lower, current_block};
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      land_tag <= issued_tag;
      land_select <= 4'b0001 << {issued_tag[2], issued_tag[0]};
    end
  end

  // drain notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= issued && issued_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issued && issued_tag[0]) begin
      dr_col <= issued_tag[7:2];
      dr_lower <= issued_tag[1];
    end
  end

endmodule
