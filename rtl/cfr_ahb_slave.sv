// AHB-Lite slave front end.
// We sample the address phase of every NONSEQ or SEQ transfer and answer a bad
// size, an unaligned or an unmapped address with the two-cycle ERROR response
// at once. Every mapped access goes to the register bridge, and the data phase
// holds hreadyout low until the bridge answers with that access's own result.

module cfr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        access_valid,
  output logic [4:0]  access_index,
  output logic        access_write,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Word offsets 0x000 to 0x07C that hold a register
  localparam logic [31:0] MAPPED_WORDS = 32'h000F_3F3D;

  logic transfer;
  logic legal;
  logic answer;

  assign transfer = ahb_hsel & ahb_hready & (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:7] == 5'd0) & MAPPED_WORDS[ahb_haddr[6:2]];

  // A data phase with hreadyout and hresp both low is always a mapped access
  // waiting for the bridge.
  assign access_valid = !ahb_hreadyout & !ahb_hresp;
  assign answer = access_valid & access_done;

  // Response state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= !transfer;
      ahb_hresp <= transfer & !legal;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (answer) begin
      ahb_hreadyout <= !access_error;
      ahb_hresp <= access_error;
    end
  end

  // Address phase
  always_ff @(posedge hclk) begin
    if (ahb_hreadyout & transfer) begin
      access_index <= ahb_haddr[6:2];
      access_write <= ahb_hwrite;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (answer & !access_error) begin
      ahb_hrdata <= access_rdata;
    end
  end

endmodule
