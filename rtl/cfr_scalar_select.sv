// Peak scalar selection and the per-vector scalar register.
// The tracker repeats the top-two choices of the peak finder six cycles later on the finished scalars of
// each pair, so after pair 7 it holds the scalars of peak 0 and peak 1, or zero for a missing peak. The
// scalar register takes them once per vector through a clock gate and keeps them for the 8 cycles of
// multiplies. With PEAKS = 1 only the first slot is used, its code never keeps the second slot, and the
// tracker's gate follows that code alone.
module cfr_scalar_select #(
  parameter int PEAKS = 2
) (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [3:0]  select_code,
  input  logic        stage8_valid,
  input  logic        stage8_first,
  input  logic        stage9_last,
  input  logic [31:0] scalar_even,
  input  logic [31:0] scalar_odd,
  output logic [31:0] peak0_scalar,
  output logic [31:0] peak1_scalar
);

  // Select codes from stage 3 to stage 8
  logic [3:0] code_stage [4:8];

  always_ff @(posedge clock) begin
    code_stage[4] <= select_code;
    for (int stage = 5; stage <= 8; stage++) begin
      code_stage[stage] <= code_stage[stage - 1];
    end
  end

  // Tracker, stage 9
  logic [31:0] tracked_first;
  logic [31:0] tracked_second;
  logic [31:0] held_first;
  logic [31:0] held_second;

  function automatic logic [31:0] chosen(input logic [1:0] code, input logic [31:0] first,
                                         input logic [31:0] second, input logic [31:0] even,
                                         input logic [31:0] odd);
    case (code)
      2'd0:    return first;
      2'd1:    return second;
      2'd2:    return even;
      default: return odd;
    endcase
  endfunction

  assign held_first  = stage8_first ? 32'd0 : tracked_first;
  assign held_second = stage8_first ? 32'd0 : tracked_second;

  // Only the code {KEEP_SECOND, KEEP_FIRST} leaves both slots as they are, so the tracker's gate opens on
  // pair 0 and on every other code; with one peak, on every first-slot code but KEEP_FIRST. The enable holds
  // the valid flag as well.
  logic tracker_enable;
  logic tracker_clock;

  assign tracker_enable = stage8_valid & (stage8_first | (PEAKS == 1 ? code_stage[8][1:0] != 2'b00 :
                                                                       code_stage[8] != 4'b0100));

  cfr_clock_gate u_tracker_gate (
    .clock       (clock),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clock (tracker_clock)
  );

  always_ff @(posedge tracker_clock) begin
    tracked_first  <= chosen(code_stage[8][1:0], held_first, PEAKS == 1 ? held_first : held_second, scalar_even,
                             scalar_odd);
    tracked_second <= chosen(code_stage[8][3:2], held_first, held_second, scalar_even, scalar_odd);
  end

  // Scalar register, once per vector
  logic scalar_clock;

  cfr_clock_gate u_scalar_gate (
    .clock       (clock),
    .enable      (stage9_last),
    .test_enable (scan_en),
    .gated_clock (scalar_clock)
  );

  always_ff @(posedge scalar_clock) begin
    peak0_scalar <= tracked_first;
    peak1_scalar <= tracked_second;
  end

endmodule
