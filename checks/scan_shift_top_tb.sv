// Scan shift of the top netlist with its six passes at 100 MHz
`timescale 1ns/1ps
module scan_shift_top_tb;

  // Both clocks shift at the same 100 MHz, so one waveform serves the core and the hclk chains.
  logic clock = 1'b0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  always #5 clock = ~clock;

`ifdef CFR_ONE_PEAK
  cfr_top_p1 dut (
`else
  cfr_top dut (
`endif
    .core_clk(clock),
    .core_rst_n(1'b1),
    .tile_valid(1'b0),
    .tile_first(1'b0),
    .tile_hop(1'b0),
    .tile_data(64'd0),
    .dac_valid(),
    .dac_first(),
    .dac_data(),
    .hclk(clock),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.CHAINS(10)) u_shifter (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
