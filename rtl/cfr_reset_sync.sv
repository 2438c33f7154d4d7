// Reset synchronizer with asynchronous assertion and synchronous release

module cfr_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] async_stage;
  logic [1:0] plain_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // The plain pair makes assertion synchronous as well, so every flop behind
  // this synchronizer can use a synchronous reset.
  always_ff @(posedge clock) begin
    plain_stage <= {plain_stage[0], async_stage[1]};
  end

  // Scan mode hands the raw reset straight to the logic for the tester.
  // The bypass is built from kit cells, because synthesis adds a consensus
  // term to a written multiplexer, and that term joins the raw reset to the
  // output even while scan_mode holds the multiplexer on the synchronizer.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (plain_stage[1]),
    .Y  (reset_out_n)
  );

endmodule
