// Rounding-set rows and aims for both benches, whose modules declare PEAKS, rounding_op, set_column,
// set_scalar, rounding_threshold, odd_scalar, the aim counts and the limits

function automatic longint inverse_1024(input longint value);
  // The searches stay loops, because unrolled they made the bench slow to compile
  /*verilator unroll_disable*/
  for (longint i = 1; i < 1024; i += 2)
    if (((value * i) & 1023) == 1)
      return i;
  return 0;
endfunction

function automatic longint lane_product(input logic [23:0] a, input logic [31:0] c, input bit q_part);
  longint a_i;
  longint a_q;
  a_i = longint'($signed(a[11:0]));
  a_q = longint'($signed(a[23:12]));
  if (q_part)
    return a_i * imag_part(c) + a_q * real_part(c);
  return a_i * real_part(c) - a_q * imag_part(c);
endfunction

function automatic void put_coefficient(input int row, input int column, input logic [23:0] a);
  rounding_op[{column[3:0], row[3:1]}][(row % 2) * 24 +: 24] = a;
endfunction

// Read in place, because a copy of the whole operator at every call made the bench slow to compile
function automatic logic [23:0] get_coefficient(input int row, input int column);
  return rounding_op[{column[3:0], row[3:1]}][(row % 2) * 24 +: 24];
endfunction

// Sum of the peaks' subtracted values in one component of row e
function automatic longint row_correction(input int set, input int e, input bit q_part, input bit rounding);
  longint d;
  d = 0;
  for (int k = 0; k < PEAKS; k++)
    d += lane_product_shift(lane_product(get_coefficient(e, set_column[set][k]), set_scalar[set][k], q_part),
                            rounding);
  return d;
endfunction

function automatic bit row_fits(input int set, input int e);
  longint d;
  for (int q = 0; q < 2; q++)
    for (int r = 0; r < 2; r++) begin
      d = row_correction(set, e, q, r);
      if (d < 0)
        d = -d;
      if (d + SPREAD > CENTER_LIMIT)
        return 1'b0;
    end
  return 1'b1;
endfunction

// Peak whose clipping scalar at the rounding threshold has odd components
function automatic logic [31:0] odd_peak();
  logic [31:0] peak;
  logic [31:0] c;
  do begin
    peak = odd_scalar();
    c = clip_scalar(peak, rounding_threshold);
  end while (!(c[0] && c[16]));
  return peak;
endfunction

// Peak columns of the sets, every column once, no aims yet and T = 0
function automatic void start_rounding_sets();
  int columns [SETS * 2];
  columns = '{3, 12, 0, 9, 6, 15, 10, 5, 13, 2, 7, 8};
  for (int set = 0; set < SETS; set++)
    for (int k = 0; k < 2; k++)
      set_column[set][k] = columns[2 * set + k];
  clear_rounding_aims();
  rounding_threshold = 16'd0;
endfunction

function automatic void clear_rounding_aims();
  largest_rows = 0;
  for (int k = 0; k < 2; k++)
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++) begin
        for (int s = 0; s < 2; s++) begin
          tie_rows[k][p][q][s] = 0;
          for (int n = 0; n < 2; n++)
            near_rows[k][p][q][n][s] = 0;
        end
        for (int i = 0; i < $size(edge_rows, 3); i++)
          edge_rows[q][p][i] = 0;
      end
endfunction

// Fewest rows of one lane with a tie, with 511 or 513, and fewest sums at one edge value
function automatic void fewest_aims(output int fewest [3]);
  int half;
  // Each sign has half of the edge values
  half = $size(edge_rows, 3) / 2;
  fewest = '{1000000, 1000000, 1000000};
  for (int k = 0; k < PEAKS; k++)
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++)
        for (int s = 0; s < 2; s++) begin
          fewest[0] = (tie_rows[k][p][q][s] < fewest[0]) ? tie_rows[k][p][q][s] : fewest[0];
          for (int n = 0; n < 2; n++)
            fewest[1] = (near_rows[k][p][q][n][s] < fewest[1]) ? near_rows[k][p][q][n][s] : fewest[1];
          for (int i = 0; i < half; i++)
            fewest[2] = (edge_rows[q][p][half * s + i] < fewest[2]) ? edge_rows[q][p][half * s + i] : fewest[2];
        end
endfunction
