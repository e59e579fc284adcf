// AXI4 write master. Burst descriptors wait in one queue that the AW channel and the W
// sequencer read with their own pointers. The W sequencer takes data beats from the
// staging ring and makes header beats from the descriptor, and both reach the W register
// through a small FIFO. Every output comes from a register.

module rwb_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // descriptor queue
  input  logic         reserve,
  input  logic         reserve_two,
  input  logic         refund,
  output logic         space,
  input  logic         desc_valid,
  input  logic [39:0]  desc_address,
  input  logic         desc_len,
  input  logic         desc_header,
  input  logic [31:0]  desc_header_word,

  // staging ring
  input  logic         ring_ready,
  output logic         ring_take,
  input  logic [255:0] ring_data,
  input  logic         ring_data_valid,

  output logic         idle,
  output logic         ev_axi_error,

  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int QUEUE = 8;
  localparam int FIFO = 3;
  localparam int OUTSTANDING = rwb_pkg::MAX_OUTSTANDING;

  typedef struct packed {
    logic [39:0] address;
    logic        len;
    logic        header;
    logic [31:0] header_word;
  } desc_t;

  typedef struct packed {
    logic [255:0] data;
    logic         header;
    logic [2:0]   lane;
    logic         last;
  } beat_t;

  logic [40:0]  queue_aw [QUEUE];
  desc_t        queue [QUEUE];
  logic [3:0]   put_ptr_q;
  logic [3:0]   aw_ptr_q;
  logic [3:0]   w_ptr_q;
  logic [3:0]   pending_q;
  logic         space_q;

  logic         awvalid_q;
  logic [40:0]  aw_head_q;
  logic [4:0]   outstanding_q;
  logic         bready_q;
  logic         response_q;
  logic         error_q;
  logic         idle_q;

  logic         beat_q;
  logic [2:0]   in_flight_q;
  logic [2:0]   delay_valid_q;
  logic [2:0]   delay_last_q;
  logic [2:0]   delay_header_q;
  logic [2:0]   delay_lane_q [3];
  logic [31:0]  delay_word_q [3];

  beat_t        fifo [FIFO];
  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;
  logic [1:0]   fifo_count_q;
  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic [31:0]  out_strobe_q;
  logic         out_last_q;

  logic [3:0]   aw_count;
  logic [3:0]   w_count;
  logic [3:0]   used;
  logic [3:0]   reserved;
  logic         aw_fire;
  logic         aw_left_hold;
  logic         aw_left_fire;
  logic [4:0]   outstanding_hold;
  logic [4:0]   outstanding_fire;
  logic [40:0]  aw_incoming;
  logic [40:0]  aw_next_head;
  logic [40:0]  aw_held_head;
  desc_t        w_head;
  logic         w_has;
  logic         room;
  logic         issue_header;
  logic         issue_beat;
  logic         issue;
  logic         issue_last;
  logic         put;
  beat_t        put_beat;
  beat_t        out_source;
  logic         w_fire;
  logic         fifo_empty;
  logic         advance;
  logic         out_load;
  logic         fifo_push;
  logic         fifo_pop;
  logic         out_gclk;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Descriptor queue
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic  gclk;
    desc_t value_q;

    rwb_clock_gate u_gate (
      .clk(clk),
      .enable(desc_valid && (put_ptr_q[2:0] == 3'(i))),
      .test_enable(scan_en_q),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {desc_address, desc_len, desc_header, desc_header_word};
    end

    assign queue[i] = value_q;
    assign queue_aw[i] = {value_q.address, value_q.len};
  end

  assign reserved = reserve ? (reserve_two ? 4'd2 : 4'd1) : 4'd0;
  assign aw_count = put_ptr_q - aw_ptr_q;
  assign w_count = put_ptr_q - w_ptr_q;
  assign used = (aw_count > w_count) ? aw_count : w_count;

  // Space is judged from registers and misses the last cycle's reservation. Blocks start
  // at least two cycles apart, so two free entries are still enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_ptr_q <= 4'd0;
      w_ptr_q <= 4'd0;
      pending_q <= 4'd0;
      space_q <= 1'b0;
    end else begin
      if (desc_valid) begin
        put_ptr_q <= put_ptr_q + 4'd1;
      end
      if (issue && issue_last) begin
        w_ptr_q <= w_ptr_q + 4'd1;
      end
      pending_q <= pending_q + reserved - 4'(desc_valid) - 4'(refund);
      space_q <= (5'(used) + 5'(pending_q)) <= 5'(QUEUE - 2);
    end
  end

  assign space = space_q;

  // AW channel
  // awready arrives late, so it only picks between prepared next values.
  assign aw_fire = axi_awvalid && axi_awready;
  assign aw_left_hold = (aw_count != 4'd0) || desc_valid;
  assign aw_left_fire = (aw_count != 4'd1) || desc_valid;
  assign outstanding_hold = outstanding_q - 5'(response_q);
  assign outstanding_fire = outstanding_q + 5'd1 - 5'(response_q);
  assign aw_incoming = {desc_address, desc_len};
  assign aw_next_head = (aw_count == 4'd1) ? aw_incoming : queue_aw[3'(aw_ptr_q + 4'd1)];
  assign aw_held_head = ((aw_count == 4'd0) && desc_valid) ? aw_incoming : aw_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ptr_q <= 4'd0;
      awvalid_q <= 1'b0;
      outstanding_q <= 5'd0;
    end else if (aw_fire) begin
      aw_ptr_q <= aw_ptr_q + 4'd1;
      awvalid_q <= aw_left_fire && (outstanding_fire < 5'(OUTSTANDING));
      outstanding_q <= outstanding_fire;
    end else begin
      awvalid_q <= aw_left_hold && (outstanding_hold < 5'(OUTSTANDING));
      outstanding_q <= outstanding_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_head_q <= '0;
    end else begin
      aw_head_q <= aw_fire ? aw_next_head : aw_held_head;
    end
  end

  assign axi_awvalid = port_rst_n && awvalid_q;
  assign axi_awaddr = aw_head_q[40:1];
  assign axi_awlen = {7'd0, aw_head_q[0]};
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // W sequencer
  assign w_head = queue[w_ptr_q[2:0]];
  assign w_has = (w_ptr_q != put_ptr_q);
  assign room = (in_flight_q != 3'(FIFO + 1));
  assign issue_header = w_has && w_head.header && room;
  assign issue_beat = w_has && !w_head.header && room && ring_ready;
  assign issue = issue_header || issue_beat;
  assign issue_last = w_head.header || (beat_q == w_head.len);
  assign ring_take = issue_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
    end else if (issue) begin
      beat_q <= !issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 3'd0;
    end else if (w_fire) begin
      in_flight_q <= in_flight_q + 3'(issue) - 3'd1;
    end else begin
      in_flight_q <= in_flight_q + 3'(issue);
    end
  end

  // Ring latency match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= 3'd0;
    end else begin
      delay_valid_q <= {delay_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_last_q <= {delay_last_q[1:0], issue_last};
    delay_header_q <= {delay_header_q[1:0], w_head.header};
    delay_lane_q[0] <= w_head.address[4:2];
    delay_word_q[0] <= w_head.header_word;
    for (int i = 1; i < 3; i++) begin
      delay_lane_q[i] <= delay_lane_q[i-1];
      delay_word_q[i] <= delay_word_q[i-1];
    end
  end

  assign put = delay_valid_q[2];
  assign put_beat.data = delay_header_q[2] ? {8{delay_word_q[2]}} : ring_data;
  assign put_beat.header = delay_header_q[2];
  assign put_beat.lane = delay_lane_q[2];
  assign put_beat.last = delay_last_q[2];

  // W register and FIFO
  assign w_fire = axi_wvalid && axi_wready;
  assign fifo_empty = (fifo_count_q == 2'd0);
  assign advance = !out_valid_q || w_fire;
  assign out_load = advance && (!fifo_empty || put);
  assign fifo_pop = advance && !fifo_empty;
  assign fifo_push = put && !(advance && fifo_empty);

  for (genvar i = 0; i < FIFO; i++) begin : g_fifo
    logic  gclk;
    beat_t value_q;

    rwb_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_push && (fifo_write_q == 2'(i))),
      .test_enable(scan_en_q),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= put_beat;
    end

    assign fifo[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= (fifo_write_q == 2'(FIFO - 1)) ? 2'd0 : fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= (fifo_read_q == 2'(FIFO - 1)) ? 2'd0 : fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
      if (advance) begin
        out_valid_q <= !fifo_empty || put;
      end
    end
  end

  rwb_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en_q),
    .gclk(out_gclk)
  );

  assign out_source = fifo_empty ? put_beat : fifo[fifo_read_q];

  always_ff @(posedge out_gclk) begin
    out_data_q <= out_source.data;
  end

  // W control outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_strobe_q <= 32'd0;
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_strobe_q <= out_source.header ? (32'hF << {out_source.lane, 2'd0}) : 32'hFFFF_FFFF;
      out_last_q <= out_source.last;
    end
  end

  assign axi_wvalid = port_rst_n && out_valid_q;
  assign axi_wdata = out_data_q;
  assign axi_wstrb = out_strobe_q;
  assign axi_wlast = out_last_q;

  // B channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      response_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_q <= axi_bvalid && axi_bready;
      error_q <= axi_bvalid && axi_bready && (axi_bresp != 2'b00);
    end
  end

  assign axi_bready = port_rst_n && bready_q;
  assign ev_axi_error = error_q;

  // Idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= (aw_count == 4'd0) && (w_count == 4'd0) && (pending_q == 4'd0) && (outstanding_q == 5'd0) &&
                !desc_valid && !response_q;
    end
  end

  assign idle = idle_q;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(put && !delay_header_q[2]) || (ring_data_valid))
    else $error("W path took a ring beat that had not arrived");

  assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push) || (fifo_count_q != 2'(FIFO)))
    else $error("W FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(response_q) || (outstanding_q != 5'd0))
    else $error("write response without an outstanding burst");

  assert property (@(posedge clk) disable iff (!rst_n) !(desc_valid) || (pending_q != 4'd0))
    else $error("descriptor queued without a reservation");

  assert property (@(posedge clk) disable iff (!rst_n) !(reserve) || (space_q))
    else $error("descriptor space reserved without room");

  assert property (@(posedge clk) disable iff (!rst_n) !(desc_valid) || (used != 4'(QUEUE)))
    else $error("descriptor queue overflow");

endmodule
