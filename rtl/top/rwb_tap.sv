// TAP with a 4-bit instruction register and the engine's test data registers.
// All data registers share one 32-bit shift register, and TDI enters at the top bit of the
// selected register's length. TEST_CTRL drives test_mode and bist_mode as static levels,
// and an update of BIST_CTRL with 1 in bist mode sends one BIST start toward the core.
module rwb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        bist_mode,
  output logic        bist_go,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1525_7001;

  logic        test_logic_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        capture_ir;
  logic        shift_ir;
  logic        update_ir;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;

  rwb_tap_fsm u_fsm (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .test_logic_reset(test_logic_reset),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir)
  );

  // The instruction and the test registers update on the rising edge that leaves Update-IR
  // or Update-DR, half a period after the standard's falling edge. No pin shows the
  // difference, and the tck domain keeps a single edge apart from TDO.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (capture_ir) begin
        ir_shift <= IR_CAPTURE;
      end else if (shift_ir) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (test_logic_reset) begin
        ir <= IR_IDCODE;
      end else if (update_ir) begin
        ir <= ir_shift;
      end
    end
  end

  // data register capture
  always_comb begin
    case (ir)
      IR_IDCODE:      dr_capture = IDCODE;
      IR_TEST_CTRL:   dr_capture = {30'd0, bist_mode, test_mode};
      IR_BIST_STATUS: dr_capture = {11'd0, bist_fail, |bist_fail, bist_done};
      default:        dr_capture = 32'd0;
    endcase
  end

  // EXTEST, SAMPLE/PRELOAD and every unused code select BYPASS, since the engine has no
  // boundary cells.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      dr_shift <= dr_capture;
    end else if (shift_dr) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_TEST_CTRL:   dr_shift[3:0] <= {tdi, dr_shift[3:1]};
        IR_BIST_STATUS: dr_shift[20:0] <= {tdi, dr_shift[20:1]};
        default:        dr_shift[0] <= tdi;
      endcase
    end
  end

  // data register update
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_mode <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      bist_go <= update_dr && ir == IR_BIST_CTRL && dr_shift[0] && bist_mode;
      if (test_logic_reset) begin
        test_mode <= 1'b0;
        bist_mode <= 1'b0;
      end else if (update_dr && ir == IR_TEST_CTRL) begin
        test_mode <= dr_shift[0];
        bist_mode <= dr_shift[1];
      end
    end
  end

  // TDO and its enable change on the falling edge of TCK, as 1149.1 requires, so that the
  // next device in the chain samples them half a period later on the rising edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= shift_ir || shift_dr;
      if (shift_ir) begin
        tdo <= ir_shift[0];
      end else if (shift_dr) begin
        tdo <= dr_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
