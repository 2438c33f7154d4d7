// One-peak peak finder and scalar selection against release 1.0, on peak 0. The one-peak selection takes a
// single scalar for both elements, the free scalar of the element that the finder's odd_larger chose, which
// a shadow pipeline carries to stage 8. Release 1.0 takes both free scalars.
module finder_select_p1_proof (
  input  logic        clock,
  input  logic [63:0] free_pair_data,
  input  logic [31:0] free_threshold_squared,
  input  logic        free_stage2_valid,
  input  logic        free_stage2_first,
  input  logic [2:0]  free_stage2_pair,
  input  logic        free_stage3_last,
  input  logic        free_stage8_valid,
  input  logic        free_stage8_first,
  input  logic        free_stage9_last,
  input  logic [31:0] free_scalar_even,
  input  logic [31:0] free_scalar_odd,
  output logic        mismatch
);

  // Inputs, held over each rising edge
  logic [63:0] pair_data;
  logic [31:0] threshold_squared;
  logic        stage2_valid;
  logic        stage2_first;
  logic [2:0]  stage2_pair;
  logic        stage3_last;
  logic        stage8_valid;
  logic        stage8_first;
  logic        stage9_last;
  logic [31:0] scalar_even;
  logic [31:0] scalar_odd;

  always_ff @(negedge clock) begin
    pair_data         <= free_pair_data;
    threshold_squared <= free_threshold_squared;
    stage2_valid      <= free_stage2_valid;
    stage2_first      <= free_stage2_first;
    stage2_pair       <= free_stage2_pair;
    stage3_last       <= free_stage3_last;
    stage8_valid      <= free_stage8_valid;
    stage8_first      <= free_stage8_first;
    stage9_last       <= free_stage9_last;
    scalar_even       <= free_scalar_even;
    scalar_odd        <= free_scalar_odd;
  end

  // One-peak finder and selection
  logic [31:0] new_key_even;
  logic [31:0] new_key_odd;
  logic        new_candidate_even;
  logic        new_candidate_odd;
  logic        new_odd_larger;
  logic [3:0]  new_select_code;
  logic [7:0]  new_peak_columns;
  logic [1:0]  new_peak_found;
  logic [31:0] new_peak0_scalar;
  logic [31:0] new_peak1_scalar;

  cfr_peak_finder #(
    .PEAKS (1)
  ) u_new_finder (
    .clock             (clock),
    .scan_en           (1'b0),
    .pair_data         (pair_data),
    .threshold_squared (threshold_squared),
    .stage2_valid      (stage2_valid),
    .stage2_first      (stage2_first),
    .stage2_pair       (stage2_pair),
    .stage3_last       (stage3_last),
    .key_even          (new_key_even),
    .key_odd           (new_key_odd),
    .candidate_even    (new_candidate_even),
    .candidate_odd     (new_candidate_odd),
    .odd_larger        (new_odd_larger),
    .select_code       (new_select_code),
    .peak_columns      (new_peak_columns),
    .peak_found        (new_peak_found)
  );

  // Choice of the one scalar unit, from stage 3 to stage 8
  logic [8:3]  take_odd_stage;
  logic [31:0] chosen_scalar;

  always_ff @(posedge clock) begin
    take_odd_stage <= {take_odd_stage[7:3], new_odd_larger};
  end

  assign chosen_scalar = take_odd_stage[8] ? scalar_odd : scalar_even;

  cfr_scalar_select #(
    .PEAKS (1)
  ) u_new_select (
    .clock        (clock),
    .scan_en      (1'b0),
    .select_code  (new_select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (chosen_scalar),
    .scalar_odd   (chosen_scalar),
    .peak0_scalar (new_peak0_scalar),
    .peak1_scalar (new_peak1_scalar)
  );

  // Release 1.0
  logic [31:0] old_key_even;
  logic [31:0] old_key_odd;
  logic [3:0]  old_select_code;
  logic [7:0]  old_peak_columns;
  logic [1:0]  old_peak_found;
  logic [31:0] old_peak0_scalar;
  logic [31:0] old_peak1_scalar;

  release_peak_finder u_old_finder (
    .clock             (clock),
    .pair_data         (pair_data),
    .threshold_squared (threshold_squared),
    .stage2_valid      (stage2_valid),
    .stage2_first      (stage2_first),
    .stage2_pair       (stage2_pair),
    .stage3_last       (stage3_last),
    .key_even          (old_key_even),
    .key_odd           (old_key_odd),
    .select_code       (old_select_code),
    .peak_columns      (old_peak_columns),
    .peak_found        (old_peak_found)
  );

  release_scalar_select u_old_select (
    .clock        (clock),
    .scan_en      (1'b0),
    .select_code  (old_select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (scalar_even),
    .scalar_odd   (scalar_odd),
    .peak0_scalar (old_peak0_scalar),
    .peak1_scalar (old_peak1_scalar)
  );

  // Invariant
  localparam logic [1:0] KEEP_SECOND = 2'd1;
  localparam logic [1:0] TAKE_EVEN   = 2'd2;
  localparam logic [1:0] TAKE_ODD    = 2'd3;

  logic finder_equal;
  logic select_equal;
  logic codes_agree;
  logic outputs_equal;
  logic invariant;

  assign finder_equal = u_new_finder.square_even_i == u_old_finder.square_even_i &&
                        u_new_finder.square_even_q == u_old_finder.square_even_q &&
                        u_new_finder.square_odd_i == u_old_finder.square_odd_i &&
                        u_new_finder.square_odd_q == u_old_finder.square_odd_q &&
                        new_key_even == old_key_even &&
                        new_key_odd == old_key_odd &&
                        u_new_finder.first_key == u_old_finder.first_key &&
                        u_new_finder.first_column == u_old_finder.first_column &&
                        u_new_finder.first_found == u_old_finder.first_found &&
                        new_select_code[1:0] == old_select_code[1:0] &&
                        new_candidate_even == (new_key_even != 32'd0) &&
                        new_candidate_odd == (new_key_odd != 32'd0) &&
                        new_odd_larger == (new_key_odd > new_key_even);

  assign select_equal = u_new_select.code_stage[4][1:0] == u_old_select.code_stage[4][1:0] &&
                        u_new_select.code_stage[5][1:0] == u_old_select.code_stage[5][1:0] &&
                        u_new_select.code_stage[6][1:0] == u_old_select.code_stage[6][1:0] &&
                        u_new_select.code_stage[7][1:0] == u_old_select.code_stage[7][1:0] &&
                        u_new_select.code_stage[8][1:0] == u_old_select.code_stage[8][1:0] &&
                        u_new_select.tracked_first == u_old_select.tracked_first;

  // The first slot never keeps the second, and takes the odd element exactly when the unit chose it.
  `define CODE_AGREES(CODE, TAKE_ODD_FLAG) \
    (CODE != KEEP_SECOND && (CODE != TAKE_EVEN || !TAKE_ODD_FLAG) && (CODE != TAKE_ODD || TAKE_ODD_FLAG))

  assign codes_agree = `CODE_AGREES(new_select_code[1:0], take_odd_stage[3]) &&
                       `CODE_AGREES(u_new_select.code_stage[4][1:0], take_odd_stage[4]) &&
                       `CODE_AGREES(u_new_select.code_stage[5][1:0], take_odd_stage[5]) &&
                       `CODE_AGREES(u_new_select.code_stage[6][1:0], take_odd_stage[6]) &&
                       `CODE_AGREES(u_new_select.code_stage[7][1:0], take_odd_stage[7]) &&
                       `CODE_AGREES(u_new_select.code_stage[8][1:0], take_odd_stage[8]);

  assign outputs_equal = new_peak_columns[3:0] == old_peak_columns[3:0] &&
                         new_peak_found[0] == old_peak_found[0] &&
                         new_peak0_scalar == old_peak0_scalar;

  assign mismatch  = !outputs_equal;
  assign invariant = outputs_equal && finder_equal && select_equal && codes_agree;

  // Start from any pair of states that meets the invariant. The invariant is assumed until the first rising
  // edge and asserted in every step.
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (invariant);
    assert (outputs_equal);
    assert (invariant);
  end

endmodule
