// Revision bit without the kit's tie cells, for the bank's benches, in which the top's RTL is
// only the harness around the bank
module ctc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
