// Crest-factor reduction pass: finds the two largest elements of each vector above the threshold and
// subtracts their clipping scalars times the matching operator columns from the delayed vector.
// The peak finder and the scalar units work on every pair as it arrives, and the read stage captures the
// vector's peaks, bank and scalars once, 14 and 17 cycles after pair 0. The operator columns are then read
// pair by pair, multiplied in four lanes and subtracted from the stream that the delay line holds back, so
// every pair leaves 22 cycles after it entered, whether it was corrected or not.
// The one-peak derivative is the same source with CFR_ONE_PEAK defined by its design description: the
// module is then named cfr_pass_p1, so that both products' views can stand in one library, and PEAKS is 1.
`ifdef CFR_ONE_PEAK
// The derivative's module stands in the file of the source that it is built from.
/* verilator lint_off DECLFILENAME */
module cfr_pass_p1 #(
/* verilator lint_on DECLFILENAME */
  parameter int PEAKS = 1
) (
`else
module cfr_pass #(
  parameter int PEAKS = 2
) (
`endif
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_hop,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_hop,
  output logic [63:0] out_data,
  input  logic        load_valid,
  input  logic        load_bank,
  input  logic [6:0]  load_addr,
  input  logic [47:0] load_data,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,
  input  logic [1:0]  cfg_bank_valid,
  output logic        stat_active_bank,
  output logic        stat_bypass,
  output logic        stat_malformed,
  output logic        stat_invalid_swap,
  output logic        stat_write_dropped,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Reset port register
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Framing and settings
  logic [63:0] pair_data;
  logic [31:0] threshold_squared;
  logic [15:0] threshold;
  logic        stage2_valid;
  logic        stage2_first;
  logic [2:0]  stage2_pair;
  logic        stage3_last;
  logic        stage6_last;
  logic        stage6_enable;
  logic        stage8_valid;
  logic        stage8_first;
  logic        stage9_last;
  logic        stage13_hop;
  logic        stage20_valid;
  logic        stage20_first;
  logic        stage20_hop;

  cfr_framing u_framing (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_hop            (in_hop),
    .in_data           (in_data),
    .cfg_enable        (cfg_enable),
    .cfg_threshold     (cfg_threshold),
    .pair_data         (pair_data),
    .threshold_squared (threshold_squared),
    .threshold         (threshold),
    .stage2_valid      (stage2_valid),
    .stage2_first      (stage2_first),
    .stage2_pair       (stage2_pair),
    .stage3_last       (stage3_last),
    .stage6_last       (stage6_last),
    .stage6_enable     (stage6_enable),
    .stage8_valid      (stage8_valid),
    .stage8_first      (stage8_first),
    .stage9_last       (stage9_last),
    .stage13_hop       (stage13_hop),
    .stage20_valid     (stage20_valid),
    .stage20_first     (stage20_first),
    .stage20_hop       (stage20_hop)
  );

  // Peak finder
  logic [31:0] key_even;
  logic [31:0] key_odd;
  logic        candidate_even;
  logic        candidate_odd;
  logic        odd_larger;
  logic [3:0]  select_code;
  logic [7:0]  peak_columns;
  logic [1:0]  peak_found;

  cfr_peak_finder #(
    .PEAKS (PEAKS)
  ) u_peak_finder (
    .clock             (core_clk),
    .scan_en           (scan_en),
    .pair_data         (pair_data),
    .threshold_squared (threshold_squared),
    .stage2_valid      (stage2_valid),
    .stage2_first      (stage2_first),
    .stage2_pair       (stage2_pair),
    .stage3_last       (stage3_last),
    .key_even          (key_even),
    .key_odd           (key_odd),
    .candidate_even    (candidate_even),
    .candidate_odd     (candidate_odd),
    .odd_larger        (odd_larger),
    .select_code       (select_code),
    .peak_columns      (peak_columns),
    .peak_found        (peak_found)
  );

  // Scalars of both elements
  // With one peak the even unit takes the larger candidate of each pair, which is the only element of the
  // pair that the first slot can take, and nothing reads the odd unit, which synthesis then leaves out.
  logic [31:0] scalar_even;
  logic [31:0] scalar_odd;

  cfr_scalar_unit #(
    .CHOOSE (PEAKS == 1)
  ) u_scalar_even (
    .clock       (core_clk),
    .scan_en     (scan_en),
    .element     (pair_data[31:0]),
    .element_odd (pair_data[63:32]),
    .take_odd    (odd_larger),
    .key         (PEAKS == 1 && odd_larger ? key_odd : key_even),
    .candidate   (PEAKS == 1 ? candidate_even | candidate_odd : candidate_even),
    .threshold   (threshold),
    .scalar      (scalar_even)
  );

  cfr_scalar_unit u_scalar_odd (
    .clock       (core_clk),
    .scan_en     (scan_en),
    .element     (pair_data[63:32]),
    .element_odd (32'd0),
    .take_odd    (1'b0),
    .key         (key_odd),
    .candidate   (candidate_odd),
    .threshold   (threshold),
    .scalar      (scalar_odd)
  );

  // Peak scalars
  logic [31:0] peak_scalar [2];

  cfr_scalar_select #(
    .PEAKS (PEAKS)
  ) u_scalar_select (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .select_code  (select_code),
    .stage8_valid (stage8_valid),
    .stage8_first (stage8_first),
    .stage9_last  (stage9_last),
    .scalar_even  (scalar_even),
    .scalar_odd   (PEAKS == 1 ? scalar_even : scalar_odd),
    .peak0_scalar (peak_scalar[0]),
    .peak1_scalar (peak_scalar[1])
  );

  // Banks and operator reads
  logic [2*PEAKS-1:0]   ram_enable;
  logic [2*PEAKS-1:0]   ram_write;
  logic [14*PEAKS-1:0]  ram_address;
  logic [63:0]          ram_write_data;
  logic [128*PEAKS-1:0] ram_read_data;
  logic [48*PEAKS-1:0]  coefficient;
  logic [PEAKS-1:0]     stage18_enable;
  logic [PEAKS-1:0]     stage19_enable;
  logic                 stage19_apply;
  logic                 stage20_window;

  cfr_bank_control #(
    .PEAKS (PEAKS)
  ) u_bank_control (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_bank_valid     (cfg_bank_valid),
    .stage6_last        (stage6_last),
    .stage6_enable      (stage6_enable),
    .stage9_last        (stage9_last),
    .stage13_hop        (stage13_hop),
    .peak_columns       (peak_columns),
    .peak_found         (peak_found),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data),
    .coefficient        (coefficient),
    .stage18_enable     (stage18_enable),
    .stage19_enable     (stage19_enable),
    .stage19_apply      (stage19_apply),
    .stage20_window     (stage20_window),
    .stat_active_bank   (stat_active_bank),
    .stat_bypass        (stat_bypass),
    .stat_invalid_swap  (stat_invalid_swap),
    .stat_write_dropped (stat_write_dropped)
  );

  // Operator macros and lanes of each peak
  logic [76*PEAKS-1:0] corrections;

  for (genvar peak = 0; peak < PEAKS; peak++) begin : g_peak
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      cfr_op_ram u_op_ram (
        .clk     (core_clk),
        .ce_in   (ram_enable[2*peak + bank]),
        .we_in   (ram_write[2*peak + bank]),
        .addr_in (ram_address[14*peak + 7*bank +: 7]),
        .wd_in   (ram_write_data),
        .rd_out  (ram_read_data[128*peak + 64*bank +: 64])
      );
    end

    // Both lanes of a peak share its gates. Products change only in the two cycles after its read
    // register loads, and the rounding revision keeps bit 9 of the products behind the same stage-19 gate.
    logic product_clock;
    logic sum_clock;

    cfr_clock_gate u_product_gate (
      .clock       (core_clk),
      .enable      (stage18_enable[peak]),
      .test_enable (scan_en),
      .gated_clock (product_clock)
    );

    cfr_clock_gate u_sum_gate (
      .clock       (core_clk),
      .enable      (stage19_enable[peak]),
      .test_enable (scan_en),
      .gated_clock (sum_clock)
    );

    for (genvar element = 0; element < 2; element++) begin : g_lane
      cfr_lane u_lane (
        .product_clock (product_clock),
        .sum_clock     (sum_clock),
        .coefficient   (coefficient[48*peak + 24*element +: 24]),
        .scalar        (peak_scalar[peak]),
        .correction_i  (corrections[38*(2*peak + element) +: 19]),
        .correction_q  (corrections[38*(2*peak + element) + 19 +: 19])
      );
    end
  end

  // Delay line
  logic [63:0] delayed_data;

  cfr_delay_line u_delay_line (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .pair_data    (pair_data),
    .delayed_data (delayed_data)
  );

  // Subtract, saturate and the out_ registers
  cfr_output_stage #(
    .PEAKS (PEAKS)
  ) u_output_stage (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .delayed_data   (delayed_data),
    .corrections    (corrections),
    .stage19_apply  (stage19_apply),
    .stage20_valid  (stage20_valid),
    .stage20_first  (stage20_first),
    .stage20_hop    (stage20_hop),
    .stage20_window (stage20_window),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_hop        (out_hop),
    .out_data       (out_data),
    .stat_malformed (stat_malformed)
  );

endmodule
