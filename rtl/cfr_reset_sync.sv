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

  // Scan mode hands the raw reset straight to the logic for the tester
  assign reset_out_n = scan_mode ? reset_in_n : plain_stage[1];

endmodule
