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
  logic         port_ready_q;
  logic         port_sof_allowed_q;
  logic         sof_blocked_q;
  logic [1:0]   count_q;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [129:0] entry [2];
  logic         take;
  logic [1:0]   count_next;
  logic         ready_next;
  logic         sof_allowed_next;

  // Scan enable retiming
  // Each unit retimes scan_en next to its own loads. The flop is kept, or synthesis would
  // merge the copies of every unit into one.
  logic scan_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  // Port handshake
  // A word with pix_sof waits at the port until a START has armed the engine. This is the
  // engine's only input-to-output path, with 0.17 ns inside, so pix_ready gets a gate and two
  // flops of its own that load nothing else and sit at the pins. The internal copy of the
  // handshake feeds the entries and counters. The flops are kept, or synthesis would merge
  // the two copies again.
  assign pix_ready = port_rst_n & port_ready_q & (port_sof_allowed_q | !pix_sof);
  assign take = pix_valid & port_rst_n & ready_q & (sof_allowed_q | !pix_sof);

  assign count_next = count_q + 2'(take) - 2'(out_pop);
  assign ready_next = open_next & (count_next != 2'd2);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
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
  always_comb begin
    sof_allowed_next = sof_allowed_q;
    if (start_take) begin
      sof_allowed_next = 1'b1;
    end else if (take && pix_sof) begin
      sof_allowed_next = 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_allowed_q <= 1'b0;
      port_sof_allowed_q <= 1'b0;
    end else begin
      sof_allowed_q <= sof_allowed_next;
      port_sof_allowed_q <= sof_allowed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_blocked_q <= 1'b0;
    end else begin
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
      .test_enable(scan_en_q),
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
