// Stream and settings port registers, vector framing and the pair flags.
// We register the stream and the settings at the pins and follow how far each valid pair is into a vector
// that can still turn out well formed, so pair 7 of a well-formed vector is marked as it leaves the port
// register. T, T squared and the enable are captured with pair 0 through a clock gate and travel with the
// vector. The flags of every pair move down a shift register that the later stages tap at fixed depths.
module cfr_framing (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_hop,
  input  logic [63:0] in_data,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,
  output logic [63:0] pair_data,
  output logic [31:0] threshold_squared,
  output logic [15:0] threshold,
  output logic        stage2_valid,
  output logic        stage2_first,
  output logic [2:0]  stage2_pair,
  output logic        stage3_last,
  output logic        stage6_last,
  output logic        stage6_enable,
  output logic        stage8_valid,
  output logic        stage8_first,
  output logic        stage9_last,
  output logic        stage13_hop,
  output logic        stage20_valid,
  output logic        stage20_first,
  output logic        stage20_hop
);

  // Port registers
  logic        valid_reg;
  logic        first_reg;
  logic        hop_reg;
  logic        enable_reg;
  logic [15:0] threshold_reg;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_reg <= 1'b0;
      first_reg <= 1'b0;
      hop_reg   <= 1'b0;
    end else begin
      valid_reg <= in_valid;
      first_reg <= in_first;
      hop_reg   <= in_hop;
    end
  end

  always_ff @(posedge clock) begin
    pair_data     <= in_data;
    enable_reg    <= cfg_enable;
    threshold_reg <= cfg_threshold;
  end

  // Settings captured with pair 0
  logic        start;
  logic        settings_clock;
  logic [15:0] threshold_held;
  logic        enable_held;

  assign start = valid_reg & first_reg;

  cfr_clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    threshold_held    <= threshold_reg;
    threshold_squared <= threshold_reg * threshold_reg;
    enable_held       <= enable_reg;
  end

  // Threshold on its way to the scalar units
  // The stages change only in the three cycles after T is captured. The delayed starts have no reset, like
  // the held T, so a reset between the capture and the last stage still lets T through.
  logic [3:1]  start_stage;
  logic        threshold_enable;
  logic        threshold_clock;
  logic [15:0] threshold_stage2;
  logic [15:0] threshold_stage3;

  always_ff @(posedge clock) begin
    start_stage <= {start_stage[2:1], start};
  end

  assign threshold_enable = |start_stage;

  cfr_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold_stage2 <= threshold_held;
    threshold_stage3 <= threshold_stage2;
    threshold        <= threshold_stage3;
  end

  // Framing
  logic       running;
  logic [2:0] position;
  logic       last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running  <= 1'b0;
      position <= 3'd0;
    end else if (start) begin
      running  <= 1'b1;
      position <= 3'd0;
    end else if (valid_reg && running && position != 3'd7) begin
      position <= position + 3'd1;
    end else begin
      running <= 1'b0;
    end
  end

  assign last = running & (position == 3'd7);

  // Pair flags
  logic [20:1] valid_stage;
  logic [20:1] first_stage;
  logic [20:1] hop_stage;
  logic [9:2]  last_stage;
  logic [6:2]  enable_stage;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_stage  <= '0;
      first_stage  <= '0;
      hop_stage    <= '0;
      last_stage   <= '0;
      enable_stage <= '0;
    end else begin
      valid_stage  <= {valid_stage[19:1], valid_reg};
      first_stage  <= {first_stage[19:1], first_reg};
      hop_stage    <= {hop_stage[19:1], start & hop_reg};
      last_stage   <= {last_stage[8:2], last};
      enable_stage <= {enable_stage[5:2], last & enable_held};
    end
  end

  always_ff @(posedge clock) begin
    stage2_pair <= position;
  end

  assign stage2_valid  = valid_stage[2];
  assign stage2_first  = first_stage[2];
  assign stage3_last   = last_stage[3];
  assign stage6_last   = last_stage[6];
  assign stage6_enable = enable_stage[6];
  assign stage8_valid  = valid_stage[8];
  assign stage8_first  = first_stage[8];
  assign stage9_last   = last_stage[9];
  assign stage13_hop   = hop_stage[13];
  assign stage20_valid = valid_stage[20];
  assign stage20_first = first_stage[20];
  assign stage20_hop   = hop_stage[20];

endmodule
