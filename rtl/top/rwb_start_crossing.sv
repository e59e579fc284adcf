// START request from pclk to clk with the configuration that it carries. Configuration
// writes are refused until the core has taken the start, and the clk side copies the
// registers into a staging set when the request arrives. The take moves the staging set into
// the cfg_* shadows. The acknowledge then waits for a status bundle captured after the take,
// so START_PENDING never falls before BUSY or FRAME_DONE shows the frame.
module rwb_start_crossing (
  input  logic        pclk,
  // The synchronisers reset synchronously and the other flops here asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        prst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        start_request,
  output logic        start_pending_pclk,
  input  logic [11:0] width,
  input  logic [13:0] height,
  input  logic [1:0]  rotation,
  input  logic        delta_en,
  input  logic [39:8] out_base,
  input  logic [23:8] out_pitch,
  input  logic [39:2] hdr_base,
  input  logic [19:2] hdr_pitch,
  input  logic        clk,
  input  logic        crst_n,
  input  logic        test_mode,
  input  logic        start_take,
  input  logic        status_launch,
  input  logic        status_finish,
  output logic        start_pending,
  output logic [11:0] cfg_width,
  output logic [13:0] cfg_height,
  output logic [1:0]  cfg_rotation,
  output logic        cfg_delta_en,
  output logic [39:0] cfg_out_base,
  output logic [23:0] cfg_out_pitch,
  output logic [39:0] cfg_hdr_base,
  output logic [19:0] cfg_hdr_pitch
);

  localparam logic [2:0] CONFIRM_CYCLES = 3'd4;
  localparam logic [1:0] REPORT_IDLE = 2'd0;
  localparam logic [1:0] REPORT_TAKEN = 2'd1;
  localparam logic [1:0] REPORT_ARMED = 2'd2;
  localparam logic [1:0] REPORT_SENT = 2'd3;

  logic        req;
  logic        ack;
  logic        finish;
  logic        arrived;
  logic        arrived_q;
  logic        active;
  logic [2:0]  confirm_count;
  logic        pending;
  logic        load;
  logic [1:0]  report;
  logic        hold;
  logic [11:0] width_stage;
  logic [13:0] height_stage;
  logic [1:0]  rotation_stage;
  logic        delta_en_stage;
  logic [39:8] out_base_stage;
  logic [23:8] out_pitch_stage;
  logic [39:2] hdr_base_stage;
  logic [19:2] hdr_pitch_stage;
  logic [39:8] out_base_shadow;
  logic [23:8] out_pitch_shadow;
  logic [39:2] hdr_base_shadow;
  logic [19:2] hdr_pitch_shadow;

  // pclk side
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      start_pending_pclk <= 1'b0;
    end else if (start_request) begin
      start_pending_pclk <= 1'b1;
    end else if (finish) begin
      start_pending_pclk <= 1'b0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  rwb_handshake_src #(
    .ASYNC_RESET(1'b1)
  ) u_src (
    .clk(pclk),
    .rst_n(prst_n),
    .test_mode(1'b0),
    .send(start_pending_pclk),
    .ack(ack),
    .req(req),
    .launch(),
    .finish(finish)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // clk side
  assign hold = arrived_q || (confirm_count != 3'd0) || pending || (report != REPORT_IDLE);

  rwb_handshake_dst u_dst (
    .clk(clk),
    .rst_n(crst_n),
    .test_mode(test_mode),
    .req(req),
    .hold(hold),
    .arrived(arrived),
    .active(active),
    .ack(ack)
  );

  // The arrival is registered before it loads some 130 staging flops, and everything below
  // counts from the registered copy. The configuration is held until the acknowledge, which
  // hold keeps low through this extra cycle.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= arrived;
    end
  end

  // The request must still be up four cycles after its arrival. A pclk reset just before the
  // staging copy drops req within that time, so a half-reset copy is never used.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      confirm_count <= 3'd0;
    end else if (arrived_q) begin
      confirm_count <= CONFIRM_CYCLES;
    end else if (!active) begin
      confirm_count <= 3'd0;
    end else if (confirm_count != 3'd0) begin
      confirm_count <= confirm_count - 3'd1;
    end
  end

  // A request that falls before the take can only come from a pclk reset, so drop it there.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      pending <= 1'b0;
    end else if (!active) begin
      pending <= 1'b0;
    end else if (confirm_count == 3'd1) begin
      pending <= 1'b1;
    end else if (start_take) begin
      pending <= 1'b0;
    end
  end

  assign start_pending = pending && !test_mode;
  assign load = start_take && start_pending;

  // staging set. The registers behind it are APB-side, so in test mode the set holds what
  // the chains shifted in and a capture never takes an unknown from that side.
  always_ff @(posedge clk) begin
    if (arrived_q && !test_mode) begin
      width_stage <= width;
      height_stage <= height;
      rotation_stage <= rotation;
      delta_en_stage <= delta_en;
      out_base_stage <= out_base;
      out_pitch_stage <= out_pitch;
      hdr_base_stage <= hdr_base;
      hdr_pitch_stage <= hdr_pitch;
    end
  end

  // configuration shadows
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_rotation <= '0;
      cfg_delta_en <= 1'b0;
      out_base_shadow <= '0;
      out_pitch_shadow <= '0;
      hdr_base_shadow <= '0;
      hdr_pitch_shadow <= '0;
    end else if (load) begin
      cfg_width <= width_stage;
      cfg_height <= height_stage;
      cfg_rotation <= rotation_stage;
      cfg_delta_en <= delta_en_stage;
      out_base_shadow <= out_base_stage;
      out_pitch_shadow <= out_pitch_stage;
      hdr_base_shadow <= hdr_base_stage;
      hdr_pitch_shadow <= hdr_pitch_stage;
    end
  end

  assign cfg_out_base = {out_base_shadow, 8'h00};
  assign cfg_out_pitch = {out_pitch_shadow, 8'h00};
  assign cfg_hdr_base = {hdr_base_shadow, 2'b00};
  assign cfg_hdr_pitch = {hdr_pitch_shadow, 2'b00};

  // Busy reaches the status bundle two cycles after the take, so only a bundle launched
  // from then on may release the acknowledge.
  always_ff @(posedge clk) begin
    if (!crst_n) begin
      report <= REPORT_IDLE;
    end else if (load) begin
      report <= REPORT_TAKEN;
    end else begin
      case (report)
        REPORT_TAKEN: report <= REPORT_ARMED;
        REPORT_ARMED: begin
          if (status_launch) begin
            report <= REPORT_SENT;
          end
        end
        REPORT_SENT: begin
          if (status_finish) begin
            report <= REPORT_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
