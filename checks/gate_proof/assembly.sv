// Peak finder, scalar units and scalar selection with clock gates, against release 1.0 of the same modules.
// Both assemblies take the same free inputs, which change only on falling clock edges, and the clock may
// change in any solver step. The assertions are
// the outputs and an invariant: every register that both releases hold is equal, except that a gated
// scalar-unit stage needs to be equal only while it holds a candidate, and every select code that takes
// an element finds that element's candidate flag set.
module assembly_proof (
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

  // Gated assembly
  logic [31:0] new_key_even;
  logic [31:0] new_key_odd;
  logic        new_candidate_even;
  logic        new_candidate_odd;
  logic [3:0]  new_select_code;
  logic [7:0]  new_peak_columns;
  logic [1:0]  new_peak_found;
  logic [31:0] new_scalar_even;
  logic [31:0] new_scalar_odd;
  logic [31:0] new_peak0_scalar;
  logic [31:0] new_peak1_scalar;

  cfr_peak_finder u_new_finder (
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
    .select_code       (new_select_code),
    .peak_columns      (new_peak_columns),
    .peak_found        (new_peak_found)
  );

  cfr_scalar_unit u_new_even (
    .clock     (clock),
    .scan_en   (1'b0),
    .element   (pair_data[31:0]),
    .key       (new_key_even),
    .candidate (new_candidate_even),
    .threshold (threshold),
    .scalar    (new_scalar_even)
  );

  cfr_scalar_unit u_new_odd (
    .clock     (clock),
    .scan_en   (1'b0),
    .element   (pair_data[63:32]),
    .key       (new_key_odd),
    .candidate (new_candidate_odd),
    .threshold (threshold),
    .scalar    (new_scalar_odd)
  );

  cfr_scalar_select u_new_select (
    .clock        (clock),
    .scan_en      (1'b0),
    .select_code  (new_select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (new_scalar_even),
    .scalar_odd   (new_scalar_odd),
    .peak0_scalar (new_peak0_scalar),
    .peak1_scalar (new_peak1_scalar)
  );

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
  function automatic logic takes(input logic [3:0] code, input logic [1:0] element);
    return code[1:0] == element || code[3:2] == element;
  endfunction

  localparam logic [1:0] TAKE_EVEN = 2'd2;
  localparam logic [1:0] TAKE_ODD  = 2'd3;

  logic finder_equal;
  logic select_equal;
  logic even_equal;
  logic odd_equal;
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
                        u_new_finder.second_key == u_old_finder.second_key &&
                        u_new_finder.second_column == u_old_finder.second_column &&
                        u_new_finder.second_found == u_old_finder.second_found &&
                        new_select_code == old_select_code &&
                        new_candidate_even == (new_key_even != 32'd0) &&
                        new_candidate_odd == (new_key_odd != 32'd0);

  assign select_equal = u_new_select.code_stage[4] == u_old_select.code_stage[4] &&
                        u_new_select.code_stage[5] == u_old_select.code_stage[5] &&
                        u_new_select.code_stage[6] == u_old_select.code_stage[6] &&
                        u_new_select.code_stage[7] == u_old_select.code_stage[7] &&
                        u_new_select.code_stage[8] == u_old_select.code_stage[8] &&
                        u_new_select.tracked_first == u_old_select.tracked_first &&
                        u_new_select.tracked_second == u_old_select.tracked_second;

  // One scalar unit: the ungated stages always, a gated stage while its flag is set, and stage 8 while the
  // select code of stage 8 takes this element.
  `define UNIT_EQUAL(NEW, OLD, TAKE) \
    (NEW.element_stage[1] == OLD.element_stage[1] && \
     NEW.element_stage[2] == OLD.element_stage[2] && \
     (!NEW.candidate_stage[3] || (NEW.table_index == OLD.table_index && \
                                  NEW.fraction_stage3 == OLD.fraction_stage3 && \
                                  NEW.scale_stage3 == OLD.scale_stage3 && \
                                  NEW.element_stage[3] == OLD.element_stage[3])) && \
     (!NEW.candidate_stage[4] || (NEW.base == OLD.base && \
                                  NEW.step == OLD.step && \
                                  NEW.fraction == OLD.fraction && \
                                  NEW.scale_stage4 == OLD.scale_stage4 && \
                                  NEW.element_stage[4] == OLD.element_stage[4])) && \
     (!NEW.candidate_stage[5] || (NEW.root == OLD.root && \
                                  NEW.product_i == OLD.product_i && \
                                  NEW.product_q == OLD.product_q && \
                                  NEW.scale_stage5 == OLD.scale_stage5 && \
                                  NEW.element_stage[5] == OLD.element_stage[5])) && \
     (!NEW.candidate_stage[6] || (NEW.partial_high_i == OLD.partial_high_i && \
                                  NEW.partial_high_q == OLD.partial_high_q && \
                                  NEW.partial_low_i == OLD.partial_low_i && \
                                  NEW.partial_low_q == OLD.partial_low_q && \
                                  NEW.scale_stage6 == OLD.scale_stage6 && \
                                  NEW.element_stage[6] == OLD.element_stage[6])) && \
     (!NEW.candidate_stage[7] || (NEW.full_i == OLD.full_i && \
                                  NEW.full_q == OLD.full_q && \
                                  NEW.scale == OLD.scale && \
                                  NEW.element_stage[7] == OLD.element_stage[7])) && \
     (!takes(u_new_select.code_stage[8], TAKE) || (NEW.quotient_i == OLD.quotient_i && \
                                                    NEW.quotient_q == OLD.quotient_q && \
                                                    NEW.element_stage[8] == OLD.element_stage[8])))

  // A code that takes an element in stage k finds the element's flag set in stage k.
  `define FLAGS_AGREE(NEW, TAKE) \
    ((!takes(new_select_code, TAKE) || NEW.candidate_stage[3]) && \
     (!takes(u_new_select.code_stage[4], TAKE) || NEW.candidate_stage[4]) && \
     (!takes(u_new_select.code_stage[5], TAKE) || NEW.candidate_stage[5]) && \
     (!takes(u_new_select.code_stage[6], TAKE) || NEW.candidate_stage[6]) && \
     (!takes(u_new_select.code_stage[7], TAKE) || NEW.candidate_stage[7]))

  assign even_equal  = `UNIT_EQUAL(u_new_even, u_old_even, TAKE_EVEN);
  assign odd_equal   = `UNIT_EQUAL(u_new_odd, u_old_odd, TAKE_ODD);
  assign flags_agree = `FLAGS_AGREE(u_new_even, TAKE_EVEN) && `FLAGS_AGREE(u_new_odd, TAKE_ODD);

  assign outputs_equal = new_peak_columns == old_peak_columns &&
                         new_peak_found == old_peak_found &&
                         new_peak0_scalar == old_peak0_scalar &&
                         new_peak1_scalar == old_peak1_scalar;

  assign mismatch  = !outputs_equal;
  assign invariant = outputs_equal && finder_equal && select_equal && even_equal && odd_equal && flags_agree;

  // Start from any pair of states that meets the invariant, for example equal registers with each flag
  // made from its key. The invariant is assumed until the first rising edge and asserted in every step.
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
