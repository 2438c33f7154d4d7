// Rounding-set rows for both benches, whose modules declare rounding_op, set_column, set_scalar and the limits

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

// Sum of both peaks' subtracted values in one component of row e
function automatic longint row_correction(input int set, input int e, input bit q_part, input bit rounding);
  longint d;
  d = 0;
  for (int k = 0; k < 2; k++)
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
