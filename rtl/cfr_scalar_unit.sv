// Clipping scalar of one element, formed for every element while the vector arrives.
// We normalize the magnitude key by an even shift, interpolate the reciprocal square root from the table,
// form T v, and multiply it by the root in two 16-bit halves that the next stage adds. The rounding shift
// by 16+k is done as a shift by 15+k, an increment and a halving, which gives the same value. The quotient
// is clamped to 19 bits, which leaves the saturated scalar unchanged. Stages 3 to 8 load only for a
// candidate, each through a clock gate of its own. A non-candidate leaves the previous candidate's values in
// place, which is harmless because its key of zero never enters the top two and its scalar is never taken.
// With CHOOSE set, one unit serves both elements of a pair: the odd element runs beside the even one through
// stages 1 and 2, and stage 3 keeps the one that take_odd names, whose key and flag the inputs then carry.
module cfr_scalar_unit #(
  parameter bit CHOOSE = 1'b0
) (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [31:0] element,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] element_odd,
  input  logic        take_odd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] key,
  input  logic        candidate,
  input  logic [15:0] threshold,
  output logic [31:0] scalar
);

  // Candidate flags beside the element
  // The flags need no reset. They only decide whether data registers load, and each flag is made from the
  // same compare as its element's key and moves with it, so it is right for every element after the first
  // edge, whatever a reset did.
  logic [7:3] candidate_stage;

  always_ff @(posedge clock) begin
    candidate_stage <= {candidate_stage[6:3], candidate};
  end

  // Stage clocks
  logic [8:3] stage_enable;
  logic [8:3] stage_clock;

  assign stage_enable = {candidate_stage, candidate};

  for (genvar stage = 3; stage <= 8; stage++) begin : g_stage_gate
    cfr_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[stage])
    );
  end

  // Element on its way to the last stage
  // Stages 1 and 2 run before the candidate flag exists, and each later stage loads on its own stage clock.
  // The stages are a packed array, because an unpacked one loaded on several clocks is read as a memory.
  /* verilator lint_off MULTIDRIVEN */
  logic [8:1][31:0] element_stage;
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clock) begin
    element_stage[1] <= element;
    element_stage[2] <= element_stage[1];
  end

  logic [31:0] chosen_element;

  if (CHOOSE) begin : g_choose
    logic [2:1][31:0] odd_stage;

    always_ff @(posedge clock) begin
      odd_stage[1] <= element_odd;
      odd_stage[2] <= odd_stage[1];
    end

    assign chosen_element = take_odd ? odd_stage[2] : element_stage[2];
  end else begin : g_single
    assign chosen_element = element_stage[2];
  end

  // Normalization, stage 3
  // Each step keeps only the bits that can still reach the table index and fraction.
  logic         shift16;
  logic         shift8;
  logic         shift4;
  logic         shift2;
  logic [31:2]  after16;
  logic [31:10] after8;
  logic [31:14] after4;
  logic [31:16] normal;
  logic [5:0]   table_index;
  logic [9:0]   fraction_stage3;
  logic [3:0]   scale_stage3;

  assign shift16 = key[31:16] == 16'd0;
  assign after16 = shift16 ? {key[15:0], 14'd0} : key[31:2];
  assign shift8  = after16[31:24] == 8'd0;
  assign after8  = shift8 ? after16[23:2] : after16[31:10];
  assign shift4  = after8[31:28] == 4'd0;
  assign after4  = shift4 ? after8[27:10] : after8[31:14];
  assign shift2  = after4[31:30] == 2'd0;
  assign normal  = shift2 ? after4[29:14] : after4[31:16];

  // The scale k = 15 - s/2 is the complement of the four shift decisions.
  always_ff @(posedge stage_clock[3]) begin
    table_index      <= normal[31:26];
    fraction_stage3  <= normal[25:16];
    scale_stage3     <= ~{shift16, shift8, shift4, shift2};
    element_stage[3] <= chosen_element;
  end

  // Table, stage 4
  logic [16:0] table_base;
  logic [10:0] table_step;
  logic [16:0] base;
  logic [10:0] step;
  logic [9:0]  fraction;
  logic [3:0]  scale_stage4;

  cfr_rsqrt_table u_table (
    .index (table_index),
    .base  (table_base),
    .step  (table_step)
  );

  always_ff @(posedge stage_clock[4]) begin
    base             <= table_base;
    step             <= table_step;
    fraction         <= fraction_stage3;
    scale_stage4     <= scale_stage3;
    element_stage[4] <= element_stage[3];
  end

  // Interpolation and T v, stage 5
  logic [20:0]        slope;
  logic signed [16:0] threshold_signed;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic [16:0]        root;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [3:0]         scale_stage5;

  assign slope            = step * fraction;
  assign threshold_signed = {1'b0, threshold};
  assign value_i          = element_stage[4][15:0];
  assign value_q          = element_stage[4][31:16];

  always_ff @(posedge stage_clock[5]) begin
    root             <= base - 17'(slope >> 10);
    product_i        <= threshold_signed * value_i;
    product_q        <= threshold_signed * value_q;
    scale_stage5     <= scale_stage4;
    element_stage[5] <= element_stage[4];
  end

  // Product halves, stage 6
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;
  logic signed [17:0] root_signed;
  logic signed [31:0] partial_high_i;
  logic signed [31:0] partial_high_q;
  logic [31:0]        partial_low_i;
  logic [31:0]        partial_low_q;
  logic [3:0]         scale_stage6;

  assign high_i      = product_i[31:16];
  assign high_q      = product_q[31:16];
  assign root_signed = {1'b0, root};

  always_ff @(posedge stage_clock[6]) begin
    partial_high_i   <= high_i * root_signed;
    partial_high_q   <= high_q * root_signed;
    partial_low_i    <= product_i[15:0] * root;
    partial_low_q    <= product_q[15:0] * root;
    scale_stage6     <= scale_stage5;
    element_stage[6] <= element_stage[5];
  end

  // Full product q = (T v) r, stage 7
  logic signed [47:0] upper_i;
  logic signed [47:0] upper_q;
  logic signed [47:0] lower_i;
  logic signed [47:0] lower_q;
  logic signed [47:0] full_i;
  logic signed [47:0] full_q;
  logic [3:0]         scale;

  assign upper_i = {partial_high_i, 16'd0};
  assign upper_q = {partial_high_q, 16'd0};
  assign lower_i = {16'd0, partial_low_i};
  assign lower_q = {16'd0, partial_low_q};

  always_ff @(posedge stage_clock[7]) begin
    full_i           <= upper_i + lower_i;
    full_q           <= upper_q + lower_q;
    scale            <= scale_stage6;
    element_stage[7] <= element_stage[6];
  end

  // Rounding shift and clamp, stage 8
  function automatic logic signed [18:0] rounded_quotient(input logic signed [47:0] full, input logic [3:0] shift);
    logic signed [32:0] scaled;
    logic signed [18:0] clamped;
    logic signed [19:0] incremented;
    scaled = 33'(full >>> 15);
    scaled = scaled >>> shift;
    if (scaled > 33'sd262143)
      clamped = 19'sd262143;
    else if (scaled < -33'sd262144)
      clamped = -19'sd262144;
    else
      clamped = scaled[18:0];
    incremented = {clamped[18], clamped} + 20'sd1;
    return 19'(incremented >>> 1);
  endfunction

  logic signed [18:0] quotient_i;
  logic signed [18:0] quotient_q;

  always_ff @(posedge stage_clock[8]) begin
    quotient_i       <= rounded_quotient(full_i, scale);
    quotient_q       <= rounded_quotient(full_q, scale);
    element_stage[8] <= element_stage[7];
  end

  // Scalar c = sat16(v - y), used by the selection in stage 9
  function automatic logic [15:0] clipped(input logic [15:0] value, input logic signed [18:0] quotient);
    logic signed [19:0] difference;
    difference = {{4{value[15]}}, value} - {quotient[18], quotient};
    if (difference > 20'sd32767)
      return 16'h7fff;
    else if (difference < -20'sd32768)
      return 16'h8000;
    else
      return difference[15:0];
  endfunction

  assign scalar = {clipped(element_stage[8][31:16], quotient_q), clipped(element_stage[8][15:0], quotient_i)};

endmodule
