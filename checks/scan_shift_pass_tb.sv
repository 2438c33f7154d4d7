// Scan shift of the pass netlist at 100 MHz
`timescale 1ns/1ps
module scan_shift_pass_tb;

  logic clock = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clock = ~clock;

`ifdef CFR_ONE_PEAK
  cfr_pass_p1 dut (
`else
  cfr_pass dut (
`endif
    .core_clk(clock),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_hop(1'b0),
    .in_data(64'd0),
    .out_valid(),
    .out_first(),
    .out_hop(),
    .out_data(),
    .load_valid(1'b0),
    .load_bank(1'b0),
    .load_addr(7'd0),
    .load_data(48'd0),
    .cfg_enable(1'b0),
    .cfg_threshold(16'hffff),
    .cfg_bank_valid(2'b00),
    .stat_active_bank(),
    .stat_bypass(),
    .stat_malformed(),
    .stat_invalid_swap(),
    .stat_write_dropped(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(.CHAINS(8)) u_shifter (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
