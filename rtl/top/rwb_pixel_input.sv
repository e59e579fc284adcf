// Pixel port register slice at the west edge

module rwb_pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,

  input  logic         open_next,
  input  logic         start_take,
  output logic         sof_blocked,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eol,
  input  logic         out_pop
);

  logic         ready_q;
  logic         sof_allowed_q;
  logic         sof_blocked_q;
  logic [1:0]   count_q;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [129:0] entry [2];
  logic         take;
  logic [1:0]   count_next;

  // Port handshake
  // A word with pix_sof waits at the port until a START has armed the engine. This is the
  // engine's only input-to-output path, so keep it to one gate next to the pins.
  assign pix_ready = port_rst_n & ready_q & (sof_allowed_q | !pix_sof);
  assign take = pix_valid & pix_ready;

  assign count_next = count_q + 2'(take) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
      ready_q <= open_next & (count_next != 2'd2);
      count_q <= count_next;
      if (take) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (out_pop) begin
        read_ptr_q <= !read_ptr_q;
      end
    end
  end

  // Frame start admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_allowed_q <= 1'b0;
      sof_blocked_q <= 1'b0;
    end else begin
      if (start_take) begin
        sof_allowed_q <= 1'b1;
      end else if (take && pix_sof) begin
        sof_allowed_q <= 1'b0;
      end
      sof_blocked_q <= pix_valid & pix_sof & !sof_allowed_q;
    end
  end

  assign sof_blocked = sof_blocked_q;

  // Entry registers
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         gclk;
    logic [129:0] value_q;

    rwb_clock_gate u_gate (
      .clk(clk),
      .enable(take && (write_ptr_q == 1'(i))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {pix_sof, pix_eol, pix_data};
    end

    assign entry[i] = value_q;
  end

  // Head
  assign out_valid = (count_q != 2'd0);
  assign {out_sof, out_eol, out_data} = entry[read_ptr_q];

endmodule
