`timescale 1ns / 1ps
// AXI4 write slave for the testbench: sparse byte memory, ready and response delays, error
// responses and protocol checks. It is reset with rst_n, which is also the port's ARESETn.
module rwb_axi_slave
  import rwb_model_pkg::*;
  import rwb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] awid,
  input  logic [39:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic [3:0] awcache,
  input  logic [2:0] awprot,
  input  logic awvalid,
  output logic awready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,
  output logic [3:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready
);

  typedef struct {
    bit [39:0] addr;
    bit [7:0] len;
  } address_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strb;
    bit last;
  } beat_t;

  typedef struct {
    longint unsigned due;
    bit [1:0] resp;
    int unsigned serial;
  } response_t;

  // Knobs, set by the bench
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned b_delay_max = 0;
  int pair_hold = -1;
  bit [1:0] error_at[int unsigned];

  // Observations
  bit [7:0] memory[bit [39:0]];
  axi_record_t completed[$];
  longint unsigned cycle = 0;
  int unsigned aw_count = 0;
  int unsigned burst_count = 0;
  int unsigned responses_done = 0;
  int unsigned outstanding = 0;
  int unsigned max_outstanding = 0;
  int unsigned error_responses = 0;
  longint unsigned error_cycles[$];
  longint unsigned last_response_cycle = 0;
  int unsigned reset_edges = 0;

  address_t address_q[$];
  beat_t beat_q[$];
  beat_t burst_beats[$];
  response_t response_q[$];

  // Previous cycle, for the stability checks
  bit previous_awvalid = 1'b0;
  bit previous_awready = 1'b0;
  bit [63:0] previous_aw = '0;
  bit previous_wvalid = 1'b0;
  bit previous_wready = 1'b0;
  bit [288:0] previous_w = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    bid = 4'd0;
  end

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic int unsigned beats_pending();
    return burst_beats.size() + beat_q.size();
  endfunction

  // Store a complete burst and queue its response
  function automatic void complete_burst(address_t address);
    axi_record_t record;
    response_t response;
    bit [39:0] line_address;
    record.burst = '{default: 0};
    record.burst.addr = address.addr;
    record.burst.beats = burst_beats.size();
    record.burst.data0 = burst_beats[0].data;
    record.burst.strb0 = burst_beats[0].strb;
    if (burst_beats.size() > 1) begin
      record.burst.data1 = burst_beats[1].data;
      record.burst.strb1 = burst_beats[1].strb;
    end
    record.serial = burst_count;
    for (int k = 0; k < burst_beats.size(); k++) begin
      line_address = {address.addr[39:5], 5'd0} + 40'(32 * k);
      for (int lane = 0; lane < 32; lane++)
        if (burst_beats[k].strb[lane])
          memory[line_address + 40'(lane)] = burst_beats[k].data[8 * lane +: 8];
    end
    completed.push_back(record);
    response.due = cycle + $urandom_range(b_delay_max);
    response.resp = error_at.exists(burst_count) ? error_at[burst_count] : 2'b00;
    response.serial = burst_count;
    response_q.push_back(response);
    burst_count++;
    burst_beats.delete();
  endfunction

  // Ports quiet in reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_edges++;
      if (bready)
        fail("axi_bready high while rst_n is asserted");
      if (reset_edges >= 2 && (awvalid || wvalid))
        fail($sformatf("AXI valid high in reset (awvalid %0b wvalid %0b)", awvalid, wvalid));
    end else begin
      reset_edges = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Drop everything owed
      aw_count -= address_q.size();
      address_q.delete();
      beat_q.delete();
      burst_beats.delete();
      response_q.delete();
      outstanding = 0;
      responses_done = burst_count;
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      // Valid held until ready, payload stable
      if (previous_awvalid && !previous_awready) begin
        if (!awvalid)
          fail("awvalid dropped before awready");
        else if ({awid, awaddr, awlen, awsize, awburst, awcache, awprot} != previous_aw)
          fail("AW payload changed while waiting for awready");
      end
      if (previous_wvalid && !previous_wready) begin
        if (!wvalid)
          fail("wvalid dropped before wready");
        else if ({wdata, wstrb, wlast} != previous_w)
          fail("W payload changed while waiting for wready");
      end
      previous_awvalid = awvalid;
      previous_awready = awready;
      previous_aw = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
      previous_wvalid = wvalid;
      previous_wready = wready;
      previous_w = {wdata, wstrb, wlast};

      // Response handshake
      if (bvalid && bready) begin
        if (bresp != 2'b00) begin
          error_responses++;
          error_cycles.push_back(cycle);
        end
        responses_done++;
        outstanding--;
        last_response_cycle = cycle;
      end

      // Address handshake
      if (awvalid && awready) begin
        address_t address;
        if (awid != 4'd0 || awsize != 3'b101 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'b000)
          fail($sformatf("AW fixed fields wrong: id %h size %b burst %b cache %b prot %b",
                         awid, awsize, awburst, awcache, awprot));
        if (awlen > 8'd1)
          fail($sformatf("awlen %0d at %h", awlen, awaddr));
        address.addr = awaddr;
        address.len = awlen;
        address_q.push_back(address);
        aw_count++;
        outstanding++;
        if (outstanding > 16)
          fail($sformatf("%0d bursts outstanding", outstanding));
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end

      // Data handshake, which may lead its address
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beat_q.push_back(beat);
      end

      // Pair beats with addresses in order
      while (address_q.size() > 0 && beat_q.size() > 0) begin
        beat_t beat;
        beat = beat_q.pop_front();
        burst_beats.push_back(beat);
        if (beat.last != (burst_beats.size() == int'(address_q[0].len) + 1))
          fail($sformatf("wlast %0b on beat %0d of burst at %h (awlen %0d)",
                         beat.last, burst_beats.size() - 1, address_q[0].addr, address_q[0].len));
        if (burst_beats.size() == int'(address_q[0].len) + 1)
          complete_burst(address_q.pop_front());
      end

      // Responses, in order, held until taken. The response of burst pair_hold waits for the
      // next burst, so that the two are returned on adjacent cycles.
      if (!bvalid || bready) begin
        if (response_q.size() > 0 && response_q[0].due <= cycle
            && !(int'(response_q[0].serial) == pair_hold && burst_count <= response_q[0].serial + 1)) begin
          response_t response;
          response = response_q.pop_front();
          bvalid <= 1'b1;
          bresp <= response.resp;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'b00;
        end
      end

      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
    end
  end

endmodule
