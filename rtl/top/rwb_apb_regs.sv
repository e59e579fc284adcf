// APB register file. Transfers complete with no wait states, and a refused write sets
// PSLVERR and changes nothing. Event counts arrive from the core in bundles and are added
// into 16-bit counters, which saturate except FRAME_COUNT, which wraps.
module rwb_apb_regs (
  input  logic            pclk,
  input  logic            prst_n,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [11:0]     paddr,
  input  logic [31:0]     pwdata,
  input  logic [3:0]      pstrb,
  output logic [31:0]     prdata,
  output logic            pslverr,
  output logic            irq,
  output logic            start_request,
  input  logic            start_pending,
  output logic [11:0]     width,
  output logic [13:0]     height,
  output logic [1:0]      rotation,
  output logic            delta_en,
  output logic [39:8]     out_base,
  output logic [23:8]     out_pitch,
  output logic [39:2]     hdr_base,
  output logic [19:2]     hdr_pitch,
  input  logic            status_arrived,
  input  logic            status_busy,
  input  logic            status_core_reset,
  input  logic [6:0][7:0] status_counts
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00c;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_FORMAT = 12'h018;
  localparam logic [11:0] ADDR_OUT_BASE_LO = 12'h020;
  localparam logic [11:0] ADDR_OUT_BASE_HI = 12'h024;
  localparam logic [11:0] ADDR_OUT_PITCH = 12'h028;
  localparam logic [11:0] ADDR_HDR_BASE_LO = 12'h030;
  localparam logic [11:0] ADDR_HDR_BASE_HI = 12'h034;
  localparam logic [11:0] ADDR_HDR_PITCH = 12'h038;
  localparam logic [11:0] ADDR_COUNTERS = 12'h040;
  // ID: the product code and major and minor version are constants; the revision byte
  // (bits 7:0) comes from tie cells that a metal revision can re-connect (rwb_revision).
  localparam logic [23:0] ID_BASE = 24'h5257_01;
  localparam logic [7:0] ID_REVISION = 8'h00;

  logic [11:0]      address;
  logic             access;
  logic             write;
  logic             mapped;
  logic             config_address;
  logic             counter_address;
  logic [2:0]       counter_index;
  logic [31:0]      out_base_low;
  logic [31:0]      out_base_high;
  logic [31:0]      hdr_base_low;
  logic [31:0]      hdr_base_high;
  logic [31:0]      read_value;
  logic [31:0]      byte_mask;
  logic [31:0]      merged;
  logic [7:0]       revision;
  logic             config_write;
  logic             start_write;
  logic             bad_geometry;
  logic             bad_config_set;
  logic [4:0]       irq_enable;
  logic [4:0]       sticky;
  logic [4:0]       sticky_set;
  logic [4:0]       sticky_clear;
  logic             busy;
  logic [6:0]       counter_clear;
  logic [6:0][15:0] counters;

  // The byte offset paddr[1:0] is not decoded.
  assign address = {paddr[11:2], 2'b00};
  assign access = psel && penable;
  assign write = access && pwrite;

  // address decode
  assign config_address = (address == ADDR_WIDTH) || (address == ADDR_HEIGHT) ||
                          (address == ADDR_FORMAT) || (address == ADDR_OUT_BASE_LO) ||
                          (address == ADDR_OUT_BASE_HI) || (address == ADDR_OUT_PITCH) ||
                          (address == ADDR_HDR_BASE_LO) || (address == ADDR_HDR_BASE_HI) ||
                          (address == ADDR_HDR_PITCH);
  assign counter_address = (address[11:5] == ADDR_COUNTERS[11:5]) && (address[4:2] != 3'd7);
  assign counter_index = address[4:2];

  // revision byte of the ID, from the metal-programmable tie cells
  rwb_revision #(.VALUE(ID_REVISION)) u_revision (.revision(revision));

  // read data
  assign out_base_low = {out_base[31:8], 8'd0};
  assign out_base_high = {24'd0, out_base[39:32]};
  assign hdr_base_low = {hdr_base[31:2], 2'd0};
  assign hdr_base_high = {24'd0, hdr_base[39:32]};

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (address)
      ADDR_ID:          read_value = {ID_BASE, revision};
      ADDR_CTRL:        read_value = '0;
      ADDR_STATUS:      read_value = {19'd0, sticky, 6'd0, busy, start_pending};
      ADDR_IRQ_EN:      read_value = {19'd0, irq_enable, 8'd0};
      ADDR_WIDTH:       read_value = {20'd0, width};
      ADDR_HEIGHT:      read_value = {18'd0, height};
      ADDR_FORMAT:      read_value = {27'd0, delta_en, 2'd0, rotation};
      ADDR_OUT_BASE_LO: read_value = out_base_low;
      ADDR_OUT_BASE_HI: read_value = out_base_high;
      ADDR_OUT_PITCH:   read_value = {8'd0, out_pitch, 8'd0};
      ADDR_HDR_BASE_LO: read_value = hdr_base_low;
      ADDR_HDR_BASE_HI: read_value = hdr_base_high;
      ADDR_HDR_PITCH:   read_value = {12'd0, hdr_pitch, 2'd0};
      default: begin
        mapped = counter_address;
        read_value = counter_address ? {16'd0, counters[counter_index]} : '0;
      end
    endcase
  end

  // Read data is 0 while the APB side is in reset, as PREADY is low then.
  assign prdata = prst_n ? read_value : '0;

  // write checks
  assign bad_geometry = (width[1:0] != 2'd0) || (width < 12'd8) || (width > 12'd2048) ||
                        (height == 14'd0);
  assign start_write = write && (address == ADDR_CTRL) && pwdata[0] && pstrb[0];
  assign start_request = start_write && !start_pending && !bad_geometry;
  assign bad_config_set = start_write && !start_pending && bad_geometry;
  assign config_write = write && config_address && !start_pending;

  assign pslverr = access && (!mapped || (start_write && (start_pending || bad_geometry)) ||
                              (config_address && pwrite && start_pending));

  // Register writes merge the strobed bytes into the value the register reads back.
  assign byte_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
  assign merged = (read_value & ~byte_mask) | (pwdata & byte_mask);

  // configuration
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      width <= '0;
      height <= '0;
      rotation <= '0;
      delta_en <= 1'b0;
      out_base <= '0;
      out_pitch <= '0;
      hdr_base <= '0;
      hdr_pitch <= '0;
    end else if (config_write) begin
      case (address)
        ADDR_WIDTH:       width <= merged[11:0];
        ADDR_HEIGHT:      height <= merged[13:0];
        ADDR_FORMAT: begin
          rotation <= merged[1:0];
          delta_en <= merged[4];
        end
        ADDR_OUT_BASE_LO: out_base[31:8] <= merged[31:8];
        ADDR_OUT_BASE_HI: out_base[39:32] <= merged[7:0];
        ADDR_OUT_PITCH:   out_pitch <= merged[23:8];
        ADDR_HDR_BASE_LO: hdr_base[31:2] <= merged[31:2];
        ADDR_HDR_BASE_HI: hdr_base[39:32] <= merged[7:0];
        ADDR_HDR_PITCH:   hdr_pitch <= merged[19:2];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_enable <= '0;
    end else if (write && address == ADDR_IRQ_EN) begin
      irq_enable <= merged[12:8];
    end
  end

  // Sticky status bits. A bit set by a bundle in the cycle of its W1C stays set.
  assign sticky_set[0] = status_arrived && (status_counts[0] != 8'd0);
  assign sticky_set[1] = status_arrived && (status_counts[1] != 8'd0);
  assign sticky_set[2] = status_arrived && (status_counts[6:2] != '0);
  assign sticky_set[3] = bad_config_set;
  assign sticky_set[4] = status_arrived && status_core_reset;
  assign sticky_clear = (write && address == ADDR_STATUS && pstrb[1]) ? pwdata[12:8] : 5'd0;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      sticky <= '0;
      busy <= 1'b0;
      irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      irq <= |(sticky & irq_enable);
      if (status_arrived) begin
        busy <= status_busy;
      end
    end
  end

  // Event counters. A write clears a counter, and a bundle in the same cycle counts after
  // the clear, so no event is lost.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      counter_clear[i] = write && counter_address && (counter_index == 3'(i));
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (status_arrived) begin
          counters[i] <= counter_sum(counter_clear[i] ? 16'd0 : counters[i], status_counts[i], i != 0);
        end else if (counter_clear[i]) begin
          counters[i] <= '0;
        end
      end
    end
  end

  function automatic logic [15:0] counter_sum(input logic [15:0] base, input logic [7:0] increment,
                                              input logic saturate);
    logic [16:0] sum;
    sum = {1'b0, base} + {9'd0, increment};
    if (saturate && sum[16]) begin
      return 16'hffff;
    end
    return sum[15:0];
  endfunction

endmodule
