// Testbench of cfr_top: STATUS reads right after pass 0 swaps into an uncommitted bank
`timescale 1ns / 1ps
/* verilator lint_off INITIALDLY */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
module cfr_top_invalid_swap_tb;

  // Stream timing in core cycles
  localparam int PASS_OFFSET = 4;
  localparam int PASS_LATENCY = 22;
  localparam int READ_DECISION = 14;
  localparam int PASSES = 6;
  localparam int MARKER_FLIGHT = 136;

  // The interface fixes the swap edge but not the delay from a pass's pulse to STATUS, so a read is taken
  // as after the pulse only when its address phase comes more than 8 cycles after the swap edge.
  localparam int STATUS_SLACK = 8;

  localparam int HCLK_PERIOD_PS = 4000;
  localparam int HCLK_FIRST_EDGE_PS = 1373;
  localparam int RESET_NS = 40;
  localparam int AHB_WATCHDOG = 120;

  localparam logic [31:0] ID_VALUE = 32'h4346_5201;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_BANK = 12'h010;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [31:0] INVALID_SWAP = 32'd2;

  // DUT ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tile_valid = 1'b0;
  logic tile_first = 1'b0;
  logic tile_hop = 1'b0;
  logic [63:0] tile_data = '0;
  logic dac_valid;
  logic dac_first;
  logic [55:0] dac_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  cfr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tile_valid(tile_valid),
    .tile_first(tile_first),
    .tile_hop(tile_hop),
    .tile_data(tile_data),
    .dac_valid(dac_valid),
    .dac_first(dac_first),
    .dac_data(dac_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The slave is alone on the bus
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  real core_period_ns = 0.8888;
  int core_period_ps = 889;
  int core_low_ps = 445;
  int core_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    core_period_ps = int'($rtoi(core_period_ns * 1000.0 + 0.5));
    core_low_ps = core_period_ps - core_period_ps / 2;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_low_ps) * 1ps) core_clk = 1'b0;
    end
  end

  // The hclk offset is not a multiple of the core period, so the read starts at a new phase in every trial
  initial begin
    #(HCLK_FIRST_EDGE_PS * 1ps) hclk = 1'b1;
    forever begin
      #((HCLK_PERIOD_PS / 2) * 1ps) hclk = 1'b0;
      #((HCLK_PERIOD_PS / 2) * 1ps) hclk = 1'b1;
    end
  end

  always @(posedge core_clk) core_edges = core_edges + 1;

  // Time of core edge k, the first being edge 1
  function automatic real edge_ns(input int k);
    return (real'(core_low_ps) + real'(k - 1) * real'(core_period_ps)) / 1000.0;
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Results
  int trials = 12;
  int errors = 0;
  int reads_checked = 0;
  real earliest_margin_ns = 1.0e9;

  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH %0d at %0.3f ns: %s", errors, now_ns(), message);
  endfunction

  task automatic finish_run();
    $display("cfr_top_invalid_swap_tb: core period %0.4f ns, %0d trials, %0d reads checked", core_period_ns, trials,
             reads_checked);
    $display("cfr_top_invalid_swap_tb: timed reads started %0.3f ns or more before pass 1 swaps", earliest_margin_ns);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // A trial takes about 230 ns
  initial begin
    void'($value$plusargs("trials=%d", trials));
    #((1000 + 500 * trials) * 1ns);
    fail("watchdog");
    finish_run();
  end

  // AHB-Lite master
  // Called at a falling hclk edge with the bus idle, so the address phase is sampled at the next rising edge.
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output real start_ns);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    start_ns = now_ns();

    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? wdata : 32'hA5A5_5A5A;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits == AHB_WATCHDOG) begin
        fail($sformatf("access to %03h still waiting after %0d hclk cycles", addr, AHB_WATCHDOG));
        finish_run();
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    real start_ns;
    @(negedge hclk);
    ahb_transfer(1'b1, addr, data, rdata, error, start_ns);
    if (error !== 1'b0)
      fail($sformatf("write %03h: expected OKAY, seen ERROR", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string when);
    logic [31:0] rdata;
    logic error;
    real start_ns;
    @(negedge hclk);
    ahb_transfer(1'b0, addr, '0, rdata, error, start_ns);
    reads_checked++;
    if (error !== 1'b0 || rdata !== value)
      fail($sformatf("read %03h %s: expected OKAY %08h, seen %s %08h", addr, when, value,
                     error ? "ERROR" : "OKAY", rdata));
  endtask

  // One well-formed vector with a marker on pair 0. Returns the core edge that samples pair 0 at the
  // tile_ pins.
  task automatic marked_vector(output int edge0);
    for (int j = 0; j < 8; j++) begin
      @(negedge core_clk);
      if (j == 0)
        edge0 = core_edges + 1;
      tile_valid <= 1'b1;
      tile_first <= (j == 0);
      tile_hop <= (j == 0);
      tile_data <= {16'(40 + j), 16'(-30 - j), 16'(20 + j), 16'(-10 - j)};
    end
    @(negedge core_clk);
    tile_valid <= 1'b0;
    tile_first <= 1'b0;
    tile_hop <= 1'b0;
    tile_data <= '0;
  endtask

  // Both resets for the minimum length. hresetn is released at a falling hclk edge.
  task automatic start_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS * 1ns);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge hclk);
  endtask

  // Trial
  // Every swap after reset selects an uncommitted bank, so each marker makes all six passes pulse
  // stat_invalid_swap, pass p at edge0 + 18 + 22p. The timed read starts at the first hclk edge after
  // pass 0's pulse plus the slack, well before pass 1 swaps.
  task automatic trial(input int number);
    int edge0;
    int swap0;
    int swap1;
    bit bank;
    logic [31:0] rdata;
    logic error;
    real start_ns;
    logic [31:0] bank_value;

    write_expect(A_STATUS, INVALID_SWAP);
    read_expect(A_STATUS, 32'd0, $sformatf("before marker %0d", number));

    repeat (number) @(negedge core_clk);
    marked_vector(edge0);
    swap0 = edge0 + PASS_OFFSET + READ_DECISION;
    swap1 = swap0 + PASS_LATENCY;

    // Timed read
    do
      @(negedge hclk);
    while (now_ns() + real'(HCLK_PERIOD_PS / 2) / 1000.0 <= edge_ns(swap0 + STATUS_SLACK));
    ahb_transfer(1'b0, A_STATUS, '0, rdata, error, start_ns);
    reads_checked++;
    if (start_ns >= edge_ns(swap1))
      fail($sformatf("bench: timed read of marker %0d started at %0.3f ns, not before pass 1 swaps at %0.3f ns",
                     number, start_ns, edge_ns(swap1)));
    if (edge_ns(swap1) - start_ns < earliest_margin_ns)
      earliest_margin_ns = edge_ns(swap1) - start_ns;
    if (error !== 1'b0 || rdata !== INVALID_SWAP)
      fail($sformatf("STATUS read %0.1f cycles after pass 0 swapped into an uncommitted bank (marker %0d): expected OKAY %08h, seen %s %08h",
                     (start_ns - edge_ns(swap0)) / core_period_ns, number, INVALID_SWAP, error ? "ERROR" : "OKAY", rdata));

    // All six passes swapped, and the bit stays set
    while (core_edges < edge0 + MARKER_FLIGHT + 8)
      @(negedge core_clk);
    read_expect(A_STATUS, INVALID_SWAP, $sformatf("after marker %0d", number));
    bank = number[0] ^ 1'b1;
    bank_value = {10'd0, 6'b111111, 2'd0, {6{bank}}, 4'd0, 2'b00, 1'b0, bank};
    read_expect(A_BANK, bank_value, $sformatf("after marker %0d", number));
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    if (trials < 1)
      fail("bench: no trial asked for");
    start_up();
    read_expect(A_ID, ID_VALUE, "after reset");
    read_expect(A_STATUS, 32'd0, "after reset");
    for (int number = 0; number < trials; number++)
      trial(number);
    finish_run();
  end

endmodule
