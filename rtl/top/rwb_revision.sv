// Revision field of the ID register, set in metal
//
// Each bit has a tie-high and a tie-low cell of its own, placed side by side beside the
// register bank. The bit's net leaves one of the two, and a metal revision moves it to the
// other by re-connecting it in metal and vias only; the base layers hold both cells for every
// bit. The keep attribute holds both cells through synthesis, and the flow holds them and
// their nets through every repair (specification, Spare cells and the metal revision).
module rwb_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    if (VALUE[i]) begin : g_one
      assign revision[i] = high;
    end else begin : g_zero
      assign revision[i] = low;
    end
  end

endmodule
