// Tile completion scoreboard. Two bits per global tile column mark its upper half (band
// lines 0 to 3) and lower half (lines 4 to 7) as written but not yet drained. The write
// that completes a half sets its bit and the slice's drain notice clears it. A write to
// line 0 or 4 is granted only while its half is clear, in the cycle it is looked up.

module rwb_scoreboard (
  input  logic       clk,
  input  logic       rst_n,

  // skid buffer head
  input  logic       request_valid,
  input  logic [7:0] request_column,
  input  logic [15:0] request_column_high,
  input  logic [15:0] request_column_low,
  input  logic [2:0] request_line,
  input  logic       request_word,
  output logic       grant,

  // drain notices, one port per slice
  input  logic [3:0] notice_valid,
  input  logic [3:0][5:0] notice_column,
  input  logic [3:0] notice_lower
);

  logic [255:0] upper_q;
  logic [255:0] lower_q;
  logic         set_q;
  logic [7:0]   set_column_q;
  logic         set_lower_q;
  logic [3:0]   notice_valid_q;
  logic [3:0][5:0] notice_column_q;
  logic [3:0]   notice_lower_q;

  logic         request_lower;
  logic         busy;
  logic         busy_upper;
  logic         busy_lower;
  logic         set_pending;
  logic         check;

  // Lookup and grant
  // The set from last cycle's grant is not in the bits yet, so compare it here as well.
  assign request_lower = request_line[2];

  always_comb begin
    busy_upper = 1'b0;
    busy_lower = 1'b0;
    for (int g = 0; g < 256; g++) begin
      busy_upper = busy_upper | (upper_q[g] & request_column_high[g / 16] & request_column_low[g % 16]);
      busy_lower = busy_lower | (lower_q[g] & request_column_high[g / 16] & request_column_low[g % 16]);
    end
  end

  assign busy = request_lower ? busy_lower : busy_upper;
  assign set_pending = set_q && (set_column_q == request_column) && (set_lower_q == request_lower);
  assign check = (request_line[1:0] == 2'd0);
  assign grant = request_valid && !(check && (busy || set_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_q <= 1'b0;
    end else begin
      set_q <= grant && request_word && (request_line[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    set_column_q <= request_column;
    set_lower_q <= request_lower;
  end

  // Drain notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid_q <= 4'd0;
    end else begin
      notice_valid_q <= notice_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_column_q <= notice_column;
    notice_lower_q <= notice_lower;
  end

  // Busy bits
  logic [15:0] set_high;
  logic [15:0] set_low;
  logic [7:0]  notice_high [4];
  logic [7:0]  notice_low [4];

  assign set_high = set_q ? (16'd1 << set_column_q[7:4]) : 16'd0;
  assign set_low = 16'd1 << set_column_q[3:0];

  for (genvar s = 0; s < 4; s++) begin : g_notice_decode
    assign notice_high[s] = notice_valid_q[s] ? (8'd1 << notice_column_q[s][5:3]) : 8'd0;
    assign notice_low[s] = 8'd1 << notice_column_q[s][2:0];
  end

  for (genvar g = 0; g < 256; g++) begin : g_column
    localparam int SLICE = g % 4;
    localparam int LOCAL = g / 4;

    logic hit_set;
    logic hit_notice;

    assign hit_set = set_high[g / 16] && set_low[g % 16];
    assign hit_notice = notice_high[SLICE][LOCAL / 8] && notice_low[SLICE][LOCAL % 8];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_q[g] <= 1'b0;
        lower_q[g] <= 1'b0;
      end else begin
        if (hit_set && !set_lower_q) begin
          upper_q[g] <= 1'b1;
        end else if (hit_notice && !notice_lower_q[SLICE]) begin
          upper_q[g] <= 1'b0;
        end
        if (hit_set && set_lower_q) begin
          lower_q[g] <= 1'b1;
        end else if (hit_notice && notice_lower_q[SLICE]) begin
          lower_q[g] <= 1'b0;
        end
      end
    end
  end

  // Checks
  // Only lines 0 and 4 are looked up, so a grant on any other line relies on the bit
  // having stayed clear since the first write of its half.
  assert property (@(posedge clk) disable iff (!rst_n) !(grant) || (!(busy || set_pending)))
    else $error("scoreboard granted a write into a half that is not drained");

  for (genvar s = 0; s < 4; s++) begin : g_notice_check
    logic notice_busy;

    assign notice_busy = notice_lower_q[s] ? lower_q[{notice_column_q[s], 2'(s)}]
                                           : upper_q[{notice_column_q[s], 2'(s)}];

    assert property (@(posedge clk) disable iff (!rst_n) !(notice_valid_q[s]) || (notice_busy))
      else $error("drain notice for a half that is not busy");
  end

endmodule
