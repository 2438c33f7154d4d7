// Four-state run of the pass RTL from an unknown state, in which no control output may be unknown after reset
`timescale 1ns/1ps
module reset_x_pass_tb;

  localparam int RESET_CYCLES = 45;
  localparam int DRAIN_CYCLES = 40;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_hop = 1'b0;
  logic [63:0] in_data = 'x;
  logic        out_valid;
  logic        out_first;
  logic        out_hop;
  logic [63:0] out_data;
  logic        load_valid = 1'b0;
  logic        load_bank = 1'b0;
  logic [6:0]  load_addr = 'x;
  logic [47:0] load_data = 'x;
  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_threshold = 16'hffff;
  logic [1:0]  cfg_bank_valid = 2'b00;
  logic        stat_active_bank;
  logic        stat_bypass;
  logic        stat_malformed;
  logic        stat_invalid_swap;
  logic        stat_write_dropped;

  always #0.4444 core_clk = ~core_clk;

`ifdef CFR_ONE_PEAK
  cfr_pass_p1 dut (
`else
  cfr_pass dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_hop(in_hop),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_hop(out_hop),
    .out_data(out_data),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_addr(load_addr),
    .load_data(load_data),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_bank_valid(cfg_bank_valid),
    .stat_active_bank(stat_active_bank),
    .stat_bypass(stat_bypass),
    .stat_malformed(stat_malformed),
    .stat_invalid_swap(stat_invalid_swap),
    .stat_write_dropped(stat_write_dropped),
    .scan_en(1'b0),
    .scan_in(8'bx),
    .scan_out()
  );

  // Watch
  // Every control output is sampled at each falling edge from the end of reset on.
  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"out_valid", "out_first", "out_hop", "stat_active_bank", "stat_bypass",
                                         "stat_malformed", "stat_invalid_swap", "stat_write_dropped"};
  logic watching = 1'b0;
  int cycles = 0;
  int unknown = 0;
  string first_unknown = "";

  always @(negedge core_clk) begin
    if (watching) begin
      logic [CONTROLS-1:0] controls;
      controls = {out_valid, out_first, out_hop, stat_active_bank, stat_bypass, stat_malformed, stat_invalid_swap,
                  stat_write_dropped};
      cycles++;
      if ($isunknown(controls)) begin
        if (unknown == 0) begin
          for (int index = 0; index < CONTROLS; index++)
            if ($isunknown(controls[CONTROLS-1-index]))
              first_unknown = {first_unknown, " ", NAMES[index]};
          first_unknown = $sformatf("%s after %0d cycles", first_unknown, cycles);
        end
        unknown++;
      end
    end
  end

  task automatic pair(input logic valid, input logic first, input logic hop);
    in_valid = valid;
    in_first = first;
    in_hop = hop;
    in_data = valid ? {$urandom, $urandom} : 'x;
    @(negedge core_clk);
  endtask

  task automatic vector(input logic hop, input int pairs);
    for (int index = 0; index < pairs; index++)
      pair(1'b1, index == 0, hop && index == 0);
    pair(1'b0, 1'b0, 1'b0);
  endtask

  task automatic load(input logic bank, input logic [6:0] address);
    load_valid = 1'b1;
    load_bank = bank;
    load_addr = address;
    load_data = {$urandom, $urandom};
    @(negedge core_clk);
    load_valid = 1'b0;
    load_addr = 'x;
    load_data = 'x;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    watching = 1'b1;
    repeat (4) @(negedge core_clk);

    // Standby bank 1 takes words, a write to the active bank 0 is dropped
    for (int address = 0; address < 4; address++)
      load(1'b1, address[6:0]);
    load(1'b0, 7'd0);

    // Swap into the committed bank 1, traffic, a short vector, then a swap into bank 0, which is not committed
    cfg_bank_valid = 2'b10;
    cfg_enable = 1'b1;
    cfg_threshold = 16'd1000;
    vector(1'b1, 8);
    vector(1'b0, 8);
    vector(1'b0, 8);
    vector(1'b0, 3);
    vector(1'b1, 8);
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // Verdict
    if (unknown == 0) begin
      $display("reset_x_pass PASS no unknown control output in %0d cycles after reset", cycles);
    end else begin
      $display("reset_x_pass FAIL %0d of %0d cycles with an unknown control output, first%s", unknown, cycles,
               first_unknown);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
