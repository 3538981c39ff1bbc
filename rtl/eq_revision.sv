// Each bit has a TIEHI and a TIELO placed side by side, and only one of them
// drives it. A metal-only change raises the revision by moving a bit's
// connection to the other cell, so both cells must survive synthesis and layout.
module eq_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(revision[bit_index]));
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L());
    end else begin : g_low
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H());
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(revision[bit_index]));
    end
  end

endmodule
