// Bit-exact reference model of the pass arithmetic, input gain and output rounding
package cfr_model_pkg;

  typedef logic [63:0] vector_t [8];
  typedef logic [47:0] operator_t [128];

  localparam int ELEMENTS = 16;

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Element e of a vector as {Q, I}
  function automatic logic [31:0] element_of(input vector_t x, input int e);
    return x[e / 2][(e % 2) * 32 +: 32];
  endfunction

  function automatic longint real_part(input logic [31:0] x);
    return longint'($signed(x[15:0]));
  endfunction

  function automatic longint imag_part(input logic [31:0] x);
    return longint'($signed(x[31:16]));
  endfunction

  function automatic logic [31:0] magnitude(input logic [31:0] x);
    longint i_part;
    longint q_part;
    longint sum;
    i_part = real_part(x);
    q_part = imag_part(x);
    sum = i_part * i_part + q_part * q_part;
    return sum[31:0];
  endfunction

  function automatic logic [31:0] threshold_square(input logic [15:0] t);
    longint unsigned square;
    square = longint'(t) * longint'(t);
    return square[31:0];
  endfunction

  // R[i] = floor(2^18 / sqrt(i) + 0.5), found as the largest R with (2R - 1)^2 * i <= 2^38
  function automatic int unsigned rsqrt_entry(input int i);
    /* verilator no_inline_task */
    longint unsigned low;
    longint unsigned high;
    longint unsigned middle;
    longint unsigned odd;
    low = 1;
    high = 64'd1 << 18;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      odd = 2 * middle - 1;
      if (odd * odd * longint'(i) <= (64'd1 << 38))
        low = middle;
      else
        high = middle - 1;
    end
    return int'(low);
  endfunction

  // r approximates 2^(16+k) / sqrt(m). m = 0 gives r = 0 and k = 0, which leave c = 0.
  function automatic void reciprocal_sqrt(input logic [31:0] m, output int unsigned r, output int k);
    /* verilator no_inline_task */
    int zeros;
    int shift;
    logic [31:0] normalized;
    int index;
    int unsigned fraction;
    int unsigned entry;
    int unsigned next_entry;
    r = 0;
    k = 0;
    if (m == 0)
      return;
    zeros = 0;
    while (m[31 - zeros] == 1'b0)
      zeros++;
    shift = zeros - (zeros % 2);
    normalized = m << shift;
    k = 15 - shift / 2;
    index = int'(normalized[31:26]);
    fraction = int'(normalized[25:16]);
    entry = rsqrt_entry(index);
    next_entry = rsqrt_entry(index + 1);
    r = entry - (((entry - next_entry) * fraction) >> 10);
  endfunction

  function automatic logic [15:0] clip_component(input longint v, input logic [15:0] t,
      input int unsigned r, input int k);
    longint product;
    longint scaled;
    longint correction;
    product = longint'(t) * v;
    scaled = product * longint'(r);
    correction = (scaled + (64'sd1 <<< (15 + k))) >>> (16 + k);
    return sat16(v - correction);
  endfunction

  // Clipping scalar c of one element {Q, I}
  function automatic logic [31:0] clip_scalar(input logic [31:0] x, input logic [15:0] t);
    /* verilator no_inline_task */
    int unsigned r;
    int k;
    reciprocal_sqrt(magnitude(x), r, k);
    return {clip_component(imag_part(x), t, r, k), clip_component(real_part(x), t, r, k)};
  endfunction

  // Peaks ordered by magnitude, ties to the lower element index. exists[k] = 0 for a missing peak.
  function automatic void find_peaks(input vector_t x, input logic [15:0] t, input int peaks,
      output int column0, output bit exists0, output int column1, output bit exists1);
    /* verilator no_inline_task */
    logic [31:0] limit;
    logic [31:0] best0;
    logic [31:0] best1;
    logic [31:0] m;
    limit = threshold_square(t);
    column0 = 0;
    column1 = 0;
    exists0 = 1'b0;
    exists1 = 1'b0;
    best0 = 0;
    best1 = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      m = magnitude(element_of(x, e));
      if (m > limit) begin
        if (!exists0 || m > best0) begin
          column1 = column0;
          exists1 = exists0;
          best1 = best0;
          column0 = e;
          exists0 = 1'b1;
          best0 = m;
        end else if (!exists1 || m > best1) begin
          column1 = e;
          exists1 = 1'b1;
          best1 = m;
        end
      end
    end
    if (peaks < 2)
      exists1 = 1'b0;
  endfunction

  // Operator coefficient P[row][column] as {Q, I}, 12 bits each
  function automatic logic [23:0] coefficient(input operator_t op, input int row, input int column);
    logic [6:0] address;
    address = {column[3:0], row[3:1]};
    return op[address][(row % 2) * 24 +: 24];
  endfunction

  function automatic longint lane_product_shift(input longint product, input bit round_eco);
    if (round_eco)
      return (product + 512) >>> 10;
    return product >>> 10;
  endfunction

  // Correction of one vector, applied unconditionally
  function automatic void pass_vector(input vector_t x, input logic [15:0] t, input operator_t op,
      input int peaks, input bit round_eco, output vector_t y);
    /* verilator no_inline_task */
    int column [2];
    bit exists [2];
    logic [31:0] scalar [2];
    logic [31:0] sample;
    logic [23:0] a;
    longint a_i;
    longint a_q;
    longint c_i;
    longint c_q;
    longint out_i;
    longint out_q;

    find_peaks(x, t, peaks, column[0], exists[0], column[1], exists[1]);
    for (int k = 0; k < 2; k++)
      scalar[k] = exists[k] ? clip_scalar(element_of(x, column[k]), t) : 32'd0;

    for (int e = 0; e < ELEMENTS; e++) begin
      sample = element_of(x, e);
      out_i = real_part(sample);
      out_q = imag_part(sample);
      for (int k = 0; k < 2; k++) begin
        if (exists[k]) begin
          a = coefficient(op, e, column[k]);
          a_i = longint'($signed(a[11:0]));
          a_q = longint'($signed(a[23:12]));
          c_i = real_part(scalar[k]);
          c_q = imag_part(scalar[k]);
          out_i -= lane_product_shift(a_i * c_i - a_q * c_q, round_eco);
          out_q -= lane_product_shift(a_i * c_q + a_q * c_i, round_eco);
        end
      end
      y[e / 2][(e % 2) * 32 +: 32] = {sat16(out_q), sat16(out_i)};
    end
  endfunction

  // Input gain, G with 14 fraction bits
  function automatic logic [63:0] gain_pair(input logic [63:0] x, input logic [15:0] g);
    /* verilator no_inline_task */
    logic [63:0] y;
    longint v;
    for (int lane = 0; lane < 4; lane++) begin
      v = longint'($signed(x[lane * 16 +: 16]));
      y[lane * 16 +: 16] = sat16((v * longint'(g) + 8192) >>> 14);
    end
    return y;
  endfunction

  // Rounding to the 14-bit DAC word, clamped so that full scale can't wrap
  function automatic logic [55:0] dac_pair(input logic [63:0] x);
    /* verilator no_inline_task */
    logic [55:0] y;
    longint v;
    longint d;
    for (int lane = 0; lane < 4; lane++) begin
      v = longint'($signed(x[lane * 16 +: 16]));
      d = (v + 2) >>> 2;
      if (d > 8191)
        d = 8191;
      if (d < -8192)
        d = -8192;
      y[lane * 14 +: 14] = d[13:0];
    end
    return y;
  endfunction

endpackage
