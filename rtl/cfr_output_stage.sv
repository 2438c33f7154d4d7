// Subtract and saturate stage and the out_ port registers
module cfr_output_stage #(
  parameter int PEAKS = 2
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic [63:0]          delayed_data,
  input  logic [76*PEAKS-1:0]  corrections,
  input  logic                 stage19_apply,
  input  logic                 stage20_valid,
  input  logic                 stage20_first,
  input  logic                 stage20_hop,
  input  logic                 stage20_window,
  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_hop,
  output logic [63:0]          out_data,
  output logic                 stat_malformed
);

  // Subtract and saturate, stage 20
  // Components are even I, even Q, odd I and odd Q. Lane 2 * peak + element holds {Q, I} of 19 bits each.
  logic [63:0] result;

  for (genvar component = 0; component < 4; component++) begin : g_component
    localparam int ELEMENT = component / 2;
    localparam int PART    = component % 2;

    logic [15:0]        value;
    logic signed [20:0] value_wide;
    logic signed [20:0] peak0_wide;
    logic signed [20:0] total;

    assign value      = delayed_data[16*component +: 16];
    assign value_wide = {{5{value[15]}}, value};
    assign peak0_wide = {{2{corrections[38*ELEMENT + 19*PART + 18]}}, corrections[38*ELEMENT + 19*PART +: 19]};

    if (PEAKS == 2) begin : g_two
      logic signed [20:0] peak1_wide;

      assign peak1_wide = {{2{corrections[38*(2 + ELEMENT) + 19*PART + 18]}}, corrections[38*(2 + ELEMENT) + 19*PART +: 19]};
      assign total      = value_wide - peak0_wide - peak1_wide;
    end else begin : g_one
      assign total = value_wide - peak0_wide;
    end

    always_ff @(posedge clock) begin
      if (!stage19_apply)
        result[16*component +: 16] <= value;
      else if (total > 21'sd32767)
        result[16*component +: 16] <= 16'h7fff;
      else if (total < -21'sd32768)
        result[16*component +: 16] <= 16'h8000;
      else
        result[16*component +: 16] <= total[15:0];
    end
  end

  // Port registers, stage 21
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid      <= 1'b0;
      out_first      <= 1'b0;
      out_hop        <= 1'b0;
      out_data       <= 64'd0;
      stat_malformed <= 1'b0;
    end else begin
      out_valid      <= stage20_valid;
      out_first      <= stage20_first;
      out_hop        <= stage20_hop;
      out_data       <= stage20_valid ? result : 64'd0;
      stat_malformed <= stage20_valid & ~stage20_window;
    end
  end

endmodule
