// Register bridge, hclk half.
// A mapped access raises request over a held payload, and the core half raises
// acknowledge over its held response. The access ends when acknowledge arrives,
// or with ERROR while the core domain is in reset. request falls with the answer
// and rises for the next access only after acknowledge has fallen.

module cfr_bridge_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_n,

  input  logic        access_valid,
  input  logic [4:0]  access_index,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic acknowledge_sync;

  cfr_sync u_acknowledge_sync (
    .clock    (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign access_done = access_valid & (!core_reset_n | (request & acknowledge_sync));
  assign access_error = !core_reset_n | response_error;
  assign access_rdata = response_rdata;

  // Handshake
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_reset_n) begin
      request <= 1'b0;
    end else if (access_done) begin
      request <= 1'b0;
    end else if (access_valid && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // Payload, held while request is high. hwdata is valid for the whole data
  // phase, so it is taken on the edge that raises request.
  always_ff @(posedge hclk) begin
    if (access_valid && !request) begin
      request_index <= access_index;
      request_write <= access_write;
      request_wdata <= access_wdata;
    end
  end

endmodule
