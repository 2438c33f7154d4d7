// Bank control, lane read register and the four lanes with their clock gates, against release 1.0.
// The macros' read data, the peak scalars and every control input are free and shared, and change only on
// falling clock edges. These gates are exact, so every register that both releases hold must be equal in
// every step. A closed gate must also find its registers at zero, which is what release 1.0 loads then.
// The release 1.0 lanes take the new read register. That is the same input, because the read registers
// of both releases are asserted equal, and it gives both releases' multipliers the same operands.
module lanes_proof (
  input  logic         clock,
  input  logic         free_reset_n,
  input  logic         free_load_valid,
  input  logic         free_load_bank,
  input  logic [6:0]   free_load_addr,
  input  logic [47:0]  free_load_data,
  input  logic [1:0]   free_cfg_bank_valid,
  input  logic         free_stage6_last,
  input  logic         free_stage6_enable,
  input  logic         free_stage9_last,
  input  logic         free_stage13_hop,
  input  logic [7:0]   free_peak_columns,
  input  logic [1:0]   free_peak_found,
  input  logic [255:0] free_ram_read_data,
  input  logic [31:0]  free_peak0_scalar,
  input  logic [31:0]  free_peak1_scalar,
  output logic         mismatch
);

  // Inputs, held over each rising edge
  logic         reset_n;
  logic         load_valid;
  logic         load_bank;
  logic [6:0]   load_addr;
  logic [47:0]  load_data;
  logic [1:0]   cfg_bank_valid;
  logic         stage6_last;
  logic         stage6_enable;
  logic         stage9_last;
  logic         stage13_hop;
  logic [7:0]   peak_columns;
  logic [1:0]   peak_found;
  logic [255:0] ram_read_data;
  logic [31:0]  peak_scalar [2];

  always_ff @(negedge clock) begin
    reset_n        <= free_reset_n;
    load_valid     <= free_load_valid;
    load_bank      <= free_load_bank;
    load_addr      <= free_load_addr;
    load_data      <= free_load_data;
    cfg_bank_valid <= free_cfg_bank_valid;
    stage6_last    <= free_stage6_last;
    stage6_enable  <= free_stage6_enable;
    stage9_last    <= free_stage9_last;
    stage13_hop    <= free_stage13_hop;
    peak_columns   <= free_peak_columns;
    peak_found     <= free_peak_found;
    ram_read_data  <= free_ram_read_data;
    peak_scalar[0] <= free_peak0_scalar;
    peak_scalar[1] <= free_peak1_scalar;
  end

  // Gated bank control and lanes, wired as in the pass
  logic [3:0]   new_ram_enable;
  logic [3:0]   new_ram_write;
  logic [27:0]  new_ram_address;
  logic [63:0]  new_ram_write_data;
  logic [95:0]  new_coefficient;
  logic [1:0]   new_stage18_enable;
  logic [1:0]   new_stage19_enable;
  logic         new_stage19_apply;
  logic         new_stage20_window;
  logic [3:0]   new_status;
  logic [151:0] new_corrections;

  cfr_bank_control #(
    .PEAKS (2)
  ) u_new_control (
    .clock              (clock),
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
    .ram_enable         (new_ram_enable),
    .ram_write          (new_ram_write),
    .ram_address        (new_ram_address),
    .ram_write_data     (new_ram_write_data),
    .ram_read_data      (ram_read_data),
    .coefficient        (new_coefficient),
    .stage18_enable     (new_stage18_enable),
    .stage19_enable     (new_stage19_enable),
    .stage19_apply      (new_stage19_apply),
    .stage20_window     (new_stage20_window),
    .stat_active_bank   (new_status[0]),
    .stat_bypass        (new_status[1]),
    .stat_invalid_swap  (new_status[2]),
    .stat_write_dropped (new_status[3])
  );

  for (genvar peak = 0; peak < 2; peak++) begin : g_new_peak
    logic product_clock;
    logic sum_clock;

    cfr_clock_gate u_product_gate (
      .clock       (clock),
      .enable      (new_stage18_enable[peak]),
      .test_enable (1'b0),
      .gated_clock (product_clock)
    );

    cfr_clock_gate u_sum_gate (
      .clock       (clock),
      .enable      (new_stage19_enable[peak]),
      .test_enable (1'b0),
      .gated_clock (sum_clock)
    );

    for (genvar element = 0; element < 2; element++) begin : g_lane
      cfr_lane u_lane (
        .product_clock (product_clock),
        .sum_clock     (sum_clock),
        .coefficient   (new_coefficient[48*peak + 24*element +: 24]),
        .scalar        (peak_scalar[peak]),
        .correction_i  (new_corrections[38*(2*peak + element) +: 19]),
        .correction_q  (new_corrections[38*(2*peak + element) + 19 +: 19])
      );
    end
  end

  // Release 1.0
  logic [3:0]   old_ram_enable;
  logic [3:0]   old_ram_write;
  logic [27:0]  old_ram_address;
  logic [63:0]  old_ram_write_data;
  logic [95:0]  old_coefficient;
  logic         old_stage19_apply;
  logic         old_stage20_window;
  logic [3:0]   old_status;
  logic [151:0] old_corrections;

  release_bank_control #(
    .PEAKS (2)
  ) u_old_control (
    .clock              (clock),
    .reset_n            (reset_n),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_bank_valid     (cfg_bank_valid),
    .stage6_last        (stage6_last),
    .stage6_enable      (stage6_enable),
    .stage13_hop        (stage13_hop),
    .peak_columns       (peak_columns),
    .peak_found         (peak_found),
    .ram_enable         (old_ram_enable),
    .ram_write          (old_ram_write),
    .ram_address        (old_ram_address),
    .ram_write_data     (old_ram_write_data),
    .ram_read_data      (ram_read_data),
    .coefficient        (old_coefficient),
    .stage19_apply      (old_stage19_apply),
    .stage20_window     (old_stage20_window),
    .stat_active_bank   (old_status[0]),
    .stat_bypass        (old_status[1]),
    .stat_invalid_swap  (old_status[2]),
    .stat_write_dropped (old_status[3])
  );

  for (genvar peak = 0; peak < 2; peak++) begin : g_old_peak
    for (genvar element = 0; element < 2; element++) begin : g_lane
      release_lane u_lane (
        .clock        (clock),
        .coefficient  (new_coefficient[48*peak + 24*element +: 24]),
        .scalar       (peak_scalar[peak]),
        .correction_i (old_corrections[38*(2*peak + element) +: 19]),
        .correction_q (old_corrections[38*(2*peak + element) + 19 +: 19])
      );
    end
  end

  // Invariant
  logic control_equal;
  logic outputs_equal;
  logic [3:0] lanes_equal;
  logic [3:0] lanes_idle;
  logic [1:0] coefficient_idle;
  logic invariant;

  assign control_equal = u_new_control.load_valid_reg == u_old_control.load_valid_reg &&
                         u_new_control.load_bank_reg == u_old_control.load_bank_reg &&
                         u_new_control.load_address_reg == u_old_control.load_address_reg &&
                         u_new_control.load_data_reg == u_old_control.load_data_reg &&
                         u_new_control.bank_valid_reg == u_old_control.bank_valid_reg &&
                         u_new_control.active_bank == u_old_control.active_bank &&
                         u_new_control.bypass == u_old_control.bypass &&
                         u_new_control.invalid_swap == u_old_control.invalid_swap &&
                         u_new_control.read_start == u_old_control.read_start &&
                         u_new_control.read_columns == u_old_control.read_columns &&
                         u_new_control.read_found == u_old_control.read_found &&
                         u_new_control.read_bank == u_old_control.read_bank &&
                         u_new_control.read_correct == u_old_control.read_correct &&
                         u_new_control.window == u_old_control.window &&
                         u_new_control.pair == u_old_control.pair &&
                         u_new_control.read_enable == u_old_control.read_enable &&
                         u_new_control.read_address[0] == u_old_control.read_address[0] &&
                         u_new_control.read_address[1] == u_old_control.read_address[1] &&
                         u_new_control.address_bank == u_old_control.address_bank &&
                         u_new_control.apply_stage == u_old_control.apply_stage &&
                         u_new_control.window_stage == u_old_control.window_stage &&
                         u_new_control.write_dropped == u_old_control.write_dropped &&
                         u_new_control.read_enable_stage16 == u_old_control.read_enable_stage16 &&
                         u_new_control.bank_stage16 == u_old_control.bank_stage16 &&
                         new_coefficient == old_coefficient;

  assign outputs_equal = new_ram_enable == old_ram_enable &&
                         new_ram_write == old_ram_write &&
                         new_ram_address == old_ram_address &&
                         new_ram_write_data == old_ram_write_data &&
                         new_stage19_apply == old_stage19_apply &&
                         new_stage20_window == old_stage20_window &&
                         new_status == old_status &&
                         new_corrections == old_corrections;

  // Lane 2 * peak + element
  `define LANE_EQUAL(PEAK, ELEMENT) \
    (g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_ii == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_ii && \
     g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qq == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_qq && \
     g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_iq == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_iq && \
     g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qi == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_qi && \
     g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_i == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_i && \
     g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_q == g_old_peak[PEAK].g_lane[ELEMENT].u_lane.product_q)

  // With its stage-18 gate closed a lane's products are zero, and with its stage-19 gate closed its sums too.
  `define LANE_IDLE(PEAK, ELEMENT) \
    ((new_stage18_enable[PEAK] || \
      (g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_ii == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qq == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_iq == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qi == '0)) && \
     (new_stage19_enable[PEAK] || \
      (g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_ii == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qq == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_iq == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_qi == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_i == '0 && \
       g_new_peak[PEAK].g_lane[ELEMENT].u_lane.product_q == '0)))

  assign lanes_equal = {`LANE_EQUAL(1, 1), `LANE_EQUAL(1, 0), `LANE_EQUAL(0, 1), `LANE_EQUAL(0, 0)};
  assign lanes_idle  = {`LANE_IDLE(1, 1), `LANE_IDLE(1, 0), `LANE_IDLE(0, 1), `LANE_IDLE(0, 0)};

  // The read register holds a word only in the cycle after a read, and a closed stage-18 gate finds it at zero.
  for (genvar peak = 0; peak < 2; peak++) begin : g_idle
    assign coefficient_idle[peak] = (u_new_control.read_enable_stage17[peak] || new_coefficient[48*peak +: 48] == '0) &&
                                    (new_stage18_enable[peak] || new_coefficient[48*peak +: 48] == '0);
  end

  assign mismatch  = !outputs_equal;
  assign invariant = control_equal && outputs_equal && &lanes_equal && &lanes_idle && &coefficient_idle;

  // Start from any pair of states that meets the invariant; it is assumed until the first rising edge.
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
