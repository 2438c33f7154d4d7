// Squared magnitudes, threshold compare and the running top two of a vector.
// Each element's squared magnitude is formed in two stages and compared with T squared, and an element
// that is not a candidate gets the key zero, so one unsigned compare both orders the candidates and drops
// the rest. The running top two take the larger key and, between equal keys, the earlier element. A
// select code tells the scalar selection which entry each slot took, so it can repeat the choice later on
// the finished scalars. With one peak the pair's larger candidate is also flagged for the one scalar unit.
module cfr_peak_finder #(
  parameter int PEAKS = 2
) (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [63:0] pair_data,
  input  logic [31:0] threshold_squared,
  input  logic        stage2_valid,
  input  logic        stage2_first,
  input  logic [2:0]  stage2_pair,
  input  logic        stage3_last,
  output logic [31:0] key_even,
  output logic [31:0] key_odd,
  output logic        candidate_even,
  output logic        candidate_odd,
  output logic        odd_larger,
  output logic [3:0]  select_code,
  output logic [7:0]  peak_columns,
  output logic [1:0]  peak_found
);

  // Select codes, first slot in bits 1:0 and second slot in bits 3:2
  localparam logic [1:0] KEEP_FIRST  = 2'd0;
  localparam logic [1:0] KEEP_SECOND = 2'd1;
  localparam logic [1:0] TAKE_EVEN   = 2'd2;
  localparam logic [1:0] TAKE_ODD    = 2'd3;

  // Squares, stage 1
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;
  logic signed [15:0] odd_i;
  logic signed [15:0] odd_q;
  logic [31:0] square_even_i;
  logic [31:0] square_even_q;
  logic [31:0] square_odd_i;
  logic [31:0] square_odd_q;

  assign even_i = pair_data[15:0];
  assign even_q = pair_data[31:16];
  assign odd_i  = pair_data[47:32];
  assign odd_q  = pair_data[63:48];

  always_ff @(posedge clock) begin
    square_even_i <= even_i * even_i;
    square_even_q <= even_q * even_q;
    square_odd_i  <= odd_i * odd_i;
    square_odd_q  <= odd_q * odd_q;
  end

  // Magnitude keys and candidate flags, stage 2
  logic [31:0] magnitude_even;
  logic [31:0] magnitude_odd;
  logic        over_even;
  logic        over_odd;

  assign magnitude_even = square_even_i + square_even_q;
  assign magnitude_odd  = square_odd_i + square_odd_q;
  assign over_even      = magnitude_even > threshold_squared;
  assign over_odd       = magnitude_odd > threshold_squared;

  always_ff @(posedge clock) begin
    key_even       <= over_even ? magnitude_even : 32'd0;
    key_odd        <= over_odd ? magnitude_odd : 32'd0;
    candidate_even <= over_even;
    candidate_odd  <= over_odd;
  end

  // With one peak the scalar unit takes the odd element when it is the only candidate of the pair, or the
  // larger one. That is the element that the first slot can take in stage 3, where equal keys go to the even
  // element.
  if (PEAKS == 1) begin : g_one
    always_ff @(posedge clock) begin
      odd_larger <= over_odd & (~over_even | magnitude_odd > magnitude_even);
    end
  end else begin : g_two
    assign odd_larger = 1'b0;
  end

  // Running top two, stage 3
  logic [31:0] first_key;
  logic [3:0]  first_column;
  logic        first_found;
  logic [31:0] second_key;
  logic [3:0]  second_column;
  logic        second_found;

  logic [31:0] held_first_key;
  logic [31:0] held_second_key;
  logic        held_first_found;
  logic        held_second_found;
  logic        odd_wins;
  logic        even_over_first;
  logic        even_over_second;
  logic        odd_over_first;
  logic        odd_over_second;
  logic        top_over_first;
  logic        top_over_second;
  logic        low_over_first;
  logic [31:0] top_key;
  logic [31:0] low_key;
  logic [3:0]  top_column;
  logic [3:0]  low_column;
  logic [1:0]  top_code;
  logic [1:0]  low_code;

  logic [31:0] next_first_key;
  logic [3:0]  next_first_column;
  logic        next_first_found;
  logic [31:0] next_second_key;
  logic [3:0]  next_second_column;
  logic        next_second_found;
  logic [1:0]  first_code;
  logic [1:0]  second_code;

  always_comb begin
    held_first_key    = stage2_first ? 32'd0 : first_key;
    held_second_key   = stage2_first ? 32'd0 : second_key;
    held_first_found  = ~stage2_first & first_found;
    held_second_found = ~stage2_first & second_found;

    odd_wins         = key_odd > key_even;
    even_over_first  = key_even > held_first_key;
    even_over_second = key_even > held_second_key;
    odd_over_first   = key_odd > held_first_key;
    odd_over_second  = key_odd > held_second_key;

    top_over_first  = odd_wins ? odd_over_first : even_over_first;
    top_over_second = odd_wins ? odd_over_second : even_over_second;
    low_over_first  = odd_wins ? even_over_first : odd_over_first;
    top_key         = odd_wins ? key_odd : key_even;
    low_key         = odd_wins ? key_even : key_odd;
    top_column      = {stage2_pair, odd_wins};
    low_column      = {stage2_pair, ~odd_wins};
    top_code        = odd_wins ? TAKE_ODD : TAKE_EVEN;
    low_code        = odd_wins ? TAKE_EVEN : TAKE_ODD;

    if (top_over_first) begin
      next_first_key    = top_key;
      next_first_column = top_column;
      next_first_found  = 1'b1;
      first_code        = top_code;
      if (low_over_first) begin
        next_second_key    = low_key;
        next_second_column = low_column;
        next_second_found  = 1'b1;
        second_code        = low_code;
      end else begin
        next_second_key    = held_first_key;
        next_second_column = first_column;
        next_second_found  = held_first_found;
        second_code        = KEEP_FIRST;
      end
    end else begin
      next_first_key    = held_first_key;
      next_first_column = first_column;
      next_first_found  = held_first_found;
      first_code        = KEEP_FIRST;
      if (top_over_second) begin
        next_second_key    = top_key;
        next_second_column = top_column;
        next_second_found  = 1'b1;
        second_code        = top_code;
      end else begin
        next_second_key    = held_second_key;
        next_second_column = second_column;
        next_second_found  = held_second_found;
        second_code        = KEEP_SECOND;
      end
    end
  end

  // A pair with no candidate has both keys zero, which never beats a held key, so the top two can only
  // change at pair 0 or on a candidate. The gate's enable holds the valid flag as well.
  logic top_two_enable;
  logic top_two_clock;

  assign top_two_enable = stage2_valid & (stage2_first | candidate_even | candidate_odd);

  cfr_clock_gate u_top_two_gate (
    .clock       (clock),
    .enable      (top_two_enable),
    .test_enable (scan_en),
    .gated_clock (top_two_clock)
  );

  always_ff @(posedge top_two_clock) begin
    first_key     <= next_first_key;
    first_column  <= next_first_column;
    first_found   <= next_first_found;
    second_key    <= next_second_key;
    second_column <= next_second_column;
    second_found  <= next_second_found;
  end

  always_ff @(posedge clock) begin
    select_code <= {second_code, first_code};
  end

  // Result of the vector, held from stage 4 until the read stage takes it
  always_ff @(posedge clock) begin
    if (stage3_last) begin
      peak_columns <= {second_column, first_column};
      peak_found   <= {second_found, first_found};
    end
  end

endmodule
