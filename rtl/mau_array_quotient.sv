// ==========================================================================
// mau_array_quotient.sv
// Montgomery quotient digit of one stage
// ==========================================================================

module mau_array_quotient (
  input  logic [15:0] word_low,
  input  logic [15:0] digit_product,
  input  logic [15:0] nprime,
  output logic [15:0] quotient
);

  logic [15:0] partial;

  assign partial  = word_low + digit_product;
  assign quotient = partial * nprime;

endmodule
