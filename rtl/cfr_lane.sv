// One correction lane: operator coefficient times peak scalar, as a complex product, on its peak's gated clocks
module cfr_lane (
  input  logic        product_clock,
  input  logic        sum_clock,
  input  logic [23:0] coefficient,
  input  logic [31:0] scalar,
  output logic [18:0] correction_i,
  output logic [18:0] correction_q
);

  logic signed [11:0] coefficient_i;
  logic signed [11:0] coefficient_q;
  logic signed [15:0] scalar_i;
  logic signed [15:0] scalar_q;

  assign coefficient_i = coefficient[11:0];
  assign coefficient_q = coefficient[23:12];
  assign scalar_i      = scalar[15:0];
  assign scalar_q      = scalar[31:16];

  // Partial products, stage 18
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  always_ff @(posedge product_clock) begin
    product_ii <= coefficient_i * scalar_i;
    product_qq <= coefficient_q * scalar_q;
    product_iq <= coefficient_i * scalar_q;
    product_qi <= coefficient_q * scalar_i;
  end

  // Complex sums, stage 19
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  always_ff @(posedge sum_clock) begin
    product_i <= product_ii - product_qq;
    product_q <= product_iq + product_qi;
  end

  cfr_product_trunc u_product_trunc (
    .product_i    (product_i),
    .product_q    (product_q),
    .correction_i (correction_i),
    .correction_q (correction_q)
  );

endmodule
