// Register bridge, core half.
// A new request takes the held payload and presents it to the registers until
// they finish it. The answer is held with acknowledge raised until request falls.
// Either reset clears the handshake and drops an access still waiting, so no
// answer is left over for a later access.

module cfr_bridge_core (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        fabric_reset_n,

  input  logic        request,
  input  logic [4:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic        access_valid,
  output logic [4:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic start;
  logic finish;

  cfr_sync u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign start = request_sync & !access_valid & !acknowledge;
  assign finish = access_valid & access_done;

  // Handshake
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !fabric_reset_n) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else if (start) begin
      access_valid <= 1'b1;
    end else if (finish) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Payload
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_index <= request_index;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // The response has no reset, because the hclk half may still be taking an
  // answer when a reset clears acknowledge.
  always_ff @(posedge core_clk) begin
    if (finish) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

endmodule
