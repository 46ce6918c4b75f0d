// Revision bit wrapper: a tie cell of the bit's value, and one of the other polarity beside it
// that a metal-only change can connect instead
module ctc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  (* keep *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
