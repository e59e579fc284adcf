// Burst staging ring of 128 beats, even beats in one 64x256 SRAM and odd beats in the
// other. The two swap roles every cycle: the one whose index equals slot_q may be written,
// and the other serves the read issued in the cycle before. Consecutive beats can then be
// written or read one per cycle, and a write and a read never meet in one macro.

module rwb_beat_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail,

  // space for the next block, reserved at its start
  input  logic         reserve,
  input  logic         reserve_two,
  output logic         space,

  // beat writes
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         write_taken,

  // beat reads, data three cycles after the take
  output logic         read_ready,
  input  logic         read_take,
  output logic [255:0] read_data,
  output logic         read_data_valid
);

  localparam int BEATS = rwb_pkg::RING_BEATS;
  localparam int PTR_W = $clog2(BEATS);

  logic             slot_q;
  logic [PTR_W:0]   write_ptr_q;
  logic [PTR_W:0]   read_ptr_q;
  logic [PTR_W:0]   reserved_ptr_q;
  logic             space_q;
  logic             issue_q;
  logic             issue_macro_q;
  logic [PTR_W-2:0] issue_address_q;
  logic             return_q;
  logic             return_macro_q;
  logic             data_q;
  logic             data_macro_q;

  logic [PTR_W:0]   reserved_next;
  logic [PTR_W:0]   used;
  logic [255:0]     rdata [2];
  logic [1:0]       rdata_valid;

  // Write and read slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  assign write_taken = write_valid && (write_ptr_q[0] == slot_q);
  assign read_ready = (read_ptr_q != write_ptr_q) && (read_ptr_q[0] == slot_q);

  // Pointers and space
  // Space misses the last cycle's reservation, and blocks start at least two cycles
  // apart, so two free beats are enough.
  assign reserved_next = reserved_ptr_q + (reserve ? (reserve_two ? (PTR_W+1)'(2) : (PTR_W+1)'(1)) : '0);
  assign used = reserved_ptr_q - read_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      reserved_ptr_q <= '0;
      space_q <= 1'b0;
    end else begin
      if (write_taken) begin
        write_ptr_q <= write_ptr_q + (PTR_W+1)'(1);
      end
      if (read_take) begin
        read_ptr_q <= read_ptr_q + (PTR_W+1)'(1);
      end
      reserved_ptr_q <= reserved_next;
      space_q <= (used <= (PTR_W+1)'(BEATS - 2));
    end
  end

  assign space = space_q;

  // Read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      return_q <= 1'b0;
      data_q <= 1'b0;
    end else begin
      issue_q <= read_take;
      return_q <= issue_q;
      data_q <= return_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_macro_q <= read_ptr_q[0];
    issue_address_q <= read_ptr_q[PTR_W-1:1];
    return_macro_q <= issue_macro_q;
    data_macro_q <= return_macro_q;
  end

  // Staging SRAMs and their BIST
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic         write;
    logic         read;
    logic         ce;
    logic [5:0]   address;
    logic         bist_ce;
    logic         bist_we;
    logic [5:0]   bist_address;
    logic [255:0] bist_wdata;

    assign write = write_taken && (write_ptr_q[0] == 1'(m));
    assign read = issue_q && (issue_macro_q == 1'(m));
    assign ce = write || read;
    assign address = write ? write_ptr_q[PTR_W-1:1] : issue_address_q;

    rwb_sram_64x256 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .bist_mode(bist_mode),
      .ce(ce),
      .we(write),
      .addr(address),
      .wdata(write_data),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_address),
      .bist_wdata(bist_wdata),
      .rdata(rdata[m]),
      .rdata_valid(rdata_valid[m])
    );

    rwb_bist_march #(
      .ADDR_W(6),
      .DATA_W(256)
    ) u_bist (
      .clk(clk),
      .rst_n(rst_n),
      .bist_mode(bist_mode),
      .start(bist_start),
      .ce(bist_ce),
      .we(bist_we),
      .addr(bist_address),
      .wdata(bist_wdata),
      .rdata(rdata[m]),
      .rdata_valid(rdata_valid[m]),
      .done(bist_done[m]),
      .fail(bist_fail[m])
    );
  end

  // Read data
  assign read_data = rdata[data_macro_q];
  assign read_data_valid = data_q;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(read_take) || (read_ready))
    else $error("ring read taken while not ready");

  assert property (@(posedge clk) disable iff (!rst_n) !(reserve) || (space_q))
    else $error("ring space reserved without room");

  assert property (@(posedge clk) disable iff (!rst_n) used <= (PTR_W+1)'(BEATS))
    else $error("staging ring overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(g_macro[0].write) || (!g_macro[0].read))
    else $error("even staging SRAM written and read in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(g_macro[1].write) || (!g_macro[1].read))
    else $error("odd staging SRAM written and read in one cycle");

endmodule
