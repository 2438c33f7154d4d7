// Four-state run of the top RTL from an unknown state, in which no control output may be unknown after reset
`timescale 1ns/1ps
module reset_x_top_tb;

  // Both resets stay low for the specification's minimum of 40 ns.
  localparam int CORE_RESET_CYCLES = 45;
  localparam int FABRIC_RESET_CYCLES = 10;
  localparam int DRAIN_CYCLES = 160;
  localparam int WATCHDOG_NS = 20000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tile_valid = 1'b0;
  logic        tile_first = 1'b0;
  logic        tile_hop = 1'b0;
  logic [63:0] tile_data = 'x;
  logic        dac_valid;
  logic        dac_first;
  logic [55:0] dac_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = 'x;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // The two clocks start apart and drift through every phase.
  always #0.4444 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #2.0 hclk = ~hclk;
  end

  // The slave is alone on the bus, so its own ready is the bus's.
  assign ahb_hready = ahb_hreadyout;

`ifdef CFR_ONE_PEAK
  cfr_top_p1 dut (
`else
  cfr_top dut (
`endif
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'bx),
    .scan_out()
  );

  // Watch
  // The stream outputs are sampled at each falling core_clk edge once core_rst_n is released, and the bus
  // outputs at each falling hclk edge once hresetn is released.
  logic core_watching = 1'b0;
  logic fabric_watching = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknown = 0;
  string first_unknown = "";

  always @(negedge core_clk) begin
    if (core_watching) begin
      core_cycles++;
      if ($isunknown({dac_valid, dac_first})) begin
        if (unknown == 0)
          first_unknown = $sformatf("%s%s after %0d core cycles", $isunknown(dac_valid) ? " dac_valid" : "",
                                    $isunknown(dac_first) ? " dac_first" : "", core_cycles);
        unknown++;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_watching) begin
      fabric_cycles++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown == 0)
          first_unknown = $sformatf("%s%s after %0d hclk cycles", $isunknown(ahb_hreadyout) ? " ahb_hreadyout" : "",
                                    $isunknown(ahb_hresp) ? " ahb_hresp" : "", fabric_cycles);
        unknown++;
      end
    end
  end

  // One single transfer with its wait states. The address and data are unknown outside it.
  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    while (ahb_hready !== 1'b1)
      @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? data : 'x;
    @(posedge hclk);
    while (ahb_hready !== 1'b1)
      @(posedge hclk);
    #0.1;
    ahb_hwdata = 'x;
  endtask

  task automatic pair(input logic valid, input logic first, input logic hop);
    tile_valid = valid;
    tile_first = first;
    tile_hop = hop;
    tile_data = valid ? {$urandom, $urandom} : 'x;
    @(negedge core_clk);
  endtask

  task automatic vector(input logic hop, input int pairs);
    for (int index = 0; index < pairs; index++)
      pair(1'b1, index == 0, hop && index == 0);
    pair(1'b0, 1'b0, 1'b0);
  endtask

  // Watchdog
  // A control output stuck unknown can hold a transfer in wait states for ever, so the run has a time limit.
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("reset_x_top FAIL no verdict after %0d ns, ahb_hreadyout is %b", WATCHDOG_NS, ahb_hreadyout);
    $error("watchdog");
    $finish;
  end

  // Resets
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_watching = 1'b1;
  end

  // hresetn rises just after an hclk edge, as AHB-Lite releases it.
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    fabric_watching = 1'b1;
  end

  // Register accesses and the stream side by side
  initial begin
    wait (core_rst_n && hresetn);
    fork
      begin
        repeat (8) @(posedge hclk);
        #0.1;
        access(1'b0, 12'h000, 3'd2, 'x);
        access(1'b1, 12'h014, 3'd2, 32'h0000_4000);
        access(1'b1, 12'h020, 3'd2, 32'h8000_03e8);
        access(1'b1, 12'h040, 3'd2, 32'h0000_0100);
        for (int word = 0; word < 2; word++) begin
          access(1'b1, 12'h044, 3'd2, $urandom);
          access(1'b1, 12'h048, 3'd2, $urandom);
        end
        access(1'b1, 12'h04c, 3'd2, 32'h0000_0001);
        access(1'b0, 12'h008, 3'd2, 'x);
        access(1'b0, 12'h010, 3'd2, 'x);
        access(1'b0, 12'h0fc, 3'd2, 'x);
        access(1'b1, 12'h014, 3'd0, 32'h0000_0000);
      end
      begin
        repeat (12) @(negedge core_clk);
        vector(1'b1, 8);
        vector(1'b0, 8);
        vector(1'b0, 8);
        vector(1'b0, 3);
        pair(1'b0, 1'b0, 1'b1);
        vector(1'b1, 8);
      end
    join
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // Verdict
    if (unknown == 0) begin
      $display("reset_x_top PASS no unknown control output in %0d core and %0d hclk cycles after reset",
               core_cycles, fabric_cycles);
    end else begin
      $display("reset_x_top FAIL %0d samples with an unknown control output, first%s", unknown, first_unknown);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
