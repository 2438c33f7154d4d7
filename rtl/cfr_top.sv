// Southport-CFR top level.
// The input stage applies the gain to the tile stream, six passes in a row
// correct it, and the output stage rounds it to 14 bits for the serializer.
// All registers live in the core domain and are reached from the AHB-Lite port
// on hclk through a bridge that carries one access at a time.

// The one-peak derivative is the same source with CFR_ONE_PEAK defined by its design description: the
// top is then named cfr_top_p1 and holds six cfr_pass_p1, so that both products' views can stand in one
// library.
`ifdef CFR_ONE_PEAK
`define CFR_TOP_PASS cfr_pass_p1
// The derivative's module stands in the file of the source that it is built from.
/* verilator lint_off DECLFILENAME */
module cfr_top_p1 (
/* verilator lint_on DECLFILENAME */
`else
`define CFR_TOP_PASS cfr_pass
module cfr_top (
`endif
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        tile_valid,
  input  logic        tile_first,
  input  logic        tile_hop,
  input  logic [63:0] tile_data,

  output logic        dac_valid,
  output logic        dac_first,
  output logic [55:0] dac_data,

  input  logic        hclk,
  // hresetn resets the front end synchronously and also feeds a synchronizer
  // asynchronously, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic core_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;

  logic        fabric_valid;
  logic [4:0]  fabric_index;
  logic        fabric_write;
  logic        fabric_done;
  logic        fabric_error;
  logic [31:0] fabric_rdata;

  logic        request;
  logic [4:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  logic        access_valid;
  logic [4:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic             marker;
  logic             stray_marker;
  logic [15:0]      gain;
  logic [5:0]       pass_enable;
  logic [5:0][15:0] pass_threshold;
  logic [1:0]       bank_valid;
  logic             load_valid;
  logic             load_bank;
  logic [6:0]       load_addr;
  logic [47:0]      load_data;

  logic [5:0] stat_active_bank;
  logic [5:0] stat_bypass;
  logic [5:0] stat_malformed;
  logic [5:0] stat_invalid_swap;
  logic [5:0] stat_write_dropped;

  // Stream between stages, where index p feeds pass p and index 6 comes from the last pass
  logic        stage_valid [7];
  logic        stage_first [7];
  logic        stage_hop [7];
  logic [63:0] stage_data [7];
  logic [7:0]  scan_chain [7];

  // Not read: the last pass's marker, and the inputs of chains 8 and 9 until
  // they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic        last_hop;
  logic [1:0]  top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset synchronizers
  cfr_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  cfr_reset_sync u_core_reset_fabric_sync (
    .clock       (hclk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_fabric_n)
  );

  cfr_reset_sync u_fabric_reset_core_sync (
    .clock       (core_clk),
    .reset_in_n  (hresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_core_n)
  );

  // AHB-Lite front end
  cfr_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .access_valid  (fabric_valid),
    .access_index  (fabric_index),
    .access_write  (fabric_write),
    .access_done   (fabric_done),
    .access_error  (fabric_error),
    .access_rdata  (fabric_rdata)
  );

  // Register bridge
  cfr_bridge_fabric u_bridge_fabric (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_reset_n   (core_reset_fabric_n),
    .access_valid   (fabric_valid),
    .access_index   (fabric_index),
    .access_write   (fabric_write),
    .access_wdata   (ahb_hwdata),
    .access_done    (fabric_done),
    .access_error   (fabric_error),
    .access_rdata   (fabric_rdata),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  cfr_bridge_core u_bridge_core (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .fabric_reset_n (fabric_reset_core_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .access_valid   (access_valid),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // Registers and operator loader
  cfr_registers u_registers (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .access_valid       (access_valid),
    .access_index       (access_index),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .marker             (marker),
    .stray_marker       (stray_marker),
    .gain               (gain),
    .pass_enable        (pass_enable),
    .pass_threshold     (pass_threshold),
    .bank_valid         (bank_valid),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .stat_active_bank   (stat_active_bank),
    .stat_bypass        (stat_bypass),
    .stat_malformed     (stat_malformed),
    .stat_invalid_swap  (stat_invalid_swap),
    .stat_write_dropped (stat_write_dropped)
  );

  // Input stage
  cfr_input_stage u_input_stage (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .tile_valid   (tile_valid),
    .tile_first   (tile_first),
    .tile_hop     (tile_hop),
    .tile_data    (tile_data),
    .gain         (gain),
    .marker       (marker),
    .stray_marker (stray_marker),
    .stream_valid (stage_valid[0]),
    .stream_first (stage_first[0]),
    .stream_hop   (stage_hop[0]),
    .stream_data  (stage_data[0])
  );

  // Passes
  assign scan_chain[0] = scan_in[7:0];

  `CFR_TOP_PASS u_pass0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[0]),
    .in_first           (stage_first[0]),
    .in_hop             (stage_hop[0]),
    .in_data            (stage_data[0]),
    .out_valid          (stage_valid[1]),
    .out_first          (stage_first[1]),
    .out_hop            (stage_hop[1]),
    .out_data           (stage_data[1]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[0]),
    .cfg_threshold      (pass_threshold[0]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[0]),
    .stat_bypass        (stat_bypass[0]),
    .stat_malformed     (stat_malformed[0]),
    .stat_invalid_swap  (stat_invalid_swap[0]),
    .stat_write_dropped (stat_write_dropped[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  `CFR_TOP_PASS u_pass1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[1]),
    .in_first           (stage_first[1]),
    .in_hop             (stage_hop[1]),
    .in_data            (stage_data[1]),
    .out_valid          (stage_valid[2]),
    .out_first          (stage_first[2]),
    .out_hop            (stage_hop[2]),
    .out_data           (stage_data[2]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[1]),
    .cfg_threshold      (pass_threshold[1]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[1]),
    .stat_bypass        (stat_bypass[1]),
    .stat_malformed     (stat_malformed[1]),
    .stat_invalid_swap  (stat_invalid_swap[1]),
    .stat_write_dropped (stat_write_dropped[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  `CFR_TOP_PASS u_pass2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[2]),
    .in_first           (stage_first[2]),
    .in_hop             (stage_hop[2]),
    .in_data            (stage_data[2]),
    .out_valid          (stage_valid[3]),
    .out_first          (stage_first[3]),
    .out_hop            (stage_hop[3]),
    .out_data           (stage_data[3]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[2]),
    .cfg_threshold      (pass_threshold[2]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[2]),
    .stat_bypass        (stat_bypass[2]),
    .stat_malformed     (stat_malformed[2]),
    .stat_invalid_swap  (stat_invalid_swap[2]),
    .stat_write_dropped (stat_write_dropped[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  `CFR_TOP_PASS u_pass3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[3]),
    .in_first           (stage_first[3]),
    .in_hop             (stage_hop[3]),
    .in_data            (stage_data[3]),
    .out_valid          (stage_valid[4]),
    .out_first          (stage_first[4]),
    .out_hop            (stage_hop[4]),
    .out_data           (stage_data[4]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[3]),
    .cfg_threshold      (pass_threshold[3]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[3]),
    .stat_bypass        (stat_bypass[3]),
    .stat_malformed     (stat_malformed[3]),
    .stat_invalid_swap  (stat_invalid_swap[3]),
    .stat_write_dropped (stat_write_dropped[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  `CFR_TOP_PASS u_pass4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[4]),
    .in_first           (stage_first[4]),
    .in_hop             (stage_hop[4]),
    .in_data            (stage_data[4]),
    .out_valid          (stage_valid[5]),
    .out_first          (stage_first[5]),
    .out_hop            (stage_hop[5]),
    .out_data           (stage_data[5]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[4]),
    .cfg_threshold      (pass_threshold[4]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[4]),
    .stat_bypass        (stat_bypass[4]),
    .stat_malformed     (stat_malformed[4]),
    .stat_invalid_swap  (stat_invalid_swap[4]),
    .stat_write_dropped (stat_write_dropped[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[4]),
    .scan_out           (scan_chain[5])
  );

  `CFR_TOP_PASS u_pass5 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .in_valid           (stage_valid[5]),
    .in_first           (stage_first[5]),
    .in_hop             (stage_hop[5]),
    .in_data            (stage_data[5]),
    .out_valid          (stage_valid[6]),
    .out_first          (stage_first[6]),
    .out_hop            (stage_hop[6]),
    .out_data           (stage_data[6]),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (pass_enable[5]),
    .cfg_threshold      (pass_threshold[5]),
    .cfg_bank_valid     (bank_valid),
    .stat_active_bank   (stat_active_bank[5]),
    .stat_bypass        (stat_bypass[5]),
    .stat_malformed     (stat_malformed[5]),
    .stat_invalid_swap  (stat_invalid_swap[5]),
    .stat_write_dropped (stat_write_dropped[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[5]),
    .scan_out           (scan_chain[6])
  );

  assign last_hop = stage_hop[6];

  // DAC stage
  cfr_dac_stage u_dac_stage (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .stream_valid (stage_valid[6]),
    .stream_first (stage_first[6]),
    .stream_data  (stage_data[6]),
    .dac_valid    (dac_valid),
    .dac_first    (dac_first),
    .dac_data     (dac_data)
  );

  // Scan. Chains 8 and 9 hold the top's own core_clk and hclk flops and are
  // stitched after placement, so they are open here.
  assign top_scan_in = scan_in[9:8];
  assign scan_out = {2'b00, scan_chain[6]};

endmodule

`undef CFR_TOP_PASS
