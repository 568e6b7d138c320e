// Symmetric saturation of one 16-bit tap field, the change planned for release 1.2.
module tap_field_saturation (
  input  logic [15:0] field,
  output logic        bit_zero
);

  // A field of 16'h8000 becomes 16'h8001.
  assign bit_zero = field[0] | (field[15] & ~(|field[14:1]));

endmodule
