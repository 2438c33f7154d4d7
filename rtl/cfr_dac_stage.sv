// DAC stage: rounding to 14 bits with clamp, and the dac_ port registers.
// Each component becomes (v + 2) >>> 2 clamped to [-8192, 8191], because +32767 would otherwise round to
// +8192 and wrap to full-scale negative. dac_data is zero while dac_valid is low.

module cfr_dac_stage (
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic        stream_valid,
  input  logic        stream_first,
  input  logic [63:0] stream_data,

  output logic        dac_valid,
  output logic        dac_first,
  output logic [55:0] dac_data
);

  localparam logic signed [14:0] LARGEST = 15'sd8191;
  localparam logic signed [14:0] SMALLEST = -15'sd8192;

  // Rounding with clamp
  logic [55:0] rounded;

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic signed [15:0] value;
    // The two fraction bits fall away in the shift.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] biased;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [14:0] shifted;

    assign value = stream_data[16*component +: 16];
    assign biased = 17'(value) + 17'sd2;
    assign shifted = biased[16:2];
    assign rounded[14*component +: 14] = (shifted > LARGEST) ? LARGEST[13:0] :
                                         (shifted < SMALLEST) ? SMALLEST[13:0] :
                                         shifted[13:0];
  end

  logic        round_valid;
  logic        round_first;
  logic [55:0] round_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      round_valid <= 1'b0;
      round_first <= 1'b0;
    end else begin
      round_valid <= stream_valid;
      round_first <= stream_first;
    end
  end

  always_ff @(posedge core_clk) begin
    round_data <= rounded;
  end

  // dac_ registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dac_valid <= 1'b0;
      dac_first <= 1'b0;
      dac_data  <= 56'd0;
    end else begin
      dac_valid <= round_valid;
      dac_first <= round_first && round_valid;
      dac_data  <= round_valid ? round_data : 56'd0;
    end
  end

endmodule
