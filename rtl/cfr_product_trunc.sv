// Lane product to subtracted value: drops the 10 fraction bits (rounds toward minus infinity)
module cfr_product_trunc (
  /* verilator lint_off UNUSEDSIGNAL */
  // Truncation reads only the integer bits, and the rounding revision also reads bit 9.
  input  logic [28:0] product_i,
  input  logic [28:0] product_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] correction_i,
  output logic [18:0] correction_q
);

  assign correction_i = product_i[28:10];
  assign correction_q = product_q[28:10];

endmodule
