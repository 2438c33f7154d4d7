// Core-domain registers and operator loader.
// The bridge presents one access at a time. Most finish in their first cycle,
// but an operator word write or a commit waits while a hop marker is between the
// tile_ register and the last pass's swap, and fails after a bounded wait. We keep
// our own copy of the active bank, toggled on each accepted marker, to refuse
// writes and commits to the bank that the passes are reading.

module cfr_registers (
  input  logic             core_clk,
  input  logic             core_reset_n,

  input  logic             access_valid,
  input  logic [4:0]       access_index,
  input  logic             access_write,
  // Bits 30:24 belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  input  logic             marker,
  input  logic             stray_marker,

  output logic [15:0]      gain,
  output logic [5:0]       pass_enable,
  output logic [5:0][15:0] pass_threshold,
  output logic [1:0]       bank_valid,

  output logic             load_valid,
  output logic             load_bank,
  output logic [6:0]       load_addr,
  output logic [47:0]      load_data,

  input  logic [5:0]       stat_active_bank,
  input  logic [5:0]       stat_bypass,
  input  logic [5:0]       stat_malformed,
  input  logic [5:0]       stat_invalid_swap,
  input  logic [5:0]       stat_write_dropped
);

  // Word index of each register (offset / 4)
  localparam logic [4:0] INDEX_ID         = 5'd0;
  localparam logic [4:0] INDEX_STATUS     = 5'd2;
  localparam logic [4:0] INDEX_STRAY_HOPS = 5'd3;
  localparam logic [4:0] INDEX_BANK       = 5'd4;
  localparam logic [4:0] INDEX_GAIN       = 5'd5;
  localparam logic [4:0] INDEX_PASS0      = 5'd8;
  localparam logic [4:0] INDEX_OP_ADDR    = 5'd16;
  localparam logic [4:0] INDEX_OP_DATA_LO = 5'd17;
  localparam logic [4:0] INDEX_OP_DATA_HI = 5'd18;
  localparam logic [4:0] INDEX_OP_COMMIT  = 5'd19;

  localparam logic [31:0] ID_VALUE = 32'h4346_5201;

  // A marker is in flight from the cycle after the tile_ register samples it,
  // for 136 cycles. The last pass swaps 128 cycles after that edge and reads
  // the old bank for two more, so a write issued after the window is safe.
  localparam logic [7:0] MARKER_WINDOW = 8'd136;
  localparam logic [7:0] HOLD_LIMIT = 8'd160;

  logic        register_write;
  logic [7:0]  marker_count;
  logic        marker_in_flight;
  logic        active_bank;

  logic        operator_access;
  logic        operator_bank;
  logic        operator_held;
  logic        operator_timeout;
  logic        operator_refused;
  logic        operator_go;
  logic        word_write;
  logic        commit_write;
  logic [7:0]  hold_count;

  logic [6:0]  op_addr;
  logic        op_bank;
  logic [23:0] op_data_low;
  logic [23:0] op_data_high;
  logic [2:0]  status;
  logic [2:0]  status_events;
  logic [7:0]  stray_count;

  assign register_write = access_valid & access_write;

  // Marker window and active bank
  assign marker_in_flight = marker | (marker_count != 8'd0);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      marker_count <= 8'd0;
      active_bank <= 1'b0;
    end else if (marker) begin
      marker_count <= MARKER_WINDOW - 8'd1;
      active_bank <= !active_bank;
    end else if (marker_count != 8'd0) begin
      marker_count <= marker_count - 8'd1;
    end
  end

  // Operator word writes and commits
  assign operator_access = register_write & ((access_index == INDEX_OP_DATA_HI) | (access_index == INDEX_OP_COMMIT));
  assign operator_bank = (access_index == INDEX_OP_COMMIT) ? access_wdata[0] : op_bank;
  assign operator_held = operator_access & marker_in_flight;
  assign operator_timeout = operator_held & (hold_count == HOLD_LIMIT - 8'd1);
  assign operator_refused = operator_access & !marker_in_flight & (operator_bank == active_bank);
  assign operator_go = operator_access & !marker_in_flight & (operator_bank != active_bank);
  assign word_write = operator_go & (access_index == INDEX_OP_DATA_HI);
  assign commit_write = operator_go & (access_index == INDEX_OP_COMMIT);

  assign access_done = access_valid & (!operator_held | operator_timeout);
  assign access_error = operator_timeout | operator_refused;

  // Counts the cycles a held access has waited since it reached this domain
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !operator_held) begin
      hold_count <= 8'd0;
    end else begin
      hold_count <= hold_count + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_valid <= 2'b00;
    end else if (word_write) begin
      bank_valid[operator_bank] <= 1'b0;
    end else if (commit_write) begin
      bank_valid[operator_bank] <= 1'b1;
    end
  end

  // Operator address and data
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      op_addr <= 7'd0;
      op_bank <= 1'b0;
    end else if (word_write) begin
      op_addr <= op_addr + 7'd1;
    end else if (register_write && access_index == INDEX_OP_ADDR) begin
      op_addr <= access_wdata[6:0];
      op_bank <= access_wdata[8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      op_data_low <= 24'd0;
      op_data_high <= 24'd0;
    end else begin
      if (register_write && access_index == INDEX_OP_DATA_LO) begin
        op_data_low <= access_wdata[23:0];
      end
      if (word_write) begin
        op_data_high <= access_wdata[23:0];
      end
    end
  end

  // Load spine
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      load_valid <= 1'b0;
      load_bank <= 1'b0;
      load_addr <= 7'd0;
    end else begin
      load_valid <= word_write;
      if (word_write) begin
        load_bank <= op_bank;
        load_addr <= op_addr;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_write) begin
      load_data <= {access_wdata[23:0], op_data_low};
    end
  end

  // Gain and pass settings
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      gain <= 16'h4000;
    end else if (register_write && access_index == INDEX_GAIN) begin
      gain <= access_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int pass = 0; pass < 6; pass++) begin
      if (!core_reset_n) begin
        pass_enable[pass] <= 1'b0;
        pass_threshold[pass] <= 16'hFFFF;
      end else if (register_write && access_index == INDEX_PASS0 + 5'(pass)) begin
        pass_enable[pass] <= access_wdata[31];
        pass_threshold[pass] <= access_wdata[15:0];
      end
    end
  end

  // Status and stray markers. A new event wins over a clear in the same cycle.
  assign status_events = {|stat_write_dropped, |stat_invalid_swap, |stat_malformed};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status <= 3'd0;
    end else if (register_write && access_index == INDEX_STATUS) begin
      status <= (status & ~access_wdata[2:0]) | status_events;
    end else begin
      status <= status | status_events;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stray_count <= 8'd0;
    end else if (register_write && access_index == INDEX_STRAY_HOPS) begin
      stray_count <= {7'd0, stray_marker};
    end else if (stray_marker && stray_count != 8'hFF) begin
      stray_count <= stray_count + 8'd1;
    end
  end

  // Read data
  always_comb begin
    access_rdata = 32'd0;
    case (access_index)
      INDEX_ID:         access_rdata = ID_VALUE;
      INDEX_STATUS:     access_rdata = {29'd0, status};
      INDEX_STRAY_HOPS: access_rdata = {24'd0, stray_count};
      INDEX_BANK:       access_rdata = {10'd0, stat_bypass, 2'd0, stat_active_bank, 4'd0, bank_valid, marker_in_flight, active_bank};
      INDEX_GAIN:       access_rdata = {16'd0, gain};
      INDEX_OP_ADDR:    access_rdata = {23'd0, op_bank, 1'b0, op_addr};
      INDEX_OP_DATA_LO: access_rdata = {8'd0, op_data_low};
      INDEX_OP_DATA_HI: access_rdata = {8'd0, op_data_high};
      default: begin
        for (int pass = 0; pass < 6; pass++) begin
          if (access_index == INDEX_PASS0 + 5'(pass)) begin
            access_rdata = {pass_enable[pass], 15'd0, pass_threshold[pass]};
          end
        end
      end
    endcase
  end

endmodule
