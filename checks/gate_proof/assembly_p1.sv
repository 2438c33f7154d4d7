// One-peak peak finder, its one scalar unit and selection, wired as in the one-peak pass, against release 1.0
// with both scalar units, on peak 0. A shadow pipeline carries the unit's choice of element from stage 3 to
// stage 8, and a stage of the one unit must equal that stage of the release 1.0 unit of the chosen element
// while it holds a candidate.
module assembly_p1_proof (
  input  logic        clock,
  input  logic [63:0] free_pair_data,
  input  logic [31:0] free_threshold_squared,
  input  logic [15:0] free_threshold,
  input  logic        free_stage2_valid,
  input  logic        free_stage2_first,
  input  logic [2:0]  free_stage2_pair,
  input  logic        free_stage3_last,
  input  logic        free_stage8_valid,
  input  logic        free_stage8_first,
  input  logic        free_stage9_last,
  output logic        mismatch
);

  // Inputs, held over each rising edge
  logic [63:0] pair_data;
  logic [31:0] threshold_squared;
  logic [15:0] threshold;
  logic        stage2_valid;
  logic        stage2_first;
  logic [2:0]  stage2_pair;
  logic        stage3_last;
  logic        stage8_valid;
  logic        stage8_first;
  logic        stage9_last;

  always_ff @(negedge clock) begin
    pair_data         <= free_pair_data;
    threshold_squared <= free_threshold_squared;
    threshold         <= free_threshold;
    stage2_valid      <= free_stage2_valid;
    stage2_first      <= free_stage2_first;
    stage2_pair       <= free_stage2_pair;
    stage3_last       <= free_stage3_last;
    stage8_valid      <= free_stage8_valid;
    stage8_first      <= free_stage8_first;
    stage9_last       <= free_stage9_last;
  end

  // One-peak assembly
  logic [31:0] new_key_even;
  logic [31:0] new_key_odd;
  logic        new_candidate_even;
  logic        new_candidate_odd;
  logic        new_odd_larger;
  logic [3:0]  new_select_code;
  logic [7:0]  new_peak_columns;
  logic [1:0]  new_peak_found;
  logic [31:0] new_scalar;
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

  cfr_scalar_unit #(
    .CHOOSE (1'b1)
  ) u_new_unit (
    .clock       (clock),
    .scan_en     (1'b0),
    .element     (pair_data[31:0]),
    .element_odd (pair_data[63:32]),
    .take_odd    (new_odd_larger),
    .key         (new_odd_larger ? new_key_odd : new_key_even),
    .candidate   (new_candidate_even | new_candidate_odd),
    .threshold   (threshold),
    .scalar      (new_scalar)
  );

  cfr_scalar_select #(
    .PEAKS (1)
  ) u_new_select (
    .clock        (clock),
    .scan_en      (1'b0),
    .select_code  (new_select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (new_scalar),
    .scalar_odd   (new_scalar),
    .peak0_scalar (new_peak0_scalar),
    .peak1_scalar (new_peak1_scalar)
  );

  // Choice of the one unit, from stage 3 to stage 8
  logic [8:3] take_odd_stage;

  always_ff @(posedge clock) begin
    take_odd_stage <= {take_odd_stage[7:3], new_odd_larger};
  end

  // Release 1.0 assembly
  logic [31:0] old_key_even;
  logic [31:0] old_key_odd;
  logic [3:0]  old_select_code;
  logic [7:0]  old_peak_columns;
  logic [1:0]  old_peak_found;
  logic [31:0] old_scalar_even;
  logic [31:0] old_scalar_odd;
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

  release_scalar_unit u_old_even (
    .clock     (clock),
    .element   (pair_data[31:0]),
    .key       (old_key_even),
    .threshold (threshold),
    .scalar    (old_scalar_even)
  );

  release_scalar_unit u_old_odd (
    .clock     (clock),
    .element   (pair_data[63:32]),
    .key       (old_key_odd),
    .threshold (threshold),
    .scalar    (old_scalar_odd)
  );

  release_scalar_select u_old_select (
    .clock        (clock),
    .scan_en      (1'b0),
    .select_code  (old_select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (old_scalar_even),
    .scalar_odd   (old_scalar_odd),
    .peak0_scalar (old_peak0_scalar),
    .peak1_scalar (old_peak1_scalar)
  );

  // Invariant
  localparam logic [1:0] KEEP_SECOND = 2'd1;
  localparam logic [1:0] TAKE_EVEN   = 2'd2;
  localparam logic [1:0] TAKE_ODD    = 2'd3;

  function automatic logic takes(input logic [1:0] code);
    return code == TAKE_EVEN || code == TAKE_ODD;
  endfunction

  logic finder_equal;
  logic select_equal;
  logic codes_agree;
  logic unit_equal;
  logic flags_agree;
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

  // A register of the one unit against the release 1.0 unit that its stage chose
  `define MATCHES(STAGE, NAME) \
    (u_new_unit.NAME == (take_odd_stage[STAGE] ? u_old_odd.NAME : u_old_even.NAME))

  // The ungated stages always, a gated stage while its flag is set, and stage 8 while the first slot's code
  // of stage 8 takes an element.
  assign unit_equal =
    u_new_unit.element_stage[1] == u_old_even.element_stage[1] &&
    u_new_unit.element_stage[2] == u_old_even.element_stage[2] &&
    u_new_unit.g_choose.odd_stage[1] == u_old_odd.element_stage[1] &&
    u_new_unit.g_choose.odd_stage[2] == u_old_odd.element_stage[2] &&
    (!u_new_unit.candidate_stage[3] || (`MATCHES(3, table_index) &&
                                        `MATCHES(3, fraction_stage3) &&
                                        `MATCHES(3, scale_stage3) &&
                                        `MATCHES(3, element_stage[3]))) &&
    (!u_new_unit.candidate_stage[4] || (`MATCHES(4, base) &&
                                        `MATCHES(4, step) &&
                                        `MATCHES(4, fraction) &&
                                        `MATCHES(4, scale_stage4) &&
                                        `MATCHES(4, element_stage[4]))) &&
    (!u_new_unit.candidate_stage[5] || (`MATCHES(5, root) &&
                                        `MATCHES(5, product_i) &&
                                        `MATCHES(5, product_q) &&
                                        `MATCHES(5, scale_stage5) &&
                                        `MATCHES(5, element_stage[5]))) &&
    (!u_new_unit.candidate_stage[6] || (`MATCHES(6, partial_high_i) &&
                                        `MATCHES(6, partial_high_q) &&
                                        `MATCHES(6, partial_low_i) &&
                                        `MATCHES(6, partial_low_q) &&
                                        `MATCHES(6, scale_stage6) &&
                                        `MATCHES(6, element_stage[6]))) &&
    (!u_new_unit.candidate_stage[7] || (`MATCHES(7, full_i) &&
                                        `MATCHES(7, full_q) &&
                                        `MATCHES(7, scale) &&
                                        `MATCHES(7, element_stage[7]))) &&
    (!takes(u_new_select.code_stage[8][1:0]) || (`MATCHES(8, quotient_i) &&
                                                 `MATCHES(8, quotient_q) &&
                                                 `MATCHES(8, element_stage[8])));

  // A first-slot code that takes an element in stage k finds the unit's flag set in stage k.
  assign flags_agree = (!takes(new_select_code[1:0]) || u_new_unit.candidate_stage[3]) &&
                       (!takes(u_new_select.code_stage[4][1:0]) || u_new_unit.candidate_stage[4]) &&
                       (!takes(u_new_select.code_stage[5][1:0]) || u_new_unit.candidate_stage[5]) &&
                       (!takes(u_new_select.code_stage[6][1:0]) || u_new_unit.candidate_stage[6]) &&
                       (!takes(u_new_select.code_stage[7][1:0]) || u_new_unit.candidate_stage[7]);

  assign outputs_equal = new_peak_columns[3:0] == old_peak_columns[3:0] &&
                         new_peak_found[0] == old_peak_found[0] &&
                         new_peak0_scalar == old_peak0_scalar;

  assign mismatch  = !outputs_equal;
  assign invariant = outputs_equal && finder_equal && select_equal && codes_agree && unit_equal && flags_agree;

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
