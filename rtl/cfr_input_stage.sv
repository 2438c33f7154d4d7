// Input stage: tile_ port registers, input gain, rounding and saturation.
// The gain of a vector is taken from the GAIN register with its pair 0 and
// applied to every component as sat16((v * G + 8192) >>> 14). The first gain
// stage forms four 16 x 4 products, one for each nibble of G, and the second
// sums them with the rounding bias, so a pair leaves for pass 0 four edges
// after the tile_ register samples it.

module cfr_input_stage (
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic        tile_valid,
  input  logic        tile_first,
  input  logic        tile_hop,
  input  logic [63:0] tile_data,
  input  logic [15:0] gain,

  output logic        marker,
  output logic        stray_marker,

  output logic        stream_valid,
  output logic        stream_first,
  output logic        stream_hop,
  output logic [63:0] stream_data
);

  localparam logic [31:0] GAIN_ROUND = 32'd8192;

  // Flags of the tile_, first gain, second gain and saturation stages
  logic [3:0] valid_stage;
  logic [3:0] first_stage;
  logic [3:0] hop_stage;

  logic [63:0]        tile_word;
  logic [15:0]        vector_gain;
  logic signed [4:0]  gain_nibble [4];
  logic signed [15:0] sample [4];
  logic signed [19:0] product [4][4];
  logic [31:0]        product_sum [4];
  logic signed [31:0] scaled [4];
  logic [63:0]        saturated;

  // tile_ register. A hop counts only with valid and first, else it is stray.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      valid_stage <= 4'd0;
      first_stage <= 4'd0;
      hop_stage <= 4'd0;
      stray_marker <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], tile_valid};
      first_stage <= {first_stage[2:0], tile_first};
      hop_stage <= {hop_stage[2:0], tile_hop & tile_valid & tile_first};
      stray_marker <= tile_hop & !(tile_valid & tile_first);
    end
  end

  always_ff @(posedge core_clk) begin
    tile_word <= tile_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      vector_gain <= 16'h4000;
    end else if (tile_valid && tile_first) begin
      vector_gain <= gain;
    end
  end

  assign marker = hop_stage[0];

  // First gain stage
  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      gain_nibble[nibble] = {1'b0, vector_gain[4*nibble +: 4]};
    end
    for (int component = 0; component < 4; component++) begin
      sample[component] = tile_word[16*component +: 16];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int component = 0; component < 4; component++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        product[component][nibble] <= sample[component] * gain_nibble[nibble];
      end
    end
  end

  // Second gain stage
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      product_sum[component] = GAIN_ROUND;
      for (int nibble = 0; nibble < 4; nibble++) begin
        product_sum[component] = product_sum[component] + ({{12{product[component][nibble][19]}}, product[component][nibble]} << (4 * nibble));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled[component] <= product_sum[component];
    end
  end

  // Rounding and saturation: bits 31:14 hold the rounded value
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      if (scaled[component][31:29] == 3'b000 || scaled[component][31:29] == 3'b111) begin
        saturated[16*component +: 16] = scaled[component][29:14];
      end else if (scaled[component][31]) begin
        saturated[16*component +: 16] = 16'h8000;
      end else begin
        saturated[16*component +: 16] = 16'h7FFF;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stream_data <= saturated;
  end

  assign stream_valid = valid_stage[3];
  assign stream_first = first_stage[3];
  assign stream_hop = hop_stage[3];

endmodule
