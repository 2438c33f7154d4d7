// Self-checking testbench of cfr_top against the reference model
`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
module cfr_top_tb;
  import cfr_model_pkg::*;

  // Stream timing in core cycles
`ifdef CFR_ONE_PEAK
  localparam int PEAKS = 1;
`else
  localparam int PEAKS = 2;
`endif
  localparam int LATENCY = 138;
  localparam int PASS_OFFSET = 4;
  localparam int PASS_LATENCY = 22;
  localparam int READ_DECISION = 14;
  localparam int MARKER_FLIGHT = 136;
  localparam int HOLD_LIMIT = 160;
  localparam int RETURN_CYCLES = 60;
  localparam int RETURN_SLACK = 4;

  // Reset windows in core cycles and hclk cycles
  localparam int CORE_ASSERT_CYCLES = 5;
  localparam int CORE_RELEASE_CYCLES = 6;
  localparam int HCLK_SYNC_CYCLES = 4;

  localparam int HCLK_PERIOD_PS = 4000;
  localparam int HCLK_FIRST_EDGE_PS = 1373;
  localparam int AHB_WATCHDOG = 120;
  localparam int MAX_ERRORS = 12;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4346_5201;
  localparam int R_ID = 0;
  localparam int R_STATUS = 1;
  localparam int R_STRAY = 2;
  localparam int R_BANK = 3;
  localparam int R_GAIN = 4;
  localparam int R_PASS = 5;
  localparam int R_OP_ADDR = 11;
  localparam int R_OP_LO = 12;
  localparam int R_OP_HI = 13;
  localparam int R_COMMIT = 14;
  localparam int R_NONE = -1;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_STRAY = 12'h00C;
  localparam logic [11:0] A_BANK = 12'h010;
  localparam logic [11:0] A_GAIN = 12'h014;
  localparam logic [11:0] A_PASS0 = 12'h020;
  localparam logic [11:0] A_OP_ADDR = 12'h040;
  localparam logic [11:0] A_OP_LO = 12'h044;
  localparam logic [11:0] A_OP_HI = 12'h048;
  localparam logic [11:0] A_COMMIT = 12'h04C;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // Write record states
  localparam int W_OPEN = 0;
  localparam int W_DONE = 1;
  localparam int W_FAILED = 2;
  localparam int W_MAYBE = 3;

  // Status event kinds
  localparam int EV_MALFORMED = 0;
  localparam int EV_INVALID_SWAP = 1;
  localparam int EV_STRAY = 3;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  bit test_known = 1'b0;
  bit debug = 1'b0;
  int seed = 1;
  bit round_eco = 1'b0;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  int watchdog_ns = 200000;

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  real core_period_ns = 0.8888;
  int core_period_ps = 889;
  int core_low_ps = 445;
  int core_cycle = 0;
  real hclk_last_rise_ns = 0.0;

  function automatic void setup_clock();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    core_period_ps = int'($rtoi(core_period_ns * 1000.0 + 0.5));
    core_low_ps = core_period_ps - core_period_ps / 2;
  endfunction

  initial begin
    setup_clock();
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_low_ps) * 1ps) core_clk = 1'b0;
    end
  end

  // The hclk offset is not a multiple of the core period, so the two clocks drift through every phase
  initial begin
    #(HCLK_FIRST_EDGE_PS * 1ps) hclk = 1'b1;
    forever begin
      #((HCLK_PERIOD_PS / 2) * 1ps) hclk = 1'b0;
      #((HCLK_PERIOD_PS / 2) * 1ps) hclk = 1'b1;
    end
  end

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge hclk) hclk_last_rise_ns = $realtime / 1ns;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Time of core edge k
  function automatic real edge_ns(input int k);
    return (real'(core_low_ps) + real'(k - 1) * real'(core_period_ps)) / 1000.0;
  endfunction

  function automatic int edge_at_or_after(input real t);
    real k;
    k = (t * 1000.0 - real'(core_low_ps)) / real'(core_period_ps);
    return int'($ceil(k - 1.0e-6)) + 1;
  endfunction

  function automatic int edge_at_or_before(input real t);
    real k;
    k = (t * 1000.0 - real'(core_low_ps)) / real'(core_period_ps);
    return int'($floor(k + 1.0e-6)) + 1;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  //--------------------------------------------------------------------------
  // Random numbers and stimulus
  //--------------------------------------------------------------------------

  // Static methods, so that Verilator calls them instead of expanding them at every use
  class stimulus;
    static logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    static function logic [31:0] random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    static function int range(input int low, input int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function real unit();
      return (real'(random32()) + 0.5) / 4294967296.0;
    endfunction

    static function real gauss();
      return $sqrt(-2.0 * $ln(unit())) * $cos(6.283185307179586 * unit());
    endfunction

    static function logic [31:0] element(input int i, input int q);
      return {q[15:0], i[15:0]};
    endfunction

    static function int clip16(input real v);
      if (v > 32767.0)
        return 32767;
      if (v < -32768.0)
        return -32768;
      return $rtoi(v);
    endfunction

    static function void place(inout vector_t x, input int e, input int i, input int q);
      x[e / 2][32 * (e % 2) +: 32] = element(i, q);
    endfunction

    // Gaussian vector
    static function void gauss_vector(input real sigma, output vector_t x);
      for (int e = 0; e < 16; e++)
        x[e / 2][32 * (e % 2) +: 32] = element(clip16(sigma * gauss()), clip16(sigma * gauss()));
    endfunction

    // Small elements with two peaks
    static function void peak_vector(input int background, input int column0, input int amplitude0, input int column1,
                                     input int amplitude1, output vector_t x);
      real phase;
      int amplitude;
      for (int e = 0; e < 16; e++) begin
        amplitude = (e == column0) ? amplitude0 : (e == column1) ? amplitude1 : range(0, background);
        phase = 6.283185307179586 * unit();
        x[e / 2][32 * (e % 2) +: 32] = element($rtoi(amplitude * $cos(phase)), $rtoi(amplitude * $sin(phase)));
      end
    endfunction

    // A large element of random phase
    static function void big_element(inout vector_t x, input int e, input int low, input int high);
      real phase;
      phase = 6.283185307179586 * unit();
      place(x, e, $rtoi(range(low, high) * $cos(phase)), $rtoi(range(low, high) * $sin(phase)));
    endfunction

    // Extreme operator coefficients
    static function void custom_operator(output logic [47:0] words [128]);
      int coefficient;
      for (int i = 0; i < 128; i++)
        for (int c = 0; c < 4; c++) begin
          case (random32() % 4)
            0: coefficient = 2047;
            1: coefficient = -2048;
            2: coefficient = range(-2048, 2047);
            default: coefficient = 1024;
          endcase
          words[i][12 * c +: 12] = coefficient[11:0];
        end
    endfunction
  endclass

  function automatic logic [31:0] random32();
    return stimulus::random32();
  endfunction

  function automatic int random_range(input int low, input int high);
    return stimulus::range(low, high);
  endfunction

  //--------------------------------------------------------------------------
  // Failure reporting
  //--------------------------------------------------------------------------

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && test_known)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("%0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH %0d at %0.3f ns (core cycle %0d): %s", errors, now_ns(), core_cycle, message);
  endfunction

  always @(negedge core_clk)
    if (errors >= MAX_ERRORS && !finished)
      finish_run();

  initial begin
    #1ps;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    finish_run();
  end

  //--------------------------------------------------------------------------
  // Reset bookkeeping
  //--------------------------------------------------------------------------

  class reset_c;
    real t_assert;
    real t_release = 1.0e30;
  endclass

  reset_c core_resets [$];
  reset_c fabric_resets [$];
  real epoch_ns = 0.0;

  function automatic bit core_in_reset_at(input real t);
    foreach (core_resets[i])
      if (t >= core_resets[i].t_assert && t <= core_resets[i].t_release + CORE_RELEASE_CYCLES * core_period_ns)
        return 1'b1;
    return 1'b0;
  endfunction

  // 0 clear, 1 inside a core reset, 2 across its edge
  function automatic int core_reset_overlap(input real a, input real c);
    real assert_margin;
    real release_margin;
    assert_margin = HCLK_SYNC_CYCLES * 4.0 + CORE_ASSERT_CYCLES * core_period_ns;
    release_margin = HCLK_SYNC_CYCLES * 4.0 + CORE_RELEASE_CYCLES * core_period_ns;
    foreach (core_resets[i]) begin
      if (c < core_resets[i].t_assert)
        continue;
      if (a > core_resets[i].t_release + release_margin)
        continue;
      if (a >= core_resets[i].t_assert + assert_margin && c <= core_resets[i].t_release)
        return 1;
      return 2;
    end
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Reference state: registers with their write windows
  //--------------------------------------------------------------------------

  class reg_write_c;
    int index;
    real t_start;
    real t_end = 1.0e30;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int state = W_OPEN;
    real first_new = 1.0e30;
    real last_old = -1.0e30;
  endclass

  // Index 0 is GAIN, 1 to 6 are PASS0 to PASS5. All share one queue, because Verilator loses entries
  // pushed into an array of queues.
  reg_write_c setting_history [$];
  logic [31:0] setting_base [7];

  logic [31:0] op_addr_value = '0;
  bit op_addr_known = 1'b0;
  logic [31:0] op_lo_value = '0;
  bit op_lo_known = 1'b0;
  logic [31:0] op_hi_value = '0;
  bit op_hi_known = 1'b0;

  // Setting values possible at time t
  function automatic int setting_choices(input int r, input real t, output logic [31:0] v0,
                                         output logic [31:0] v1, output reg_write_c which);
    reg_write_c w;
    v0 = setting_base[r];
    v1 = setting_base[r];
    which = null;
    foreach (setting_history[i]) begin
      w = setting_history[i];
      if (w.index != r || w.state == W_FAILED)
        continue;
      if (t < w.t_start)
        break;
      if (w.state == W_DONE && t > w.t_end) begin
        v0 = w.new_value;
        continue;
      end
      if (t >= w.first_new) begin
        v0 = w.new_value;
        continue;
      end
      if (t <= w.last_old || w.old_value == w.new_value)
        break;
      v1 = w.new_value;
      which = w;
      return 2;
    end
    v1 = v0;
    return 1;
  endfunction

  // Side of a write taken by a vector
  function automatic void setting_resolved(input reg_write_c w, input real t, input bit took_new);
    if (took_new) begin
      if (t < w.first_new)
        w.first_new = t;
    end else if (t > w.last_old)
      w.last_old = t;
    if (w.last_old >= w.first_new)
      fail($sformatf("setting write %08h -> %08h applied to a vector at %0.3f ns after an earlier vector took it, or the reverse",
                     w.old_value, w.new_value, t));
    if (took_new && w.state == W_FAILED)
      fail($sformatf("a vector used setting %08h of a write that failed", w.new_value));
  endfunction

  function automatic void settings_reset();
    setting_history.delete();
    for (int r = 0; r < 7; r++) begin
      setting_base[r] = (r == 0) ? 32'h0000_4000 : 32'h0000_FFFF;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Reference state: banks, markers and operator words
  //--------------------------------------------------------------------------

  class marker_c;
    int edge_index;
    bit bank;
    int usable = -1;
  endclass

  class bank_op_c;
    bit commit;
    bit bank;
    real t_low;
    real t_high;
  endclass

  marker_c markers [$];
  bank_op_c bank_ops [$];
  logic [47:0] operator_memory [2][128];
  int markers_total = 0;

  // A marker sampled at edge n keeps operator writes on hold for the next 136 cycles
  function automatic bit in_flight(input int cycle);
    for (int i = markers.size() - 1; i >= 0; i--) begin
      if (markers[i].edge_index < cycle && cycle <= markers[i].edge_index + MARKER_FLIGHT)
        return 1'b1;
      if (markers[i].edge_index + MARKER_FLIGHT < cycle)
        break;
    end
    return 1'b0;
  endfunction

  function automatic bit active_after(input int cycle);
    bit bank;
    bank = 1'b0;
    foreach (markers[i])
      if (markers[i].edge_index < cycle)
        bank = markers[i].bank;
    return bank;
  endfunction

  // Committed flag at t, -1 if open
  function automatic int committed_at(input bit bank, input real t);
    int flag;
    flag = 0;
    foreach (bank_ops[i]) begin
      if (bank_ops[i].bank != bank)
        continue;
      if (bank_ops[i].t_high <= t)
        flag = bank_ops[i].commit;
      else if (bank_ops[i].t_low <= t)
        return -1;
    end
    return flag;
  endfunction

  function automatic int marker_usable(input marker_c m);
    int flag;
    if (m.usable >= 0)
      return m.usable;
    flag = committed_at(m.bank, edge_ns(m.edge_index));
    if (flag < 0)
      fail($sformatf("bench: commit state of bank %0d is unresolved at the marker of edge %0d", m.bank, m.edge_index));
    if (core_cycle > m.edge_index + 60)
      m.usable = (flag > 0);
    return flag > 0;
  endfunction

  function automatic void banks_reset();
    markers.delete();
    bank_ops.delete();
  endfunction

  // Operator write or commit arriving at cycle t
  function automatic void bank_op_outcome(input int t, input bit bank, output bit error,
                                          output int decided, output bit performed);
    int d;
    d = t;
    while (in_flight(d) && d - t < HOLD_LIMIT)
      d++;
    if (in_flight(d)) begin
      error = 1'b1;
      performed = 1'b0;
      decided = t + HOLD_LIMIT;
      return;
    end
    decided = d;
    performed = (bank != active_after(d));
    error = !performed;
  endfunction

  //--------------------------------------------------------------------------
  // Reference state: status and stray-hop events
  //--------------------------------------------------------------------------

  class event_c;
    int kind;
    real t_low;
    real t_high;
  endclass

  class clear_c;
    int mask;
    real t_low;
    real t_high;
  endclass

  event_c events [$];
  clear_c clears [$];

  function automatic void add_event(input int kind, input int first_edge, input int last_edge);
    event_c e;
    e = new();
    e.kind = kind;
    e.t_low = edge_ns(first_edge);
    e.t_high = edge_ns(last_edge);
    events.push_back(e);
  endfunction

  function automatic void add_clear(input int mask, input real a, input real c);
    clear_c k;
    k = new();
    k.mask = mask;
    k.t_low = a;
    k.t_high = c;
    clears.push_back(k);
  endfunction

  function automatic void last_clear(input int kind, output real low, output real high);
    low = epoch_ns;
    high = epoch_ns;
    foreach (clears[i])
      if (clears[i].mask[kind]) begin
        low = clears[i].t_low;
        high = clears[i].t_high;
      end
  endfunction

  // Events surely and possibly counted
  function automatic void count_events(input int kind, input real a, input real c, output int sure, output int maybe);
    real low;
    real high;
    last_clear(kind, low, high);
    sure = 0;
    maybe = 0;
    foreach (events[i]) begin
      if (events[i].kind != kind)
        continue;
      if (events[i].t_low > high && events[i].t_high < a)
        sure++;
      if (events[i].t_high >= low && events[i].t_low <= c)
        maybe++;
    end
  endfunction

  function automatic void status_reset();
    events.delete();
    clears.delete();
  endfunction

  // Core reset of the reference state
  function automatic void core_epoch(input real t);
    epoch_ns = t;
    settings_reset();
    banks_reset();
    status_reset();
    op_addr_known = 1'b0;
    op_lo_known = 1'b0;
    op_hi_known = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Reference stream
  //--------------------------------------------------------------------------

  typedef class vector_c;

  class pair_c;
    int edge_index;
    logic first;
    logic hop;
    logic [63:0] data;
    vector_c vector;
    int pair_index;
    int gain_edge;
  endclass

  class vector_c;
    int edge0;
    logic [63:0] x [8];
    marker_c marker;
    bit computed = 1'b0;
    int items = 0;
    reg_write_c item_write [7];
    real item_time [7];
    logic [55:0] candidate [$];
    int candidate_mask [$];
    bit candidate_alive [$];
  endclass

  typedef struct packed {
    logic valid;
    logic first;
    logic hop;
    logic [63:0] data;
  } beat_t;

  beat_t stream_queue [$];
  beat_t driven_beat = '0;
  int quiet_cycles = 0;
  logic core_rst_seen = 1'b0;

  pair_c expected_out [int];
  bit first_dont_care [int];
  pair_c open_pairs [$];
  int last_gain_edge = -1;
  int last_first_edge = 0;
  bit model_on = 1'b0;

  // Workload figures
  int first_drive_cycle = -1;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int vectors_out = 0;
  int pairs_checked = 0;
  int corrected_vectors = 0;
  int open_vectors = 0;
  int took_new = 0;
  int took_old = 0;
  int first_on_idle = 0;
  int longest_latency = 0;
  bit full_scale_probe = 1'b0;
  int full_scale_lanes = 0;

  // One peak: pass corrections that a second peak would change, and those where peak 0 ties with a later
  // element whose choice would change them, counted on each vector's first candidate settings
  bit one_peak_counting = 1'b0;
  int second_peak_passes = 0;
  int tie_passes = 0;

  function automatic real pass_sample_ns(input int edge0, input int pass);
    return edge_ns(edge0 + PASS_OFFSET + PASS_LATENCY * pass);
  endfunction

  // Peak columns must be loaded words
  function automatic void check_columns_known(input vector_t x, input logic [15:0] t, input bit bank);
    int column [2];
    bit exists [2];
    find_peaks(x, t, PEAKS, column[0], exists[0], column[1], exists[1]);
    for (int k = 0; k < 2; k++)
      if (exists[k])
        for (int j = 0; j < 8; j++)
          if ($isunknown(operator_memory[bank][{column[k][3:0], j[2:0]}]))
            fail($sformatf("bench: peak in column %0d of bank %0d, whose words are unknown", column[k], bank));
  endfunction

  function automatic void count_one_peak_cases(input vector_t x, input logic [15:0] t, input operator_t op,
                                               input vector_t y);
    vector_t other_x;
    vector_t other_y;
    int column0;
    int column1;
    bit exists0;
    bit exists1;
    find_peaks(x, t, 2, column0, exists0, column1, exists1);
    if (!exists1)
      return;
    pass_vector(x, t, op, 2, round_eco, other_y);
    if (other_y != y)
      second_peak_passes++;
    if (magnitude(element_of(x, column0)) != magnitude(element_of(x, column1)))
      return;
    other_x = x;
    other_x[column0 / 2][32 * (column0 % 2) +: 32] = '0;
    pass_vector(other_x, t, op, 1, round_eco, other_y);
    other_y[column0 / 2][32 * (column0 % 2) +: 32] = element_of(y, column0);
    if (other_y != y)
      tie_passes++;
  endfunction

  function automatic void compute_vector(input vector_t x_in, input logic [31:0] setting [7], input bit bank,
                                         input bit usable, output logic [55:0] dac [8], output bit corrected);
    vector_t x;
    vector_t y;
    operator_t op;
    logic [15:0] threshold;
    corrected = 1'b0;
    for (int i = 0; i < 128; i++)
      op[i] = operator_memory[bank][i];
    for (int j = 0; j < 8; j++)
      x[j] = gain_pair(x_in[j], setting[0][15:0]);
    for (int p = 0; p < 6; p++) begin
      if (setting[p + 1][31] && usable) begin
        threshold = setting[p + 1][15:0];
        check_columns_known(x, threshold, bank);
        pass_vector(x, threshold, op, PEAKS, round_eco, y);
        if (PEAKS == 1 && one_peak_counting)
          count_one_peak_cases(x, threshold, op, y);
        for (int j = 0; j < 8; j++) begin
          if (y[j] != x[j])
            corrected = 1'b1;
          x[j] = y[j];
        end
      end
    end
    for (int j = 0; j < 8; j++)
      dac[j] = dac_pair(x[j]);
  endfunction

  // Candidates for open setting writes
  function automatic void expect_vector(input vector_c v);
    logic [31:0] v0 [7];
    logic [31:0] v1 [7];
    logic [31:0] setting [7];
    int choices;
    int ambiguous [7];
    bit bank;
    bit usable;
    vector_t x;
    logic [55:0] dac [8];
    bit corrected;
    reg_write_c w;
    v.items = 0;
    for (int r = 0; r < 7; r++) begin
      real t;
      t = (r == 0) ? edge_ns(v.edge0) : pass_sample_ns(v.edge0, r - 1);
      choices = setting_choices(r, t, v0[r], v1[r], w);
      if (choices == 2) begin
        ambiguous[v.items] = r;
        v.item_write[v.items] = w;
        v.item_time[v.items] = t;
        v.items++;
      end
    end
    if (v.items > 0)
      open_vectors++;
    bank = 1'b0;
    usable = 1'b0;
    if (v.marker != null) begin
      bank = v.marker.bank;
      usable = marker_usable(v.marker);
    end
    for (int j = 0; j < 8; j++)
      x[j] = v.x[j];
    for (int mask = 0; mask < (1 << v.items); mask++) begin
      for (int r = 0; r < 7; r++)
        setting[r] = v0[r];
      for (int i = 0; i < v.items; i++)
        if (mask[i])
          setting[ambiguous[i]] = v1[ambiguous[i]];
      one_peak_counting = mask == 0;
      compute_vector(x, setting, bank, usable, dac, corrected);
      if (mask == 0 && corrected)
        corrected_vectors++;
      for (int j = 0; j < 8; j++)
        v.candidate.push_back(dac[j]);
      v.candidate_mask.push_back(mask);
      v.candidate_alive.push_back(1'b1);
    end
    v.computed = 1'b1;
    if (debug) begin
      $display("DEBUG %0.3f vector at edge %0d (%0.3f ns): gain %08h, %0d open writes, bank %0d usable %b", now_ns(), v.edge0,
               edge_ns(v.edge0), v0[0], v.items, bank, usable);
      foreach (setting_history[i])
        $display("DEBUG   setting %0d write %08h->%08h state %0d %0.3f..%0.3f new from %0.3f old until %0.3f",
                 setting_history[i].index, setting_history[i].old_value, setting_history[i].new_value,
                 setting_history[i].state, setting_history[i].t_start, setting_history[i].t_end,
                 setting_history[i].first_new, setting_history[i].last_old);
    end
  endfunction

  function automatic void resolve_vector(input vector_c v);
    int agree_new;
    int agree_old;
    for (int i = 0; i < v.items; i++) begin
      agree_new = 0;
      agree_old = 0;
      foreach (v.candidate_alive[c])
        if (v.candidate_alive[c]) begin
          if (v.candidate_mask[c][i])
            agree_new++;
          else
            agree_old++;
        end
      if (agree_new > 0 && agree_old == 0) begin
        setting_resolved(v.item_write[i], v.item_time[i], 1'b1);
        took_new++;
      end
      if (agree_old > 0 && agree_new == 0) begin
        setting_resolved(v.item_write[i], v.item_time[i], 1'b0);
        took_old++;
      end
    end
  endfunction

  function automatic string describe_settings(input vector_c v, input int mask);
    string s;
    s = "";
    for (int i = 0; i < v.items; i++)
      s = {s, $sformatf(" open write %08h->%08h took %s;", v.item_write[i].old_value, v.item_write[i].new_value,
                        mask[i] ? "new" : "old")};
    return s;
  endfunction

  function automatic void check_pair(input pair_c p);
    logic [55:0] expected;
    int matched;
    int first_alive;
    logic [31:0] v0;
    logic [31:0] v1;
    reg_write_c w;
    if (dac_valid !== 1'b1) begin
      fail($sformatf("dac_valid expected 1, seen %b (pair %0d sampled at tile edge %0d)", dac_valid,
                     p.pair_index, p.edge_index));
      return;
    end
    if (dac_first !== p.first)
      fail($sformatf("dac_first expected %b, seen %b (tile edge %0d)", p.first, dac_first, p.edge_index));
    if (p.vector == null) begin
      if (p.gain_edge < 0) begin
        fail("bench: pair outside a vector with no gain captured since reset");
        return;
      end
      void'(setting_choices(0, edge_ns(p.gain_edge), v0, v1, w));
      if (dac_data !== dac_pair(gain_pair(p.data, v0[15:0])) && dac_data !== dac_pair(gain_pair(p.data, v1[15:0])))
        fail($sformatf("dac_data expected %014h (uncorrected pair), seen %014h (tile edge %0d, data %016h)",
                       dac_pair(gain_pair(p.data, v0[15:0])), dac_data, p.edge_index, p.data));
      pairs_checked++;
      return;
    end
    if (!p.vector.computed)
      expect_vector(p.vector);
    matched = 0;
    first_alive = -1;
    foreach (p.vector.candidate_alive[c])
      if (p.vector.candidate_alive[c]) begin
        if (first_alive < 0)
          first_alive = c;
        if (p.vector.candidate[c * 8 + p.pair_index] === dac_data)
          matched++;
      end
    if (matched == 0) begin
      expected = p.vector.candidate[first_alive * 8 + p.pair_index];
      fail($sformatf("dac_data expected %014h, seen %014h (pair %0d of the vector at tile edge %0d, %0d candidates;%s)",
                     expected, dac_data, p.pair_index, p.vector.edge0, p.vector.candidate_alive.size(),
                     describe_settings(p.vector, p.vector.candidate_mask[first_alive])));
    end else
      foreach (p.vector.candidate_alive[c])
        if (p.vector.candidate[c * 8 + p.pair_index] !== dac_data)
          p.vector.candidate_alive[c] = 1'b0;
    if (p.pair_index == 7)
      resolve_vector(p.vector);
    pairs_checked++;

    // Full scale, checked without the model
    if (full_scale_probe)
      for (int lane = 0; lane < 4; lane++)
        if (p.data[16 * lane +: 16] inside {16'h7FFF, 16'h7FFE, 16'h8000}) begin
          full_scale_lanes++;
          if (dac_data[14 * lane +: 14] !== ((p.data[16 * lane +: 16] == 16'h8000) ? 14'h2000 : 14'h1FFF))
            fail($sformatf("full scale %04h in lane %0d reached the DAC as %04h", p.data[16 * lane +: 16], lane,
                           dac_data[14 * lane +: 14]));
        end
  endfunction

  function automatic void expect_nothing(input int cycle);
    if (dac_valid !== 1'b0)
      fail($sformatf("dac_valid expected 0, seen %b", dac_valid));
    if (dac_first !== 1'b0 && !first_dont_care.exists(cycle))
      fail($sformatf("dac_first expected 0, seen %b", dac_first));
    if (dac_first === 1'b1 && first_dont_care.exists(cycle))
      first_on_idle++;
    if (dac_data !== '0)
      fail($sformatf("dac_data expected 0 while dac_valid is low, seen %014h", dac_data));
  endfunction

  // 0 kept, 1 maybe lost, 2 lost to a reset
  function automatic int reset_kill(input pair_c p);
    real t0;
    real t;
    t0 = edge_ns(p.edge_index);
    t = now_ns();
    foreach (core_resets[i])
      if (core_resets[i].t_assert > t0 && core_resets[i].t_assert <= t)
        return (t <= core_resets[i].t_assert + CORE_ASSERT_CYCLES * core_period_ns) ? 1 : 2;
    return 0;
  endfunction

  function automatic void check_dac();
    int k;
    int kill;
    pair_c p;
    k = core_cycle;
    if (!checking) begin
      expected_out.delete(k);
      return;
    end
    if (expected_out.exists(k)) begin
      p = expected_out[k];
      expected_out.delete(k);
      kill = reset_kill(p);
      if (kill == 2 || (kill == 1 && dac_valid === 1'b0))
        expect_nothing(k);
      else begin
        check_pair(p);
        if (dac_valid === 1'b1 && k - (p.edge_index - 1) > longest_latency)
          longest_latency = k - (p.edge_index - 1);
        if (first_out_cycle < 0)
          first_out_cycle = k;
        last_out_cycle = k;
        if (p.first)
          vectors_out++;
      end
    end else
      expect_nothing(k);
    first_dont_care.delete(k);
  endfunction

  function automatic void malformed(input pair_c p);
    p.vector = null;
    for (int q = 0; q < 6; q++)
      add_event(EV_MALFORMED, p.edge_index + PASS_OFFSET + PASS_LATENCY * q,
                p.edge_index + PASS_OFFSET + PASS_LATENCY * q + PASS_LATENCY + 8);
  endfunction

  function automatic void flush_open_pairs();
    foreach (open_pairs[i])
      malformed(open_pairs[i]);
    open_pairs.delete();
  endfunction

  // Beat sampled at edge core_cycle
  function automatic void register_sample();
    int n;
    beat_t b;
    pair_c p;
    marker_c m;
    vector_c v;
    n = core_cycle;
    b = driven_beat;
    if (!model_on || core_in_reset_at(edge_ns(n))) begin
      open_pairs.delete();
      last_gain_edge = -1;
      return;
    end
    if (b.hop && !(b.valid && b.first))
      add_event(EV_STRAY, n, n + 6);
    if (!b.valid) begin
      if (b.first)
        first_dont_care[n + LATENCY - 1] = 1'b1;
      flush_open_pairs();
      return;
    end
    if (first_drive_cycle < 0)
      first_drive_cycle = n - 1;
    p = new();
    p.edge_index = n;
    p.first = b.first;
    p.hop = b.hop;
    p.data = b.data;
    p.vector = null;
    if (b.first) begin
      flush_open_pairs();
      last_gain_edge = n;
      last_first_edge = n;
      if (b.hop) begin
        m = new();
        m.edge_index = n;
        m.bank = (markers.size() > 0) ? !markers[$].bank : 1'b1;
        markers.push_back(m);
        markers_total++;
      end
      open_pairs.push_back(p);
    end else if (open_pairs.size() > 0 && open_pairs.size() < 8 && open_pairs[$].edge_index == n - 1)
      open_pairs.push_back(p);
    else begin
      flush_open_pairs();
      malformed(p);
    end
    p.gain_edge = last_gain_edge;
    p.pair_index = open_pairs.size() - 1;
    if (open_pairs.size() == 8) begin
      v = new();
      v.edge0 = open_pairs[0].edge_index;
      for (int j = 0; j < 8; j++) begin
        v.x[j] = open_pairs[j].data;
        open_pairs[j].vector = v;
        open_pairs[j].pair_index = j;
      end
      v.marker = (markers.size() > 0) ? markers[$] : null;
      open_pairs.delete();
    end
    expected_out[n + LATENCY - 1] = p;
  endfunction

  function automatic void drive_beat();
    beat_t b;
    // After a core reset the stream resumes idle for a few cycles, then at a vector boundary
    if (core_rst_n && !core_rst_seen) begin
      quiet_cycles = CORE_RELEASE_CYCLES + 1;
      while (stream_queue.size() > 0 && !(stream_queue[0].valid && stream_queue[0].first))
        void'(stream_queue.pop_front());
    end
    core_rst_seen = core_rst_n;
    b.valid = 1'b0;
    b.first = 1'b0;
    b.hop = 1'b0;
    b.data = {random32(), random32()};
    if (quiet_cycles > 0)
      quiet_cycles--;
    else if (stream_queue.size() > 0)
      b = stream_queue.pop_front();
    driven_beat = b;
    tile_valid <= b.valid;
    tile_first <= b.first;
    tile_hop <= b.hop;
    tile_data <= b.data;
  endfunction

  always @(negedge core_clk) begin
    register_sample();
    check_dac();
    drive_beat();
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  class transfer_c;
    bit select = 1'b1;
    logic [1:0] trans = NONSEQ;
    bit write = 1'b0;
    logic [11:0] addr = '0;
    logic [2:0] size = 3'd2;
    logic [31:0] wdata = '0;
    int other_wait = 0;
    bit started = 1'b0;
    bit done = 1'b0;
    bit aborted = 1'b0;
    real t_start = 0.0;
    real t_end = 0.0;
    real t_abort = 0.0;
    bit error = 1'b0;
    logic [31:0] rdata = '0;
    int waits = 0;
    bit error_first = 1'b0;
    reg_write_c record;
  endclass

  transfer_c ahb_queue [$];
  transfer_c address_phase;
  transfer_c data_phase;
  bit data_phase_dut = 1'b0;
  logic other_ready = 1'b1;
  logic bus_ready_seen = 1'b1;
  logic resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic hresetn_at_rise = 1'b0;
  bit fabric_release_request = 1'b0;
  bit traffic_in_reset = 1'b0;
  int accesses_done = 0;
  int error_responses = 0;
  int cut_accesses = 0;

  assign ahb_hready = data_phase_dut ? ahb_hreadyout : other_ready;

  always @(posedge hclk) hresetn_at_rise = hresetn;

  function automatic transfer_c idle_transfer();
    transfer_c x;
    x = new();
    x.trans = IDLE;
    x.select = random32() % 3 == 0;
    x.write = random32() % 2;
    x.addr = random32();
    x.size = random32() % 4;
    return x;
  endfunction

  function automatic bit is_transfer(input transfer_c x);
    return x.trans == NONSEQ || x.trans == SEQ;
  endfunction

  function automatic void drive_address_phase();
    ahb_hsel <= address_phase.select;
    ahb_haddr <= address_phase.addr;
    ahb_htrans <= address_phase.trans;
    ahb_hwrite <= address_phase.write;
    ahb_hsize <= address_phase.size;
    if (data_phase != null && is_transfer(data_phase) && data_phase.write)
      ahb_hwdata <= data_phase.wdata;
    else
      ahb_hwdata <= random32();
  endfunction

  function automatic void abort_transfers();
    if (data_phase != null && is_transfer(data_phase) && !data_phase.done) begin
      data_phase.aborted = 1'b1;
      data_phase.t_abort = now_ns();
      cut_accesses++;
      if (data_phase.select)
        access_aborted(data_phase);
    end
    if (address_phase != null && is_transfer(address_phase))
      address_phase.aborted = 1'b1;
    data_phase = null;
    address_phase = null;
    data_phase_dut = 1'b0;
    other_ready = 1'b1;
    bus_ready_seen = 1'b1;
  endfunction

  function automatic void ahb_cycle();
    logic ready_now;
    logic resp_now;

    // Transfers at the rising edge just passed
    if (hresetn_at_rise && bus_ready_seen) begin
      if (data_phase != null) begin
        data_phase.done = 1'b1;
        data_phase.t_end = hclk_last_rise_ns;
        data_phase.error = resp_seen;
        data_phase.rdata = rdata_seen;
        if (data_phase.select && is_transfer(data_phase)) begin
          accesses_done++;
          error_responses += resp_seen;
          access_done(data_phase);
        end
      end
      data_phase = address_phase;
      address_phase = null;
      data_phase_dut = 1'b0;
      if (data_phase != null) begin
        data_phase.started = 1'b1;
        data_phase.t_start = hclk_last_rise_ns;
        data_phase_dut = data_phase.select;
        if (data_phase.select && is_transfer(data_phase))
          access_started(data_phase);
      end
    end

    // Fabric reset aborts transfers
    if (!hresetn) begin
      abort_transfers();
      if (!hresetn_at_rise && checking && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("during hresetn: hreadyout expected 1, seen %b; hresp expected 0, seen %b",
                       ahb_hreadyout, ahb_hresp));
      if (!fabric_release_request) begin
        ahb_hsel <= traffic_in_reset;
        ahb_haddr <= A_GAIN;
        ahb_htrans <= traffic_in_reset ? NONSEQ : IDLE;
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= 32'h0000_1357;
        return;
      end
      fabric_release_request = 1'b0;
      hresetn = 1'b1;
      fabric_resets[$].t_release = now_ns();
    end

    // Next address phase
    if (address_phase == null || (address_phase.trans == IDLE && ahb_queue.size() > 0))
      address_phase = (ahb_queue.size() > 0) ? ahb_queue.pop_front() : idle_transfer();
    drive_address_phase();

    // Response of the current data phase
    ready_now = ahb_hreadyout;
    resp_now = ahb_hresp;
    other_ready = 1'b1;
    if (data_phase != null && data_phase_dut && checking) begin
      if (!is_transfer(data_phase)) begin
        if (ready_now !== 1'b1 || resp_now !== 1'b0)
          fail($sformatf("IDLE or BUSY transfer: expected zero-wait OKAY, seen hreadyout %b hresp %b",
                         ready_now, resp_now));
      end else if (data_phase.error_first) begin
        if (ready_now !== 1'b1 || resp_now !== 1'b1)
          fail($sformatf("second ERROR cycle of %03h: expected hreadyout 1 hresp 1, seen %b %b",
                         data_phase.addr, ready_now, resp_now));
      end else begin
        if (ready_now === 1'b1 && resp_now === 1'b1)
          fail($sformatf("ERROR of %03h without its first cycle", data_phase.addr));
        if ($isunknown({ready_now, resp_now}))
          fail($sformatf("unknown response hreadyout %b hresp %b", ready_now, resp_now));
        if (resp_now === 1'b1 && ready_now === 1'b0)
          data_phase.error_first = 1'b1;
      end
      if (ready_now !== 1'b1) begin
        data_phase.waits++;
        if (data_phase.waits == AHB_WATCHDOG)
          fail($sformatf("access to %03h still waiting after %0d hclk cycles", data_phase.addr, AHB_WATCHDOG));
      end
    end else if (data_phase != null && !data_phase_dut && is_transfer(data_phase)) begin
      other_ready = data_phase.waits >= data_phase.other_wait;
      data_phase.waits++;
    end
    bus_ready_seen = data_phase_dut ? ready_now : other_ready;
    resp_seen = resp_now;
    rdata_seen = ahb_hrdata;
  endfunction

  always @(negedge hclk) ahb_cycle();

  function automatic transfer_c make_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
    transfer_c x;
    x = new();
    x.write = write;
    x.addr = addr;
    x.wdata = data;
    return x;
  endfunction

  task automatic ahb_wait(input transfer_c x);
    while (!x.done && !x.aborted)
      @(negedge hclk);
  endtask

  task automatic ahb_access(input transfer_c x);
    ahb_queue.push_back(x);
    ahb_wait(x);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_access(make_transfer(1'b1, addr, data));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    transfer_c x;
    x = make_transfer(1'b0, addr, '0);
    ahb_access(x);
    data = x.rdata;
  endtask

  task automatic ahb_write_expect(input logic [11:0] addr, input logic [31:0] data, input bit error);
    transfer_c x;
    x = make_transfer(1'b1, addr, data);
    ahb_access(x);
    if (x.done && x.error != error)
      fail($sformatf("write %03h: test expected %s, seen %s", addr, error ? "ERROR" : "OKAY", x.error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    transfer_c x;
    x = make_transfer(1'b0, addr, '0);
    ahb_access(x);
    if (x.done && (x.error || ((x.rdata ^ value) & mask) != 0))
      fail($sformatf("read %03h: test expected %08h under mask %08h with OKAY, seen %08h %s", addr, value, mask,
                     x.rdata, x.error ? "ERROR" : "OKAY"));
  endtask

  //--------------------------------------------------------------------------
  // Register model
  //--------------------------------------------------------------------------

  function automatic int decode(input logic [11:0] addr, input logic [2:0] size);
    if (size != 3'd2 || addr[1:0] != 2'b00)
      return R_NONE;
    case (addr)
      A_ID: return R_ID;
      A_STATUS: return R_STATUS;
      A_STRAY: return R_STRAY;
      A_BANK: return R_BANK;
      A_GAIN: return R_GAIN;
      A_OP_ADDR: return R_OP_ADDR;
      A_OP_LO: return R_OP_LO;
      A_OP_HI: return R_OP_HI;
      A_COMMIT: return R_COMMIT;
      default: ;
    endcase
    if (addr >= A_PASS0 && addr < A_PASS0 + 12'd24)
      return R_PASS + (addr - A_PASS0) / 4;
    return R_NONE;
  endfunction

  function automatic int setting_index(input int r);
    return (r == R_GAIN) ? 0 : r - R_PASS + 1;
  endfunction

  function automatic logic [31:0] setting_mask(input int r);
    return (r == R_GAIN) ? 32'h0000_FFFF : 32'h8000_FFFF;
  endfunction

  function automatic string access_name(input transfer_c x);
    return $sformatf("%s %03h (size %0d, address phase %0.3f ns, answer %0.3f ns)", x.write ? "write" : "read",
                     x.addr, x.size, x.t_start, x.t_end);
  endfunction

  function automatic void access_started(input transfer_c x);
    int r;
    int s;
    logic [31:0] v0;
    logic [31:0] v1;
    reg_write_c w;
    r = decode(x.addr, x.size);
    if (!x.write || (r != R_GAIN && !(r >= R_PASS && r < R_PASS + 6)))
      return;
    s = setting_index(r);
    void'(setting_choices(s, 1.0e29, v0, v1, w));
    x.record = new();
    x.record.index = s;
    x.record.t_start = x.t_start;
    x.record.old_value = v0;
    x.record.new_value = x.wdata & setting_mask(r);
    setting_history.push_back(x.record);
  endfunction

  function automatic void setting_write_done(input transfer_c x, input int r, input bit performed);
    int s;
    s = setting_index(r);
    if (debug)
      $display("DEBUG %0.3f setting %0d write %08h performed %b window %0.3f..%0.3f", now_ns(), s, x.wdata, performed,
               x.t_start, x.t_end);
    if (x.record == null)
      return;
    if (!performed) begin
      x.record.state = W_FAILED;
      return;
    end
    x.record.state = W_DONE;
    x.record.t_end = x.t_end;
    // A write that started before a core reset and ends after it counts in the new epoch
    if (x.t_start < epoch_ns) begin
      x.record.t_start = epoch_ns;
      x.record.old_value = setting_base[s];
      setting_history.push_back(x.record);
    end
  endfunction

  // An answer after a hold may take as long as the slowest plain access seen so far, and no longer
  int plain_access_cycles = 0;

  function automatic int return_cycles();
    return (plain_access_cycles > 0) ? plain_access_cycles + RETURN_SLACK : RETURN_CYCLES;
  endfunction

  // Operator write or commit answer
  function automatic void bank_op_done(input transfer_c x, input int r);
    bit bank;
    int first;
    int last;
    int arrival_last;
    bit error;
    int decided;
    bit performed;
    bit can_error;
    bit can_okay;
    int low;
    int high;
    bank_op_c op;
    bank = (r == R_COMMIT) ? x.wdata[0] : op_addr_value[8];
    first = edge_at_or_after(x.t_start);
    last = edge_at_or_before(x.t_end);
    arrival_last = (plain_access_cycles > 0 && first + plain_access_cycles < last) ? first + plain_access_cycles : last;
    can_error = 1'b0;
    can_okay = 1'b0;
    low = 1 << 30;
    high = -1;
    for (int t = first; t <= arrival_last; t++) begin
      bank_op_outcome(t, bank, error, decided, performed);
      if (decided > last || decided < last - return_cycles())
        continue;
      if (error)
        can_error = 1'b1;
      else begin
        can_okay = 1'b1;
        if (!x.error) begin
          low = (decided < low) ? decided : low;
          high = (decided > high) ? decided : high;
        end
      end
    end
    if (x.error ? !can_error : !can_okay) begin
      fail($sformatf("%s to bank %0d: %s is not possible (OKAY %s, ERROR %s; active bank %0d, marker in flight %b at arrival, %0d hclk waits)",
                     access_name(x), bank, x.error ? "ERROR" : "OKAY", can_okay ? "possible" : "impossible",
                     can_error ? "possible" : "impossible", active_after(first), in_flight(first), x.waits));
      if (!x.error) begin
        low = first;
        high = last;
      end
    end
    if (x.error)
      return;
    op = new();
    op.commit = (r == R_COMMIT);
    op.bank = bank;
    op.t_low = edge_ns(low);
    op.t_high = edge_ns(high);
    bank_ops.push_back(op);
    if (r == R_OP_HI)
      word_written(bank);
  endfunction

  function automatic void word_written(input bit bank);
    if (op_addr_known && op_lo_known)
      operator_memory[bank][op_addr_value[6:0]] = {op_hi_value[23:0], op_lo_value[23:0]};
    else
      operator_memory[bank][op_addr_value[6:0]] = 'x;
    op_addr_value[6:0] = op_addr_value[6:0] + 7'd1;
  endfunction

  function automatic logic [31:0] bank_register(input real a, input real c, output logic [31:0] care);
    logic [31:0] value;
    int first;
    int last;
    int swap;
    bit bank;
    int flag0;
    int flag1;
    value = '0;
    care = '1;
    first = edge_at_or_after(a) - 6;
    last = edge_at_or_before(c);

    // Marker in flight and active bank
    value[0] = active_after(first);
    if (active_after(first) != active_after(last + 1) || in_flight(first) || in_flight(last))
      care[0] = 1'b0;
    value[1] = in_flight(first);
    if (in_flight(first) != in_flight(last) || in_flight(first) != in_flight(first + 3) ||
        in_flight(last) != in_flight(last - 3))
      care[1] = 1'b0;

    // Committed flags
    for (int b = 0; b < 2; b++) begin
      flag0 = committed_at(b, edge_ns(first));
      flag1 = committed_at(b, c);
      value[2 + b] = (flag1 > 0);
      if (flag0 != flag1 || flag1 < 0)
        care[2 + b] = 1'b0;
    end

    // Active bank and bypass of every pass
    for (int p = 0; p < 6; p++) begin
      bank = 1'b0;
      value[16 + p] = 1'b1;
      foreach (markers[i]) begin
        swap = markers[i].edge_index + PASS_OFFSET + PASS_LATENCY * p + READ_DECISION;
        if (swap <= first) begin
          bank = markers[i].bank;
          value[16 + p] = !marker_usable(markers[i]);
        end else if (swap <= last) begin
          care[8 + p] = 1'b0;
          care[16 + p] = 1'b0;
        end
      end
      value[8 + p] = bank;
    end
    return value;
  endfunction

  function automatic void check_read(input transfer_c x, input int r);
    logic [31:0] expected;
    logic [31:0] care;
    logic [31:0] v0;
    logic [31:0] v1;
    reg_write_c w;
    int sure;
    int maybe;
    int s;
    expected = '0;
    care = '1;
    case (r)
      R_ID: expected = ID_VALUE;
      R_COMMIT: expected = '0;
      R_STATUS: begin
        care = 32'hFFFF_FFFF;
        for (int b = 0; b < 3; b++) begin
          if (b == EV_INVALID_SWAP)
            add_swap_events();
          count_events(b, x.t_start, x.t_end, sure, maybe);
          expected[b] = (sure > 0);
          if (sure == 0 && maybe > 0)
            care[b] = 1'b0;
        end
      end
      R_STRAY: begin
        count_events(EV_STRAY, x.t_start, x.t_end, sure, maybe);
        sure = (sure > 255) ? 255 : sure;
        maybe = (maybe > 255) ? 255 : maybe;
        if (x.rdata[31:8] != 0 || x.rdata[7:0] < sure || x.rdata[7:0] > maybe)
          fail($sformatf("%s: STRAY_HOPS expected %0d to %0d, seen %08h", access_name(x), sure, maybe, x.rdata));
        return;
      end
      R_BANK: begin
        expected = bank_register(x.t_start, x.t_end, care);
        resolve_committed(x, care);
      end
      R_OP_ADDR: begin
        if (!op_addr_known) begin
          op_addr_value = x.rdata;
          op_addr_known = 1'b1;
        end
        expected = op_addr_value & 32'h0000_017F;
      end
      R_OP_LO: begin
        if (!op_lo_known) begin
          op_lo_value = x.rdata;
          op_lo_known = 1'b1;
        end
        expected = op_lo_value & 32'h00FF_FFFF;
      end
      R_OP_HI: begin
        if (!op_hi_known) begin
          op_hi_value = x.rdata;
          op_hi_known = 1'b1;
        end
        expected = op_hi_value & 32'h00FF_FFFF;
      end
      default: begin
        s = setting_index(r);
        if (setting_choices(s, 1.0e29, v0, v1, w) == 2) begin
          if (x.rdata === v1) begin
            w.state = W_DONE;
            w.t_end = x.t_start;
          end else
            w.state = W_FAILED;
          expected = x.rdata;
          if (x.rdata !== v0 && x.rdata !== v1)
            fail($sformatf("%s: expected %08h or %08h, seen %08h", access_name(x), v0, v1, x.rdata));
          return;
        end
        expected = v0;
      end
    endcase
    if (((x.rdata ^ expected) & care) != 0 || $isunknown(x.rdata & care))
      fail($sformatf("%s: hrdata expected %08h (bits %08h checked), seen %08h", access_name(x), expected, care, x.rdata));
  endfunction

  // Invalid-swap events from the markers
  function automatic void add_swap_events();
    int base;
    for (int i = events.size() - 1; i >= 0; i--)
      if (events[i].kind == EV_INVALID_SWAP)
        events.delete(i);
    foreach (markers[i]) begin
      if (marker_usable(markers[i]))
        continue;
      for (int p = 0; p < 6; p++) begin
        base = markers[i].edge_index + PASS_OFFSET + PASS_LATENCY * p + READ_DECISION;
        add_event(EV_INVALID_SWAP, base, base + 8);
      end
    end
  endfunction

  // Committed flags settled by a read
  function automatic void resolve_committed(input transfer_c x, inout logic [31:0] care);
    bank_op_c op;
    for (int b = 0; b < 2; b++)
      if (committed_at(b, x.t_end) < 0 && committed_at(b, 1.0e29) < 0) begin
        for (int i = bank_ops.size() - 1; i >= 0; i--)
          if (bank_ops[i].bank == b && bank_ops[i].t_high > 1.0e29)
            bank_ops.delete(i);
        op = new();
        op.commit = x.rdata[2 + b];
        op.bank = b;
        op.t_low = x.t_start;
        op.t_high = x.t_start;
        bank_ops.push_back(op);
        care[2 + b] = 1'b0;
      end
  endfunction

  function automatic void apply_write(input transfer_c x, input int r);
    case (r)
      R_STATUS: add_clear(x.wdata[2:0], x.t_start, x.t_end);
      R_STRAY: add_clear(1 << EV_STRAY, x.t_start, x.t_end);
      R_OP_ADDR: begin
        op_addr_value = x.wdata & 32'h0000_017F;
        op_addr_known = 1'b1;
      end
      R_OP_LO: begin
        op_lo_value = x.wdata & 32'h00FF_FFFF;
        op_lo_known = 1'b1;
      end
      R_GAIN, R_PASS, R_PASS + 1, R_PASS + 2, R_PASS + 3, R_PASS + 4, R_PASS + 5:
        setting_write_done(x, r, 1'b1);
      default: ;
    endcase
  endfunction

  function automatic void access_done(input transfer_c x);
    int r;
    int overlap;
    r = decode(x.addr, x.size);
    overlap = core_reset_overlap(x.t_start, x.t_end);
    if (debug)
      $display("DEBUG access %s data %08h: %s, %0d waits, core reset overlap %0d", access_name(x), x.write ? x.wdata : x.rdata,
               x.error ? "ERROR" : "OKAY", x.waits, overlap);
    if (r == R_NONE) begin
      if (!x.error)
        fail($sformatf("%s: expected ERROR (unmapped, wrong size or unaligned), seen OKAY", access_name(x)));
      return;
    end

    // Access near a core reset
    if (overlap != 0) begin
      if (overlap == 1 && !x.error)
        fail($sformatf("%s: expected ERROR while the core domain is in reset, seen OKAY", access_name(x)));
      if (!x.write)
        return;
      if (x.error || overlap == 1) begin
        if (r >= R_GAIN && r <= R_PASS + 5)
          setting_write_done(x, r, 1'b0);
        if (r == R_OP_HI)
          operator_memory[op_addr_value[8]][op_addr_value[6:0]] = 'x;
        if (r == R_OP_HI || r == R_OP_ADDR)
          op_addr_known = 1'b0;
        if (r == R_OP_LO)
          op_lo_known = 1'b0;
        return;
      end
      if (r == R_OP_HI) begin
        op_hi_value = x.wdata & 32'h00FF_FFFF;
        op_hi_known = 1'b1;
        word_written(op_addr_value[8]);
        return;
      end
      if (r != R_COMMIT)
        apply_write(x, r);
      return;
    end

    if (x.write && (r == R_OP_HI || r == R_COMMIT)) begin
      if (r == R_OP_HI) begin
        if (!x.error) begin
          op_hi_value = x.wdata & 32'h00FF_FFFF;
          op_hi_known = 1'b1;
        end else
          op_hi_known = 1'b0;
      end
      bank_op_done(x, r);
      return;
    end
    if (edge_at_or_before(x.t_end) - edge_at_or_after(x.t_start) > plain_access_cycles)
      plain_access_cycles = edge_at_or_before(x.t_end) - edge_at_or_after(x.t_start);
    if (x.error) begin
      fail($sformatf("%s: expected OKAY, seen ERROR", access_name(x)));
      if (x.write && r >= R_GAIN && r <= R_PASS + 5)
        setting_write_done(x, r, 1'b0);
      return;
    end
    if (x.write)
      apply_write(x, r);
    else
      check_read(x, r);
  endfunction

  // Transfer cut by hresetn
  function automatic void access_aborted(input transfer_c x);
    int r;
    real cut;
    int first;
    int last;
    bit error;
    int decided;
    bit performed;
    bit maybe;
    bank_op_c op;
    r = decode(x.addr, x.size);
    cut = x.t_abort + CORE_ASSERT_CYCLES * core_period_ns;
    if (debug)
      $display("DEBUG access %s cut by hresetn at %0.3f ns", access_name(x), x.t_abort);
    if (r == R_NONE || !x.write)
      return;
    case (r)
      R_GAIN, R_PASS, R_PASS + 1, R_PASS + 2, R_PASS + 3, R_PASS + 4, R_PASS + 5:
        if (x.record != null) begin
          x.record.state = W_MAYBE;
          x.record.t_end = cut;
        end
      R_OP_ADDR: op_addr_known = 1'b0;
      R_OP_LO: op_lo_known = 1'b0;
      R_OP_HI, R_COMMIT: begin
        op_hi_known = op_hi_known && r != R_OP_HI;
        first = edge_at_or_after(x.t_start);
        last = edge_at_or_before(cut);
        maybe = 1'b0;
        for (int t = first; t <= last; t++) begin
          bank_op_outcome(t, (r == R_COMMIT) ? x.wdata[0] : op_addr_value[8], error, decided, performed);
          if (performed && decided <= last)
            maybe = 1'b1;
        end
        if (maybe) begin
          op = new();
          op.commit = (r == R_COMMIT);
          op.bank = (r == R_COMMIT) ? x.wdata[0] : op_addr_value[8];
          op.t_low = x.t_start;
          op.t_high = 1.0e30;
          bank_ops.push_back(op);
          if (r == R_OP_HI) begin
            operator_memory[op_addr_value[8]][op_addr_value[6:0]] = 'x;
            op_addr_known = 1'b0;
          end
        end
      end
      default:
        fail($sformatf("bench: %s cut by hresetn is not modelled", access_name(x)));
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  logic [47:0] operator_source [4][128];
  logic [47:0] image_beam1 [128];
  logic [47:0] image_beam2 [128];
  logic [47:0] image_beam4 [128];
  logic [47:0] custom_words [128];
  localparam int BEAM1 = 0;
  localparam int BEAM2 = 1;
  localparam int BEAM4 = 2;
  localparam int CUSTOM = 3;
  real reset_min_ns = 40.0;
  bit feeding = 1'b0;

  task automatic push_beat(input logic valid, input logic first, input logic hop, input logic [63:0] data);
    beat_t b;
    b.valid = valid;
    b.first = first;
    b.hop = hop;
    b.data = data;
    stream_queue.push_back(b);
  endtask

  task automatic push_vector(input vector_t x, input bit hop);
    for (int j = 0; j < 8; j++)
      push_beat(1'b1, j == 0, hop && j == 0, x[j]);
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      push_beat(1'b0, 1'b0, 1'b0, {random32(), random32()});
  endtask

  task automatic wait_drained();
    while (stream_queue.size() > 0)
      @(negedge core_clk);
    wait_core(LATENCY + 12);
  endtask

  task automatic set_pass(input int pass, input int threshold, input bit enable);
    ahb_write(A_PASS0 + 12'(4 * pass), {enable, 15'd0, threshold[15:0]});
  endtask

  task automatic set_all_passes(input int threshold, input bit enable);
    for (int p = 0; p < 6; p++)
      set_pass(p, threshold, enable);
  endtask

  // Operator words back to back
  transfer_c load_log [$];

  task automatic load_words(input bit bank, input int source, input int first_address, input int count);
    transfer_c x;
    load_log.delete();
    ahb_queue.push_back(make_transfer(1'b1, A_OP_ADDR, {23'd0, bank, 1'b0, 7'(first_address)}));
    for (int i = 0; i < count; i++) begin
      ahb_queue.push_back(make_transfer(1'b1, A_OP_LO, {8'd0, operator_source[source][(first_address + i) % 128][23:0]}));
      x = make_transfer(1'b1, A_OP_HI, {8'd0, operator_source[source][(first_address + i) % 128][47:24]});
      ahb_queue.push_back(x);
      load_log.push_back(x);
    end
    ahb_wait(x);
  endtask

  task automatic load_column(input bit bank, input int source, input int column);
    load_words(bank, source, column * 8, 8);
  endtask

  task automatic commit(input bit bank);
    ahb_write(A_COMMIT, {31'd0, bank});
  endtask

  task automatic read_check(input logic [11:0] addr);
    logic [31:0] value;
    ahb_read(addr, value);
  endtask

  // Vector with a marker
  task automatic hop(input int settle);
    vector_t x;
    stimulus::peak_vector(500, 0, 0, 0, 0, x);
    push_vector(x, 1'b1);
    if (settle > 0) begin
      wait_drained();
      wait_core(settle);
    end
  endtask

  bit feeder_hop = 1'b0;

  // Marker on the next vector
  task automatic hop_now();
    int seen;
    vector_t x;
    seen = markers_total;
    if (feeding)
      feeder_hop = 1'b1;
    else begin
      stimulus::peak_vector(500, 0, 0, 0, 0, x);
      push_vector(x, 1'b1);
    end
    while (markers_total == seen)
      @(negedge core_clk);
  endtask

  task automatic feeder(input int background, input int column0, input int column1, input int low, input int high);
    vector_t x;
    while (feeding) begin
      if (stream_queue.size() < 24) begin
        stimulus::peak_vector(background, column0, random_range(low, high), column1, random_range(low, high), x);
        push_vector(x, feeder_hop);
        feeder_hop = 1'b0;
      end
      @(negedge core_clk);
    end
  endtask

  // Offset within back-to-back vectors
  task automatic wait_phase(input int offset);
    do
      @(negedge core_clk);
    while ((core_cycle - last_first_edge) % 8 != offset);
  endtask

  function automatic bit model_active();
    return (markers.size() > 0) ? markers[$].bank : 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic core_reset_assert();
    reset_c r;
    r = new();
    r.t_assert = now_ns();
    core_resets.push_back(r);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_resets[$].t_release = now_ns();
    core_rst_n = 1'b1;
    core_epoch(now_ns());
  endtask

  task automatic fabric_reset_assert();
    reset_c r;
    r = new();
    r.t_assert = now_ns();
    fabric_resets.push_back(r);
    hresetn = 1'b0;
  endtask

  // Release at a falling hclk edge, so the slave sees the first access at the next rising edge
  task automatic fabric_reset_release(input transfer_c first);
    if (first != null)
      ahb_queue.push_front(first);
    fabric_release_request = 1'b1;
    while (!hresetn)
      @(negedge hclk or posedge hclk);
  endtask

  // Both resets for their minimum length between the tests of one run, so that each test starts from the
  // state that start_up leaves (bank 0 active, no bank committed)
  task automatic restart();
    feeding = 1'b0;
    wait_drained();
    core_reset_assert();
    fabric_reset_assert();
    #($rtoi(reset_min_ns * 1000.0 + 0.5) * 1ps);
    core_reset_release();
    fabric_reset_release(null);
    wait_core(16);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #($rtoi(length_ns * 1000.0 + 0.5) * 1ps);
    core_reset_release();
  endtask

  // Released at the first falling hclk edge once the length has passed, so a pulse asserted at a falling edge
  // lasts exactly the length
  task automatic fabric_reset_pulse(input real length_ns, input transfer_c first);
    fabric_reset_assert();
    #($rtoi(length_ns * 1000.0 + 0.5) * 1ps - 1ps);
    fabric_reset_release(first);
  endtask

  task automatic start_up();
    reset_c r;
    r = new();
    r.t_assert = 0.0;
    core_resets.push_back(r);
    r = new();
    r.t_assert = 0.0;
    fabric_resets.push_back(r);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #10ns;
    checking = 1'b1;
    model_on = 1'b1;
    #($rtoi((reset_min_ns - 10.0) * 1000.0 + 0.5) * 1ps);
    core_reset_release();
    fabric_reset_release(null);
    wait_core(16);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Register map and protocol
  task automatic test_registers();
    vector_t x_data;
    transfer_c x;
    transfer_c last;
    logic [11:0] unmapped [10] = '{12'h004, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h100, 12'h814, 12'hFFC};

    // Reset values
    ahb_read_expect(A_ID, ID_VALUE, '1);
    ahb_read_expect(A_STATUS, 32'd0, '1);
    ahb_read_expect(A_STRAY, 32'd0, '1);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    ahb_read_expect(A_GAIN, 32'h0000_4000, '1);
    for (int p = 0; p < 6; p++)
      ahb_read_expect(A_PASS0 + 12'(4 * p), 32'h0000_FFFF, '1);
    ahb_read_expect(A_COMMIT, 32'd0, '1);
    read_check(A_OP_ADDR);
    read_check(A_OP_LO);
    read_check(A_OP_HI);

    // Read-write fields
    ahb_write(A_GAIN, 32'hFFFF_FFFF);
    ahb_read_expect(A_GAIN, 32'h0000_FFFF, '1);
    ahb_write(A_GAIN, 32'h1234_5678);
    ahb_read_expect(A_GAIN, 32'h0000_5678, '1);
    for (int p = 0; p < 6; p++)
      ahb_write(A_PASS0 + 12'(4 * p), random32());
    for (int p = 0; p < 6; p++)
      read_check(A_PASS0 + 12'(4 * p));
    ahb_write(A_PASS0 + 12'd8, 32'hFFFF_FFFF);
    ahb_read_expect(A_PASS0 + 12'd8, 32'h8000_FFFF, '1);
    ahb_write(A_OP_ADDR, 32'hFFFF_FFFF);
    ahb_read_expect(A_OP_ADDR, 32'h0000_017F, '1);
    ahb_write(A_OP_LO, 32'hFFFF_FFFF);
    ahb_read_expect(A_OP_LO, 32'h00FF_FFFF, '1);
    ahb_write(A_OP_LO, 32'hA5C3_9617);
    ahb_read_expect(A_OP_LO, 32'h00C3_9617, '1);

    // Standby word and address wrap
    ahb_write_expect(A_OP_HI, 32'h5A3C_6971, 1'b0);
    ahb_read_expect(A_OP_HI, 32'h003C_6971, '1);
    ahb_read_expect(A_OP_ADDR, 32'h0000_0100, '1);

    // Read-only registers ignore writes
    ahb_write_expect(A_ID, 32'h0, 1'b0);
    ahb_write_expect(A_BANK, 32'hFFFF_FFFF, 1'b0);
    ahb_read_expect(A_ID, ID_VALUE, '1);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);

    // Unmapped offsets, wrong sizes and unaligned addresses
    foreach (unmapped[i]) begin
      ahb_write_expect(unmapped[i], random32(), 1'b1);
      x = make_transfer(1'b0, unmapped[i], '0);
      ahb_access(x);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      x = make_transfer(1'b1, A_GAIN, 32'h0000_0777);
      x.size = size;
      ahb_access(x);
      x = make_transfer(1'b0, A_PASS0, 0);
      x.size = size;
      ahb_access(x);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write_expect(A_GAIN + 12'(offset), 32'h0000_0999, 1'b1);
      x = make_transfer(1'b0, A_ID + 12'(offset), 0);
      ahb_access(x);
    end
    ahb_read_expect(A_GAIN, 32'h0000_5678, '1);

    // BUSY and SEQ beats
    x = make_transfer(1'b1, A_PASS0, 32'h8000_1111);
    ahb_queue.push_back(x);
    x = make_transfer(1'b1, A_PASS0 + 12'd4, 32'h8000_2222);
    x.trans = BUSY;
    ahb_queue.push_back(x);
    x = make_transfer(1'b1, A_PASS0 + 12'd4, 32'h8000_3333);
    x.trans = SEQ;
    ahb_access(x);
    ahb_read_expect(A_PASS0, 32'h8000_1111, '1);
    ahb_read_expect(A_PASS0 + 12'd4, 32'h8000_3333, '1);

    // Transfers to another slave
    for (int i = 0; i < 12; i++) begin
      x = make_transfer(random32() % 2, 12'(random32()), random32());
      x.select = 1'b0;
      x.other_wait = random_range(0, 3);
      ahb_queue.push_back(x);
      case (i % 4)
        0: x = make_transfer(1'b1, A_GAIN, random32());
        1: x = make_transfer(1'b0, A_GAIN, 0);
        2: x = make_transfer(1'b1, A_PASS0 + 12'(4 * (i % 6)), random32());
        default: x = make_transfer(1'b0, A_PASS0 + 12'(4 * (i % 6)), 0);
      endcase
      ahb_queue.push_back(x);
      last = x;
    end
    ahb_wait(last);

    // Pipelined accesses with errors among them
    for (int i = 0; i < 16; i++) begin
      case (random32() % 5)
        0: x = make_transfer(1'b0, A_ID, 0);
        1: x = make_transfer(1'b1, A_GAIN, random32());
        2: x = make_transfer(1'b0, unmapped[random32() % 10], 0);
        3: x = make_transfer(1'b0, A_GAIN, 0);
        default: x = make_transfer(1'b1, unmapped[random32() % 10], random32());
      endcase
      ahb_queue.push_back(x);
      last = x;
    end
    ahb_wait(last);

    // Stray markers and their saturating count
    stimulus::gauss_vector(6000.0, x_data);
    push_vector(x_data, 1'b0);
    push_beat(1'b1, 1'b0, 1'b1, {random32(), random32()});
    push_beat(1'b0, 1'b1, 1'b1, {random32(), random32()});
    push_beat(1'b0, 1'b0, 1'b1, {random32(), random32()});
    wait_drained();
    ahb_read_expect(A_STRAY, 32'd3, '1);
    ahb_read_expect(A_STATUS, 32'd1, '1);
    ahb_write(A_STATUS, 32'hFFFF_FFFE);
    ahb_read_expect(A_STATUS, 32'd1, '1);
    ahb_write(A_STATUS, 32'h0000_0001);
    ahb_read_expect(A_STATUS, 32'd0, '1);
    ahb_read_expect(A_STRAY, 32'd3, '1);
    ahb_write(A_STRAY, 32'd0);
    ahb_read_expect(A_STRAY, 32'd0, '1);
    for (int i = 0; i < 300; i++)
      push_beat(1'b0, 1'b0, 1'b1, {random32(), random32()});
    wait_drained();
    ahb_read_expect(A_STRAY, 32'd255, '1);
    ahb_write(A_STRAY, 32'hFFFF_FFFF);
    ahb_read_expect(A_STRAY, 32'd0, '1);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
  endtask

  // Full scale, ties and saturation
  task automatic test_full_scale();
    vector_t x;
    int values [16] = '{32767, 32766, -32768, 32765, -32767, -32766, 32764, 0, 1, -1, 2, -2, 3, -3, 8193, -8194};
    logic [15:0] gains [9] = '{16'h4000, 16'hFFFF, 16'h0000, 16'h2000, 16'h4001, 16'h6ABC, 16'h3FFF, 16'h8000, 16'h0001};

    // Full scale through bypassed passes
    full_scale_probe = 1'b1;
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < 16; e++)
        stimulus::place(x, e, values[(e + k) % 16], values[(3 * e + k) % 16]);
      push_vector(x, 1'b0);
    end
    wait_drained();
    full_scale_probe = 1'b0;
    if (full_scale_lanes == 0)
      fail("bench: no full-scale lane reached the output");

    // Input gain with saturation
    foreach (gains[g]) begin
      ahb_write(A_GAIN, {16'd0, gains[g]});
      for (int k = 0; k < 3; k++) begin
        if (k == 0)
          for (int e = 0; e < 16; e++)
            stimulus::place(x, e, values[(e + g) % 16], values[(5 * e + g) % 16]);
        else
          stimulus::gauss_vector(9000.0, x);
        push_vector(x, 1'b0);
        push_idle(k);
      end
    end
    wait_drained();
    ahb_write(A_GAIN, 32'h0000_4000);

    // Columns for the shapes below
    load_column(1'b1, BEAM1, 2);
    load_column(1'b1, BEAM1, 5);
    load_column(1'b1, BEAM1, 13);
    commit(1'b1);
    hop(0);
    set_all_passes(8000, 1'b1);

    // Threshold equality and ties
    set_all_passes(5000, 1'b1);
    stimulus::peak_vector(800, 0, 0, 0, 0, x);
    stimulus::place(x, 2, 3000, 4000);
    stimulus::place(x, 13, 5000, 1);
    push_vector(x, 1'b0);
    set_pass(0, 4000, 1'b1);
    stimulus::peak_vector(800, 0, 0, 0, 0, x);
    stimulus::place(x, 2, 4000, 3000);
    stimulus::place(x, 5, -3000, 4000);
    stimulus::place(x, 13, 0, 5000);
    push_vector(x, 1'b0);
    stimulus::peak_vector(800, 0, 0, 0, 0, x);
    stimulus::place(x, 2, 4999, 0);
    stimulus::place(x, 13, 5000, 0);
    push_vector(x, 1'b0);
    stimulus::peak_vector(800, 0, 0, 0, 0, x);
    stimulus::place(x, 2, 3000, 3000);
    stimulus::place(x, 5, -5000, 0);
    stimulus::place(x, 13, 0, -5000);
    push_vector(x, 1'b0);
    wait_drained();

    // Lane saturation in the last pass
    stimulus::custom_operator(custom_words);
    for (int i = 0; i < 128; i++)
      operator_source[CUSTOM][i] = custom_words[i];
    load_column(1'b0, CUSTOM, 2);
    load_column(1'b0, CUSTOM, 5);
    load_column(1'b0, CUSTOM, 13);
    commit(1'b0);
    for (int p = 0; p < 5; p++)
      set_pass(p, 6000, 1'b0);
    set_pass(5, 6000, 1'b1);
    hop(0);
    for (int k = 0; k < 12; k++) begin
      stimulus::peak_vector(5900, 2, random_range(20000, 32000), (k % 2) ? 13 : 5, random_range(20000, 32000), x);
      push_vector(x, 1'b0);
    end
    wait_drained();
    ahb_read_expect(A_STATUS, 32'd0, '1);
    ahb_read_expect(A_BANK, 32'h0000_000C, 32'h003F_3F0F);
    if (PEAKS == 1 && tie_passes == 0)
      fail("bench: no tie on the peak that decides a one-peak result");
  endtask

  // Sustained workload
  task automatic test_workload();
    vector_t x;
    int count;
    int e;
    real cycles_per_vector;
    count = 1000;
    void'($value$plusargs("vectors=%d", count));
    ahb_write(A_GAIN, 32'h0000_3C00);
    for (int p = 0; p < 6; p++)
      set_pass(p, 9000 - 400 * p, 1'b1);
    load_words(1'b1, BEAM4, 0, 128);
    commit(1'b1);
    wait_core(8);
    first_drive_cycle = -1;
    first_out_cycle = -1;
    last_out_cycle = -1;
    vectors_out = 0;
    corrected_vectors = 0;
    $display("FIGURE traffic_start_ns %0.1f", now_ns());

    // Peaks in pair 7, then pair 0
    for (int v = 0; v < count; v++) begin
      stimulus::gauss_vector(5200.0, x);
      if (v % 3 != 0) begin
        e = (v % 3 == 1) ? 14 + v % 2 : v % 2;
        stimulus::big_element(x, e, 20000, 31000);
      end
      push_vector(x, v == 0);
    end
    wait_drained();
    $display("FIGURE traffic_end_ns %0.1f", now_ns());

    cycles_per_vector = (vectors_out > 0) ? real'(last_out_cycle - first_out_cycle + 1) / real'(vectors_out) : 0.0;
    $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
    $display("cfr_top_tb: %0d of %0d vectors out, %0d corrected", vectors_out, count, corrected_vectors);
    if (vectors_out != count || last_out_cycle - first_out_cycle + 1 != 8 * count)
      fail($sformatf("throughput: %0d vectors over %0d cycles, expected %0d over %0d", vectors_out,
                     last_out_cycle - first_out_cycle + 1, count, 8 * count));
    if (first_out_cycle - first_drive_cycle != LATENCY)
      fail($sformatf("latency: expected %0d cycles, seen %0d", LATENCY, first_out_cycle - first_drive_cycle));
    if (corrected_vectors < count / 2)
      fail($sformatf("bench: only %0d of %0d vectors were corrected", corrected_vectors, count));
  endtask

  // Settings at every vector offset
  task automatic test_settings();
    bit high [6];
    bit enable [6];
    load_column(1'b1, BEAM2, 3);
    load_column(1'b1, BEAM2, 12);
    commit(1'b1);
    set_all_passes(12000, 1'b1);
    for (int p = 0; p < 6; p++) begin
      high[p] = 1'b0;
      enable[p] = 1'b1;
    end
    feeding = 1'b1;
    feeder_hop = 1'b1;
    fork
      feeder(2500, 3, 12, 17000, 26000);
    join_none
    wait_core(200);

    for (int offset = 0; offset < 8; offset++)
      for (int p = 0; p < 6; p++) begin
        wait_phase((offset + 3 * p) % 8);
        high[p] = !high[p];
        if ((offset + p) % 3 == 2)
          enable[p] = !enable[p];
        set_pass(p, high[p] ? 15000 : 12000, enable[p]);
      end
    for (int offset = 0; offset < 8; offset++) begin
      wait_phase(offset);
      ahb_write(A_GAIN, (offset % 2) ? 32'h0000_3400 : 32'h0000_4000);
    end
    wait_core(200);
    feeding = 1'b0;
    wait_drained();
  endtask

  // Settings written while vectors are between passes
  task automatic test_pass_settings();
    transfer_c last;
    load_column(1'b1, BEAM2, 3);
    load_column(1'b1, BEAM2, 12);
    commit(1'b1);
    set_all_passes(12000, 1'b1);
    feeding = 1'b1;
    feeder_hop = 1'b1;
    fork
      feeder(2500, 3, 12, 17000, 26000);
    join_none
    wait_core(200);

    // Six writes back to back
    for (int p = 0; p < 6; p++) begin
      last = make_transfer(1'b1, A_PASS0 + 12'(4 * p), {1'b1, 15'd0, 16'd13500});
      ahb_queue.push_back(last);
    end
    ahb_wait(last);
    wait_core(200);
    for (int p = 5; p >= 0; p--) begin
      last = make_transfer(1'b1, A_PASS0 + 12'(4 * p), {1'b1, 15'd0, 16'd11000});
      ahb_queue.push_back(last);
    end
    ahb_wait(last);
    wait_core(200);

    // Last pass alone
    for (int k = 0; k < 12; k++) begin
      wait_phase(k % 8);
      set_pass(5, (k % 2) ? 11000 : 15000, k % 3 != 0);
      wait_core(random_range(20, 90));
    end

    // First and last pass in turn
    for (int k = 0; k < 8; k++) begin
      wait_phase(k);
      last = make_transfer(1'b1, A_PASS0, {1'b1, 15'd0, (k % 2) ? 16'd14500 : 16'd12500});
      ahb_queue.push_back(last);
      last = make_transfer(1'b1, A_PASS0 + 12'd20, {1'b1, 15'd0, (k % 2) ? 16'd12500 : 16'd14500});
      ahb_queue.push_back(last);
      ahb_wait(last);
    end
    wait_core(200);
    feeding = 1'b0;
    wait_drained();
  endtask

  // Markers and both banks
  task automatic test_banks();
    vector_t x;
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);

    // Active bank refuses writes
    ahb_write(A_OP_ADDR, 32'h0000_0010);
    ahb_write(A_OP_LO, 32'h0000_0123);
    ahb_write_expect(A_OP_HI, 32'h0000_0456, 1'b1);
    ahb_read_expect(A_OP_ADDR, 32'h0000_0010, '1);
    ahb_write_expect(A_COMMIT, 32'd0, 1'b1);

    // Standby bank takes writes
    load_column(1'b1, BEAM2, 4);
    load_column(1'b1, BEAM2, 11);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    ahb_write_expect(A_COMMIT, 32'd1, 1'b0);
    ahb_read_expect(A_BANK, 32'h003F_0008, '1);

    // Marker with pass 2 disabled
    set_all_passes(9000, 1'b1);
    set_pass(2, 9000, 1'b0);
    for (int v = 0; v < 9; v++) begin
      stimulus::peak_vector(2000, 4, random_range(12000, 24000), 11, random_range(12000, 24000), x);
      push_vector(x, v == 4);
    end
    wait_drained();
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);

    // Marker on a malformed vector
    stimulus::peak_vector(2000, 4, 20000, 11, 15000, x);
    for (int j = 0; j < 4; j++)
      push_beat(1'b1, j == 0, j == 0, x[j]);
    push_idle(1);
    for (int v = 0; v < 3; v++) begin
      stimulus::peak_vector(2000, 4, random_range(12000, 24000), 11, random_range(12000, 24000), x);
      push_vector(x, 1'b0);
    end
    wait_drained();
    ahb_read_expect(A_BANK, 32'h003F_0008, '1);
    ahb_read_expect(A_STATUS, 32'd3, '1);

    // Stray markers
    push_beat(1'b1, 1'b0, 1'b1, {random32(), random32()});
    push_beat(1'b0, 1'b1, 1'b1, {random32(), random32()});
    push_beat(1'b0, 1'b0, 1'b1, {random32(), random32()});
    stimulus::peak_vector(2000, 4, 20000, 11, 15000, x);
    push_vector(x, 1'b0);
    for (int j = 1; j < 8; j++)
      push_beat(1'b1, 1'b0, 1'b1, x[j]);
    wait_drained();
    ahb_read_expect(A_BANK, 32'h003F_0008, '1);
    ahb_read_expect(A_STRAY, 32'd10, '1);

    // Writes to both banks
    ahb_write(A_OP_ADDR, 32'h0000_0000);
    ahb_write(A_OP_LO, 32'h0000_0777);
    ahb_write_expect(A_OP_HI, 32'h0000_0888, 1'b1);
    ahb_write(A_OP_ADDR, 32'h0000_0120);
    ahb_write(A_OP_LO, {8'd0, operator_source[BEAM4][32][23:0]});
    ahb_write_expect(A_OP_HI, {8'd0, operator_source[BEAM4][32][47:24]}, 1'b0);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    load_column(1'b1, BEAM4, 4);
    load_column(1'b1, BEAM4, 11);
    commit(1'b1);

    // Marker with every pass disabled
    set_all_passes(9000, 1'b0);
    hop(20);
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);
    set_all_passes(9000, 1'b1);
    for (int v = 0; v < 6; v++) begin
      stimulus::peak_vector(2000, 4, random_range(12000, 24000), 11, random_range(12000, 24000), x);
      push_vector(x, 1'b0);
    end
    wait_drained();

    // Writes to both banks again
    ahb_write(A_OP_ADDR, 32'h0000_0130);
    ahb_write(A_OP_LO, 32'h0000_0001);
    ahb_write_expect(A_OP_HI, 32'h0000_0002, 1'b1);
    ahb_write(A_OP_ADDR, 32'h0000_0030);
    ahb_write_expect(A_OP_HI, 32'h0000_0003, 1'b0);
    ahb_read_expect(A_OP_ADDR, 32'h0000_0031, '1);
    ahb_write_expect(A_COMMIT, 32'd1, 1'b1);
    ahb_write_expect(A_COMMIT, 32'd0, 1'b0);
    ahb_read_expect(A_BANK, 32'h0000_3F0D, '1);

    // Malformed shapes
    ahb_write(A_STATUS, 32'd7);
    stimulus::peak_vector(1500, 4, 15000, 11, 19000, x);
    push_vector(x, 1'b0);
    stimulus::peak_vector(1500, 4, 21000, 11, 12000, x);
    for (int j = 0; j < 3; j++)
      push_beat(1'b1, j == 0, 1'b0, x[j]);
    push_idle(1);
    stimulus::peak_vector(1500, 11, 17000, 4, 16000, x);
    for (int j = 0; j < 5; j++)
      push_beat(1'b1, j == 0, 1'b0, x[j]);
    stimulus::peak_vector(1500, 4, 23000, 11, 9000, x);
    push_vector(x, 1'b0);
    stimulus::peak_vector(1500, 11, 30000, 4, 20000, x);
    push_vector(x, 1'b0);
    push_beat(1'b1, 1'b0, 1'b0, x[3]);
    push_idle(2);
    for (int j = 0; j < 3; j++)
      push_beat(1'b1, 1'b0, 1'b0, x[j + 2]);
    stimulus::peak_vector(1500, 11, 25000, 4, 25000, x);
    push_vector(x, 1'b0);
    wait_drained();
    ahb_read_expect(A_STATUS, 32'd1, '1);
  endtask

  // Markers during loading
  task automatic test_hop_load();
    transfer_c held_write;
    int base;
    int held;
    int early;
    int flight_waits;
    bit standby;
    flight_waits = $rtoi(MARKER_FLIGHT * core_period_ns / 4.0);
    load_column(1'b1, BEAM1, 1);
    load_column(1'b1, BEAM1, 6);
    commit(1'b1);
    hop(20);
    set_all_passes(9000, 1'b1);

    // Marker in the middle of a load
    feeding = 1'b1;
    fork
      feeder(2000, 1, 6, 14000, 24000);
    join_none
    base = accesses_done;
    fork
      load_words(1'b0, BEAM1, 8, 24);
      begin
        while (accesses_done < base + 12)
          @(negedge hclk);
        feeder_hop = 1'b1;
      end
    join
    held = 0;
    foreach (load_log[i])
      if (load_log[i].error && load_log[i].waits > flight_waits / 2)
        held++;
    if (held == 0)
      fail("a word write after the marker was not held and refused");
    wait_core(100);
    feeding = 1'b0;
    wait_drained();
    ahb_read_expect(A_STATUS, 32'd2, 32'd2);
    ahb_read_expect(A_BANK, 32'h003F_0008, '1);
    ahb_write(A_STATUS, 32'd7);

    // Write meeting a marker, swept
    held = 0;
    early = 0;
    for (int trial = 0; trial < 36; trial++) begin
      standby = !model_active();
      commit(standby);
      ahb_write(A_OP_ADDR, {23'd0, (trial % 2) ? !standby : standby, 1'b0, 7'(8 + trial)});
      ahb_write(A_OP_LO, {8'd0, operator_source[BEAM1][8 + trial][23:0]});
      @(posedge hclk);
      #1ns;
      held_write = make_transfer(1'b1, A_OP_HI, {8'd0, operator_source[BEAM1][8 + trial][47:24]});
      ahb_queue.push_back(held_write);
      #((trial * 600) * 1ps);
      hop(0);
      ahb_wait(held_write);
      if (held_write.waits > flight_waits / 2)
        held++;
      else
        early++;
      wait_core(MARKER_FLIGHT + 20);
      read_check(A_BANK);
      read_check(A_OP_ADDR);
    end
    $display("cfr_top_tb: writes meeting a marker: %0d answered before it, %0d held", early, held);
    if (early == 0 || held == 0)
      fail("bench: the marker sweep did not straddle the write");
    read_check(A_STATUS);
    ahb_write(A_STATUS, 32'd7);
  endtask

  // Commits while a marker is in flight
  task automatic test_commit_hop();
    transfer_c held_write;
    bit standby;
    int flight_waits;
    flight_waits = $rtoi(MARKER_FLIGHT * core_period_ns / 4.0);
    load_column(1'b1, BEAM1, 1);
    load_column(1'b1, BEAM1, 6);
    commit(1'b1);
    hop(20);
    set_all_passes(9000, 1'b1);

    // Commit of the incoming bank
    standby = !model_active();
    ahb_write(A_OP_ADDR, {23'd0, standby, 1'b0, 7'd8});
    ahb_write(A_OP_LO, {8'd0, operator_source[BEAM1][8][23:0]});
    ahb_write(A_OP_HI, {8'd0, operator_source[BEAM1][8][47:24]});
    hop(0);
    wait_core(12);
    held_write = make_transfer(1'b1, A_COMMIT, {31'd0, standby});
    ahb_access(held_write);
    if (!held_write.error || held_write.waits < flight_waits / 2)
      fail($sformatf("commit during a hop: expected a held ERROR, seen %s after %0d waits", held_write.error ? "ERROR" : "OKAY",
                     held_write.waits));
    wait_core(MARKER_FLIGHT);
    ahb_read_expect(A_BANK, {10'd0, 6'h3F, 2'd0, {6{standby}}, 7'd0, standby}, 32'hFFFF_FFF3 | (32'd4 << standby));

    // Commit of the retiring bank
    commit(!standby);
    ahb_write(A_OP_ADDR, {23'd0, !standby, 1'b0, 7'd8});
    ahb_write(A_OP_HI, {8'd0, operator_source[BEAM1][8][47:24]});
    hop(0);
    wait_core(12);
    held_write = make_transfer(1'b1, A_COMMIT, {31'd0, standby});
    ahb_access(held_write);
    if (held_write.error || held_write.waits < flight_waits / 2)
      fail($sformatf("commit of the retiring bank during a hop: expected a held OKAY, seen %s after %0d waits",
                     held_write.error ? "ERROR" : "OKAY", held_write.waits));
    wait_core(MARKER_FLIGHT);
    read_check(A_BANK);
  endtask

  // STATUS between pass 0's and pass 1's swap into an uncommitted bank
  // No bank is committed after reset, so every marker here swaps into an uncommitted bank. The timed read is
  // queued one hclk cycle before its address phase, so that its address phase is the first rising edge more
  // than 8 cycles after pass 0's swap edge. The test calls no random function, so its trials are the same for
  // every seed.
  task automatic test_invalid_swap();
    vector_t x;
    transfer_c timed;
    int trials;
    int seen;
    int edge0;
    int swap0;
    int swap1;
    real target_ns;
    real offset;
    real earliest;
    real latest;
    string answer;
    bit bank;
    trials = 12;
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int j = 0; j < 8; j++)
      x[j] = {16'(40 + j), 16'(-30 - j), 16'(20 + j), 16'(-10 - j)};
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);

    for (int trial = 0; trial < trials; trial++) begin
      ahb_write(A_STATUS, 32'd2);
      ahb_read_expect(A_STATUS, 32'd0, '1);

      // Marker after an idle gap one cycle longer each trial
      wait_core(trial);
      seen = markers_total;
      push_vector(x, 1'b1);
      while (markers_total == seen)
        @(negedge core_clk);
      edge0 = markers[$].edge_index;
      swap0 = edge0 + PASS_OFFSET + READ_DECISION;
      swap1 = swap0 + PASS_LATENCY;

      // Timed read
      target_ns = edge_ns(swap0 + 8);
      @(posedge hclk);
      if (now_ns() > target_ns)
        fail($sformatf("bench: timed STATUS read of trial %0d queued after the slack had passed", trial));
      while (now_ns() + real'(HCLK_PERIOD_PS) / 1000.0 <= target_ns)
        @(posedge hclk);
      timed = make_transfer(1'b0, A_STATUS, '0);
      ahb_access(timed);
      offset = (timed.t_start - edge_ns(swap0)) / core_period_ns;
      earliest = (offset < earliest) ? offset : earliest;
      latest = (offset > latest) ? offset : latest;
      if (debug)
        $display("DEBUG %0.3f invalid swap trial %0d: marker at edge %0d, STATUS read %0.1f cycles after pass 0's swap edge",
                 now_ns(), trial, edge0, offset);
      if (timed.t_start <= target_ns || timed.t_start >= edge_ns(swap1))
        fail($sformatf("bench: timed STATUS read of trial %0d started %0.1f cycles after pass 0's swap edge, outside 8 to 22",
                       trial, offset));
      answer = timed.error ? "ERROR" : "OKAY";
      if (!timed.done || timed.error || timed.rdata !== 32'd2)
        fail($sformatf("STATUS read %0.1f cycles after pass 0 swapped into an uncommitted bank (trial %0d): expected OKAY 00000002, seen %s %08h",
                       offset, trial, answer, timed.rdata));

      // Every pass on the new bank, bypassed
      while (core_cycle < edge0 + MARKER_FLIGHT + 8)
        @(negedge core_clk);
      bank = !trial[0];
      ahb_read_expect(A_STATUS, 32'd2, '1);
      ahb_read_expect(A_BANK, {10'd0, 6'h3F, 2'd0, {6{bank}}, 7'd0, bank}, '1);
    end
    $display("cfr_top_tb: invalid swap, %0d timed STATUS reads from %0.1f to %0.1f cycles after pass 0's swap edge",
             trials, earliest, latest);
    if (latest - earliest < 3.0)
      fail("bench: the timed STATUS reads did not sweep the hclk phase");
  endtask

  // Markers closer together than the transit time
  task automatic test_hop_storm();
    vector_t x;
    transfer_c held_write;
    int hold_waits;
    hold_waits = $rtoi(HOLD_LIMIT * core_period_ns / 4.0);
    load_column(1'b1, BEAM1, 1);
    load_column(1'b1, BEAM1, 6);
    commit(1'b1);
    hop(20);
    set_all_passes(9000, 1'b1);

    // Write among close markers
    for (int v = 0; v < 50; v++) begin
      stimulus::peak_vector(2000, 1, random_range(12000, 24000), 6, random_range(12000, 24000), x);
      push_vector(x, 1'b1);
    end
    wait_core(40);
    ahb_write(A_OP_ADDR, {23'd0, !model_active(), 1'b0, 7'd20});
    held_write = make_transfer(1'b1, A_OP_HI, {8'd0, operator_source[BEAM1][20][47:24]});
    ahb_access(held_write);
    if (!held_write.error || held_write.waits < hold_waits - 2)
      fail($sformatf("write among close markers: expected ERROR after the hold limit, seen %s after %0d waits",
                     held_write.error ? "ERROR" : "OKAY", held_write.waits));
    held_write = make_transfer(1'b1, A_COMMIT, 32'd0);
    ahb_access(held_write);
    if (!held_write.error)
      fail("commit among close markers: expected ERROR after the hold limit");
    wait_drained();
    wait_core(MARKER_FLIGHT);
    read_check(A_BANK);
    read_check(A_STATUS);
    read_check(A_OP_ADDR);
  endtask

  // A committed bank in use, every pass enabled at 10,000 and a gain of 0.875
  task automatic leave_reset_state();
    load_column(1'b1, BEAM2, 7);
    load_column(1'b1, BEAM2, 8);
    commit(1'b1);
    hop(10);
    set_all_passes(10000, 1'b1);
    ahb_write(A_GAIN, 32'h0000_3800);
  endtask

  // Resets alone and together
  task automatic test_resets();
    transfer_c x;
    transfer_c first;
    leave_reset_state();
    feeding = 1'b1;
    fork
      feeder(2500, 7, 8, 15000, 26000);
    join_none
    wait_core(300);

    // Core reset in traffic
    core_reset_pulse(reset_min_ns);
    wait_core(60);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    commit(1'b1);
    hop_now();
    wait_core(200);
    fork
      core_reset_pulse(160.0);
      begin
        #20ns;
        feeder_hop = 1'b1;
        push_beat(1'b1, 1'b0, 1'b1, {random32(), random32()});
        push_beat(1'b0, 1'b0, 1'b1, {random32(), random32()});
      end
      begin
        #8ns;
        x = make_transfer(1'b0, A_GAIN, 0);
        ahb_access(x);
        ahb_write(A_PASS0, 32'h8000_1111);
        ahb_write(A_OP_ADDR, 32'h0000_0100);
        x = make_transfer(1'b0, A_ID, 0);
        ahb_access(x);
        if (!x.error)
          fail("read during core reset: expected ERROR");
        x = make_transfer(1'b0, A_BANK, 0);
        ahb_access(x);
      end
    join
    wait_core(60);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    ahb_read_expect(A_STRAY, 32'd0, '1);
    ahb_read_expect(A_GAIN, 32'h0000_4000, '1);
    ahb_read_expect(A_PASS0, 32'h0000_FFFF, '1);
    ahb_read_expect(A_STATUS, 32'd0, '1);

    // First access after core reset
    core_reset_assert();
    #($rtoi(reset_min_ns * 1000.0) * 1ps);
    @(posedge hclk);
    #1ns;
    x = make_transfer(1'b1, A_GAIN, 32'h0000_2222);
    ahb_queue.push_back(x);
    #1500ps;
    core_reset_release();
    ahb_wait(x);
    read_check(A_GAIN);

    // Core reset in a transfer
    x = make_transfer(1'b1, A_PASS0 + 12'd8, 32'h8000_3333);
    ahb_queue.push_back(x);
    while (!x.started)
      @(negedge hclk);
    core_reset_pulse(reset_min_ns);
    ahb_wait(x);
    wait_core(20);
    read_check(A_PASS0 + 12'd8);

    // Fabric reset in traffic
    commit(1'b1);
    hop_now();
    wait_core(MARKER_FLIGHT);
    set_all_passes(10000, 1'b1);
    ahb_write(A_PASS0 + 12'd16, 32'h8000_2710);
    wait_core(100);
    @(negedge hclk);
    fabric_reset_assert();
    traffic_in_reset = 1'b1;
    #($rtoi(reset_min_ns * 1000.0) * 1ps - 1ps);
    traffic_in_reset = 1'b0;
    first = make_transfer(1'b1, A_PASS0 + 12'd12, 32'h8000_2EE0);
    fabric_reset_release(first);
    ahb_wait(first);
    if (!first.done || first.error)
      fail("write in the first cycle after hresetn: expected OKAY");
    ahb_read_expect(A_PASS0 + 12'd12, 32'h8000_2EE0, '1);
    ahb_read_expect(A_GAIN, 32'h0000_4000, '1);
    ahb_read_expect(A_PASS0 + 12'd16, 32'h8000_2710, '1);

    // Fabric reset in a transfer
    x = make_transfer(1'b1, A_PASS0 + 12'd4, 32'h8000_3A98);
    ahb_queue.push_back(x);
    while (!x.started)
      @(negedge hclk);
    #3ns;
    fabric_reset_pulse(reset_min_ns, make_transfer(1'b0, A_ID, 0));
    read_check(A_PASS0 + 12'd4);
    wait_core(200);
    feeding = 1'b0;
    wait_drained();

    // Both resets together
    first = make_transfer(1'b1, A_GAIN, 32'h0000_1111);
    @(negedge hclk);
    fork
      core_reset_pulse(reset_min_ns);
      fabric_reset_pulse(reset_min_ns, first);
    join
    ahb_wait(first);
    read_check(A_GAIN);
    wait_core(40);
    read_check(A_GAIN);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);

    // Scan mode
    @(negedge hclk);
    core_reset_assert();
    fabric_reset_assert();
    #8ns;
    scan_mode = 1'b1;
    #32ns;
    fork
      core_reset_release();
      fabric_reset_release(make_transfer(1'b0, A_ID, 0));
    join
    wait_core(20);
    test_registers_short();
    commit(1'b1);
    feeding = 1'b1;
    fork
      feeder(2500, 7, 8, 15000, 26000);
    join_none
    hop_now();
    wait_core(300);
    feeding = 1'b0;
    wait_drained();
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);
    @(negedge hclk);
    core_reset_assert();
    fabric_reset_assert();
    #8ns;
    scan_mode = 1'b0;
    #32ns;
    fork
      core_reset_release();
      fabric_reset_release(null);
    join
    wait_core(20);
    test_registers_short();
  endtask

  // Fabric reset of held writes
  task automatic test_hreset_held_write();
    transfer_c x;
    transfer_c first;
    load_column(1'b1, BEAM2, 7);
    load_column(1'b1, BEAM2, 8);
    commit(1'b1);
    hop(20);
    set_all_passes(10000, 1'b1);

    // Held word write cancelled
    commit(1'b0);
    ahb_write(A_OP_ADDR, 32'h0000_0138);
    ahb_write(A_OP_LO, {8'd0, operator_source[BEAM2][56][23:0]});
    hop_now();
    wait_core(12);
    x = make_transfer(1'b1, A_OP_HI, {8'd0, operator_source[BEAM2][56][47:24]});
    ahb_queue.push_back(x);
    #20ns;
    first = make_transfer(1'b0, A_ID, 0);
    fabric_reset_pulse(reset_min_ns, first);
    ahb_wait(first);
    if (!x.aborted)
      fail("held word write was answered although hresetn cut it");
    ahb_read_expect(A_OP_ADDR, 32'h0000_0138, '1);
    wait_core(MARKER_FLIGHT);
    ahb_read_expect(A_BANK, 32'h0000_000C, 32'h0000_000F);

    // Held commit cancelled
    ahb_write(A_OP_ADDR, 32'h0000_0138);
    ahb_write(A_OP_HI, {8'd0, operator_source[BEAM2][56][47:24]});
    hop_now();
    wait_core(MARKER_FLIGHT + 4);
    hop_now();
    wait_core(12);
    x = make_transfer(1'b1, A_COMMIT, 32'd1);
    ahb_queue.push_back(x);
    #20ns;
    fabric_reset_pulse(reset_min_ns, make_transfer(1'b0, A_BANK, 0));
    if (!x.aborted)
      fail("held commit was answered although hresetn cut it");
    wait_core(MARKER_FLIGHT);
    ahb_read_expect(A_BANK, 32'h0000_0004, 32'h0000_000F);
  endtask

  // Reset swept across an access
  task automatic test_reset_sweep();
    transfer_c x;
    transfer_c first;
    logic [11:0] addr;
    int steps;
    steps = 44;
    void'($value$plusargs("steps=%d", steps));
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++) begin
        addr = (step % 3 == 0) ? A_GAIN : A_PASS0 + 12'(4 * (step % 6));
        @(posedge hclk);
        #1ns;
        x = make_transfer(1'b1, addr, {random32()});
        ahb_queue.push_back(x);
        #((step * core_period_ps) * 1ps);
        first = make_transfer(1'b0, addr, 0);
        case (kind)
          0: begin
            core_reset_pulse(reset_min_ns);
            ahb_queue.push_back(first);
          end
          1: fabric_reset_pulse(reset_min_ns, first);
          default:
            fork
              core_reset_pulse(reset_min_ns);
              fabric_reset_pulse(reset_min_ns, first);
            join
        endcase
        ahb_wait(x);
        ahb_wait(first);
        read_check(addr);
        read_check(A_ID);
      end
  endtask

  // From a random power-up state
  task automatic test_random_start();
    vector_t x;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #100ns;
    if (debug)
      $display("DEBUG before reset: dac_valid %b dac_data %014h hreadyout %b hrdata %08h", dac_valid, dac_data,
               ahb_hreadyout, ahb_hrdata);
    core_reset_assert();
    fabric_reset_assert();
    #10ns;
    checking = 1'b1;
    model_on = 1'b1;
    fork
      begin
        #($rtoi((reset_min_ns - 10.0) * 1000.0 + 0.5) * 1ps);
        core_reset_release();
      end
      begin
        #($rtoi((reset_min_ns - 10.0) * 1000.0 + 0.5) * 1ps);
        fabric_reset_release(make_transfer(1'b0, A_BANK, 0));
      end
    join
    wait_core(20);
    test_registers_short();
    for (int v = 0; v < 4; v++) begin
      stimulus::gauss_vector(8000.0, x);
      push_vector(x, 1'b0);
    end
    load_column(1'b1, BEAM4, 9);
    load_column(1'b1, BEAM4, 10);
    commit(1'b1);
    hop(0);
    set_all_passes(9000, 1'b1);
    for (int v = 0; v < 20; v++) begin
      stimulus::peak_vector(2000, 9, random_range(12000, 30000), 10, random_range(12000, 30000), x);
      push_vector(x, 1'b0);
    end
    wait_drained();
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);
    core_reset_pulse(reset_min_ns);
    wait_core(20);
  endtask

  task automatic test_registers_short();
    ahb_read_expect(A_ID, ID_VALUE, '1);
    ahb_read_expect(A_STATUS, 32'd0, '1);
    ahb_read_expect(A_STRAY, 32'd0, '1);
    ahb_read_expect(A_BANK, 32'h003F_0000, '1);
    ahb_read_expect(A_GAIN, 32'h0000_4000, '1);
    for (int p = 0; p < 6; p++)
      ahb_read_expect(A_PASS0 + 12'(4 * p), 32'h0000_FFFF, '1);
  endtask

  // Random stream and register traffic
  task automatic random_stream(input int column0, input int column1);
    vector_t x;
    int last_hop;
    last_hop = 0;
    while (feeding) begin
      if (stream_queue.size() < 16) begin
        stimulus::peak_vector(2500, column0, random_range(9000, 28000), column1, random_range(9000, 28000), x);
        case (random32() % 20)
          0: push_idle(random_range(1, 5));
          1: begin
            for (int j = 0; j < random_range(1, 7); j++)
              push_beat(1'b1, j == 0, 1'b0, x[j]);
          end
          2: push_beat(1'b1, 1'b0, 1'b0, x[5]);
          3: push_beat(random32() % 2, random32() % 2, 1'b1, x[2]);
          4: begin
            push_vector(x, core_cycle - last_hop > 300);
            last_hop = core_cycle;
          end
          default: push_vector(x, 1'b0);
        endcase
      end
      @(negedge core_clk);
    end
  endtask

  task automatic test_random();
    int count;
    int choice;
    int column;
    int source;
    logic [31:0] value;
    count = 400;
    void'($value$plusargs("operations=%d", count));
    load_column(1'b1, BEAM2, 5);
    load_column(1'b1, BEAM2, 9);
    commit(1'b1);
    hop(20);
    load_column(1'b0, BEAM4, 5);
    load_column(1'b0, BEAM4, 9);
    commit(1'b0);
    set_all_passes(12000, 1'b1);
    feeding = 1'b1;
    fork
      random_stream(5, 9);
    join_none
    for (int i = 0; i < count; i++) begin
      choice = random32() % 20;
      case (choice)
        0, 1, 2, 3, 4, 5: set_pass(random_range(0, 5), random_range(10000, 20000), random32() % 5 != 0);
        6, 7: ahb_write(A_GAIN, random_range(32'h3000, 32'h4800));
        8: read_check(A_STATUS);
        9: read_check(A_BANK);
        10: read_check(A_STRAY);
        11: read_check(A_PASS0 + 12'(4 * random_range(0, 5)));
        12, 13, 14: begin
          column = (random32() % 2) ? 5 : 9;
          source = random_range(BEAM1, BEAM4);
          value = column * 8 + random_range(0, 7);
          ahb_write(A_OP_ADDR, {23'd0, random32() % 2 == 0, 1'b0, value[6:0]});
          ahb_write(A_OP_LO, {8'd0, operator_source[source][value][23:0]});
          ahb_write(A_OP_HI, {8'd0, operator_source[source][value][47:24]});
        end
        15: commit(random32() % 2);
        16: ahb_write(A_STATUS, random32());
        17: ahb_write(A_STRAY, random32());
        18: read_check(12'h004 + 12'(random_range(0, 3) * 16));
        default: read_check(A_GAIN);
      endcase
      wait_hclk(random_range(0, 30));
    end
    feeding = 1'b0;
    wait_drained();
    read_check(A_STATUS);
    read_check(A_BANK);
  endtask

  // Core reset in scan mode
  task automatic test_scan_reset();
    transfer_c access;
    int corrected;

    // State away from reset: a committed bank in use, settings, a stray marker and a malformed pair
    leave_reset_state();
    push_beat(1'b0, 1'b0, 1'b1, {random32(), random32()});
    push_beat(1'b1, 1'b0, 1'b0, {random32(), random32()});
    feeding = 1'b1;
    fork
      feeder(2500, 7, 8, 15000, 26000);
    join_none
    wait_core(200);

    // Scan mode alone changes nothing
    @(negedge core_clk);
    #200ps;
    scan_mode = 1'b1;
    wait_core(100);
    ahb_read_expect(A_GAIN, 32'h0000_3800, '1);
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);
    ahb_read_expect(A_STRAY, 32'd1, '1);
    ahb_read_expect(A_STATUS, 32'd1, '1);

    // The bypass hands core_rst_n to every flop, so dac_valid is low from the first core edge. The stream
    // stops before the release, because the bypass also releases at once and would take a pair that the
    // synchronizers hold off in functional mode.
    @(negedge core_clk);
    #200ps;
    core_reset_assert();
    fork
      begin
        #40ns;
        feeding = 1'b0;
        #80ns;
        core_reset_release();
      end
      begin
        #25ns;
        access = make_transfer(1'b0, A_ID, 0);
        ahb_access(access);
        if (!access.error)
          fail("read during a core reset in scan mode: expected ERROR");
      end
      begin
        @(posedge core_clk);
        forever begin
          @(negedge core_clk);
          if (core_rst_n)
            break;
          if (dac_valid !== 1'b0 || dac_first !== 1'b0 || dac_data !== '0)
            fail($sformatf("core reset in scan mode: dac_valid %b dac_first %b dac_data %014h, expected zeros",
                           dac_valid, dac_first, dac_data));
        end
      end
    join
    wait_core(20);
    feeding = 1'b1;
    fork
      feeder(2500, 7, 8, 15000, 26000);
    join_none
    test_registers_short();

    // Back in functional mode
    @(negedge core_clk);
    #200ps;
    scan_mode = 1'b0;
    corrected = corrected_vectors;
    set_all_passes(10000, 1'b1);
    commit(1'b1);
    hop_now();
    wait_core(300);
    ahb_read_expect(A_BANK, 32'h0000_3F09, '1);
    core_reset_pulse(reset_min_ns);
    wait_core(60);
    test_registers_short();
    feeding = 1'b0;
    wait_drained();
    if (corrected_vectors == corrected)
      fail("bench: no vector was corrected after scan mode");
  endtask

  // Columns of the operator in the arithmetic run
  int arithmetic_columns [8] = '{2, 3, 5, 8, 9, 11, 12, 14};

  // Element of the given amplitude with both components within 16 bits
  function automatic logic [31:0] element_at(input int amplitude);
    real low;
    real angle;
    int i;
    int q;
    low = (amplitude > 32767) ? $acos(32767.0 / real'(amplitude)) : 0.0;
    angle = low + (1.5707963267948966 - 2.0 * low) * stimulus::unit();
    i = $rtoi(real'(amplitude) * $cos(angle));
    q = $rtoi(real'(amplitude) * $sin(angle));
    if (random32() % 2 == 1)
      i = -i;
    if (random32() % 2 == 1)
      q = -q;
    return stimulus::element(i, q);
  endfunction

  // One of the eight rotations of (i, q), all of the same magnitude
  function automatic logic [31:0] rotation(input int i, input int q);
    int a;
    int b;
    a = (random32() % 2 == 1) ? -i : i;
    b = (random32() % 2 == 1) ? -q : q;
    return (random32() % 2 == 1) ? stimulus::element(b, a) : stimulus::element(a, b);
  endfunction

  // Element whose squared magnitude is within spread of m
  function automatic logic [31:0] near_magnitude(input longint m, input int spread);
    longint i;
    longint q;
    longint n;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      i = stimulus::range(0, $rtoi($sqrt(real'(m))));
      q = $rtoi($sqrt(real'(m - i * i)) + 0.5);
      n = i * i + q * q;
      if (n >= m - spread && n <= m + spread && q <= 32767)
        return rotation(i, q);
    end
    fail("bench: no element near the magnitude");
    return '0;
  endfunction

  // Coefficient that puts the Q sum of its lane with scalar c one below a carry out of the ten fraction
  // bits. The chosen partial product (aI cQ, or aQ cI) is even, so a change in its lowest bit carries.
  function automatic bit carry_coefficient(input logic [31:0] c, input bit iq_even, output logic [23:0] a);
    longint c_i;
    longint c_q;
    longint a_i;
    longint a_q;
    longint sum;
    c_i = real_part(c);
    c_q = imag_part(c);
    for (int attempt = 0; attempt < 64; attempt++) begin
      a_i = stimulus::range(-40, 40);
      for (a_q = -512; a_q < 512; a_q++) begin
        sum = a_i * c_q + a_q * c_i + (round_eco ? 512 : 0);
        if ((sum & 1023) == 1023 && ((iq_even ? a_i * c_q : a_q * c_i) & 1) == 0) begin
          a = {a_q[11:0], a_i[11:0]};
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Two peaks on columns of one parity, which leaves the eight rows of the other parity free. On those
  // rows both lanes' Q sums sit one below a carry, and the corrected Q component is 2 modulo 4, where a
  // change of one moves the DAC word. The coefficients go into the custom operator.
  function automatic bit lane_vector(input int column0, input int column1, input logic [15:0] threshold,
                                     output vector_t x);
    logic [31:0] scalar [2];
    int column [2];
    operator_t op;
    vector_t y;
    logic [23:0] a;
    int row;
    longint q;
    bit odd;
    column[0] = column0;
    column[1] = column1;

    // Scalars with odd components
    odd = 1'b0;
    for (int attempt = 0; attempt < 200 && !odd; attempt++) begin
      stimulus::peak_vector(1500, column0, 26000, column1, 19000, x);
      for (int k = 0; k < 2; k++)
        scalar[k] = clip_scalar(element_of(x, column[k]), threshold);
      odd = scalar[0][0] && scalar[0][16] && scalar[1][0] && scalar[1][16];
    end
    if (!odd)
      return 1'b0;

    // Coefficients, aI cQ even on every other row and aQ cI even on the rest
    for (int j = 0; j < 8; j++) begin
      row = 2 * j + 1 - column0 % 2;
      for (int k = 0; k < 2; k++) begin
        if (!carry_coefficient(scalar[k], j % 2 == 0, a))
          return 1'b0;
        operator_source[CUSTOM][{column[k][3:0], j[2:0]}][24 * (row % 2) +: 24] = a;
      end
    end

    // Q components onto the rounding step
    for (int i = 0; i < 128; i++)
      op[i] = operator_source[CUSTOM][i];
    pass_vector(x, threshold, op, PEAKS, round_eco, y);
    for (int j = 0; j < 8; j++) begin
      row = 2 * j + 1 - column0 % 2;
      q = imag_part(element_of(y, row));
      stimulus::place(x, row, int'(real_part(element_of(x, row))),
                      int'(imag_part(element_of(x, row)) + (((2 - q) % 4) + 4) % 4));
    end
    pass_vector(x, threshold, op, PEAKS, round_eco, y);
    for (int j = 0; j < 8; j++) begin
      row = 2 * j + 1 - column0 % 2;
      if ((imag_part(element_of(y, row)) & 3) != 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Three to six candidates on the loaded columns whose squared magnitudes differ only in the low bits,
  // some of them equal, over a background below the threshold
  function automatic void close_vector(input int threshold, output vector_t x);
    int order [8];
    int count;
    int swap;
    int pick;
    longint m;
    logic [31:0] first;
    for (int e = 0; e < 16; e++)
      x[e / 2][32 * (e % 2) +: 32] = element_at(stimulus::range(0, threshold / 2));
    order = arithmetic_columns;
    for (int i = 7; i > 0; i--) begin
      pick = stimulus::range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    count = stimulus::range(3, 6);
    m = longint'(stimulus::range(threshold + 1500, 30000));
    first = near_magnitude(m * m, 40);
    m = longint'(magnitude(first));
    x[order[0] / 2][32 * (order[0] % 2) +: 32] = first;
    for (int k = 1; k < count; k++)
      x[order[k] / 2][32 * (order[k] % 2) +: 32] = (random32() % 3 == 0) ?
          rotation(int'(real_part(first)), int'(imag_part(first))) : near_magnitude(m, 40);
  endfunction

  // Peaks above a threshold of 32768 or more on loaded columns, and elements between the threshold less
  // 32768 and the threshold elsewhere
  function automatic void high_threshold_vector(input int threshold, output vector_t x);
    int column;
    int peaks;
    for (int e = 0; e < 16; e++)
      x[e / 2][32 * (e % 2) +: 32] = element_at(stimulus::range(threshold - 32768 + 100, threshold - 100));
    peaks = stimulus::range(1, 2);
    for (int k = 0; k < peaks; k++) begin
      column = arithmetic_columns[stimulus::range(0, 7)];
      x[column / 2][32 * (column % 2) +: 32] = element_at(stimulus::range(threshold + 100, 46300));
    end
  endfunction

  // Each pass alone: lane sums at a carry, thresholds of 32768 and above, and close magnitudes
  task automatic test_pass_arithmetic();
    vector_t lane_even;
    vector_t lane_odd;
    vector_t x;
    int high_thresholds [6] = '{32768, 46000, 36000, 40000, 33000, 44000};
    int close_count;
    int ties;
    ties = tie_passes;
    close_count = 16;
    void'($value$plusargs("close=%d", close_count));

    // Operator with small coefficients, and the lane coefficients on four columns
    for (int i = 0; i < 128; i++)
      for (int c = 0; c < 4; c++)
        operator_source[CUSTOM][i][12 * c +: 12] = 12'(stimulus::range(-300, 300));
    if (!lane_vector(5, 11, 16'd12000, lane_even) || !lane_vector(8, 2, 16'd12000, lane_odd))
      fail("bench: no coefficients put the lane sums one below a carry");
    foreach (arithmetic_columns[i])
      load_column(1'b1, CUSTOM, arithmetic_columns[i]);
    commit(1'b1);
    hop(20);
    corrected_vectors = 0;

    for (int p = 0; p < 6; p++) begin
      if (p > 0)
        set_pass(p - 1, 16'hFFFF, 1'b0);
      set_pass(p, 12000, 1'b1);
      push_vector(lane_even, 1'b0);
      push_vector(lane_odd, 1'b0);
      wait_drained();
      set_pass(p, high_thresholds[p], 1'b1);
      for (int v = 0; v < 3; v++) begin
        high_threshold_vector(high_thresholds[p], x);
        push_vector(x, 1'b0);
      end
      wait_drained();
      set_pass(p, 9000, 1'b1);
      for (int v = 0; v < close_count; v++) begin
        close_vector(9000, x);
        push_vector(x, 1'b0);
      end
      wait_drained();
    end
    $display("cfr_top_tb: %0d vectors corrected by one pass at a time", corrected_vectors);
    if (corrected_vectors < 6 * (5 + close_count))
      fail($sformatf("bench: only %0d vectors were corrected", corrected_vectors));
    if (PEAKS == 1 && tie_passes == ties)
      fail("bench: no close vector with a tie on the peak that decides a one-peak result");
  endtask

  // Thresholds of the split test
  localparam int SPLIT_LOW = 10000;
  localparam int SPLIT_HIGH = 14000;

  // One peak: the shapes of the split vectors while threshold writes are tested, and the next one's direction
  bit split_thresholds = 1'b1;
  bit split_falling = 1'b0;

  // A peak in pair 0 above both thresholds, and in every later pair one element between them, the largest
  // in pair 7. A vector whose pairs took two thresholds then matches neither whole-vector result: the peak's
  // scalar follows pair 0's threshold, while the second peak is missing or moves.
  // With one peak that vector shows only an enabling write that splits it, since its peak and the peak's
  // threshold are pair 0's either way. For threshold writes pair 0's element lies between the thresholds, as
  // the largest of the vector for a falling write and below pair 7's for a rising one. No single vector
  // shows a split in both directions, so the two shapes alternate.
  function automatic void split_vector(output vector_t x);
    int e;
    bit one_peak_shape;
    one_peak_shape = PEAKS == 1 && split_thresholds;
    for (int k = 0; k < 16; k++)
      x[k / 2][32 * (k % 2) +: 32] = element_at(stimulus::range(0, SPLIT_LOW / 3));
    e = int'(random32() % 2);
    if (one_peak_shape && split_falling)
      x[0][32 * e +: 32] = element_at(stimulus::range(SPLIT_HIGH - 1200, SPLIT_HIGH - 600));
    else if (one_peak_shape)
      x[0][32 * e +: 32] = element_at(stimulus::range(SPLIT_LOW + 600, SPLIT_HIGH - 2000));
    else
      x[0][32 * e +: 32] = element_at(stimulus::range(SPLIT_HIGH + 6000, 30000));
    for (int j = 1; j < 8; j++) begin
      e = int'(random32() % 2);
      x[j][32 * e +: 32] = element_at((j == 7 && !(one_peak_shape && split_falling)) ?
                                          stimulus::range(SPLIT_HIGH - 1200, SPLIT_HIGH - 600) :
                                          stimulus::range(SPLIT_LOW + 600, SPLIT_HIGH - 2000));
    end
    if (one_peak_shape)
      split_falling = !split_falling;
  endfunction

  task automatic split_feeder();
    vector_t x;
    while (feeding) begin
      if (stream_queue.size() < 24) begin
        split_vector(x);
        push_vector(x, 1'b0);
      end
      @(negedge core_clk);
    end
  endtask

  // Writes of the split test, with the pass, the step and the vector grid at that pass (modulo 8)
  transfer_c split_writes [$];
  int split_pass [$];
  int split_step [$];
  int split_grid [$];

  // PASS write whose address phase is sampled on the given offset of the vector grid at that pass. A write
  // pushed at a rising hclk edge has its address phase sampled at the next one.
  task automatic write_at_offset(input int pass, input int offset, input logic [31:0] value, input int step);
    transfer_c x;
    int grid;
    int edge_index;
    do begin
      @(posedge hclk);
      grid = (last_first_edge + PASS_OFFSET + PASS_LATENCY * pass) % 8;
      edge_index = edge_at_or_after(now_ns() + HCLK_PERIOD_PS / 1000.0);
    end while ((edge_index - grid + 8) % 8 != offset);
    x = make_transfer(1'b1, A_PASS0 + 12'(4 * pass), value);
    ahb_queue.push_back(x);
    split_writes.push_back(x);
    split_pass.push_back(pass);
    split_step.push_back(step);
    split_grid.push_back(grid);
    ahb_wait(x);
  endtask

  // Aim: at every pass, threshold writes and enabling writes with their address phase on all eight offsets
  // of the vector grid, each placed by the outputs between two adjacent vectors (the last to take the old
  // value and the first to take the new one). The pass pins can't be seen from here, but for every write to
  // land on a vector boundary the delay from the address phase to the pins would have to vary by a vector.
  function automatic void split_aim();
    int covered [6][2];
    int resolved;
    transfer_c x;
    reg_write_c w;
    int grid;
    int offset;
    int old_edge;
    int new_edge;
    for (int p = 0; p < 6; p++)
      for (int k = 0; k < 2; k++)
        covered[p][k] = 0;
    resolved = 0;
    foreach (split_writes[i]) begin
      x = split_writes[i];
      w = x.record;
      if (!x.done || x.error || w == null || w.state != W_DONE)
        continue;
      grid = split_grid[i];
      offset = (edge_at_or_after(x.t_start) - grid + 8) % 8;

      // Vectors before the address phase keep the old value, and those after the answer take the new one
      if (w.last_old > -1.0e29)
        old_edge = edge_at_or_before(w.last_old);
      else begin
        old_edge = edge_at_or_after(x.t_start) - 1;
        old_edge = old_edge - (old_edge - grid + 8) % 8;
      end
      if (w.first_new < 1.0e29)
        new_edge = edge_at_or_before(w.first_new);
      else begin
        new_edge = edge_at_or_before(x.t_end) + 1;
        new_edge = new_edge + (grid - new_edge % 8 + 8) % 8;
      end
      if (new_edge - old_edge == 8) begin
        covered[split_pass[i]][split_step[i]] |= 1 << offset;
        resolved++;
      end
    end
    $display("cfr_top_tb: %0d of %0d split writes placed between adjacent vectors", resolved, split_writes.size());
    for (int p = 0; p < 6; p++)
      for (int k = 0; k < 2; k++)
        if (covered[p][k] != 8'hFF)
          fail($sformatf("bench: %s writes at pass %0d resolved at vector offsets %08b only, not all eight",
                         (k == 0) ? "threshold" : "enable", p, covered[p][k][7:0]));
  endfunction

  // One peak: switch the shapes, and wait until every vector that reaches the pass has the new ones. A
  // threshold shape meets no correction at the high threshold, so an enabling write to it could not be placed.
  task automatic split_shapes(input bit thresholds, input int pass);
    split_thresholds = thresholds;
    wait_core(24 + PASS_OFFSET + PASS_LATENCY * pass + 16);
  endtask

  // Threshold and enable changes that reach each pass inside a vector
  task automatic test_settings_split();
    bit bank;
    logic [15:0] disabled_threshold;
    logic [15:0] enabled_threshold;
    wait_drained();
    bank = !model_active();
    ahb_write(A_GAIN, 32'h0000_4000);
    set_all_passes(16'hFFFF, 1'b0);
    load_words(bank, BEAM4, 0, 128);
    commit(bank);
    hop(20);
    split_writes.delete();
    split_pass.delete();
    split_step.delete();
    split_grid.delete();
    split_thresholds = 1'b1;
    feeding = 1'b1;
    fork
      split_feeder();
    join_none
    wait_core(40);

    for (int p = 0; p < 6; p++) begin
      if (p > 0)
        set_pass(p - 1, 16'hFFFF, 1'b0);
      set_pass(p, SPLIT_LOW, 1'b0);
      set_pass(p, SPLIT_LOW, 1'b1);
      wait_core(24);
      if (PEAKS == 1)
        split_shapes(1'b1, p);

      // Threshold up and down at each offset
      for (int offset = 0; offset < 8; offset++) begin
        write_at_offset(p, offset, {1'b1, 15'd0, 16'(SPLIT_HIGH)}, 0);
        write_at_offset(p, offset, {1'b1, 15'd0, 16'(SPLIT_LOW)}, 0);
      end

      // An enable change alone gives a whole-vector result either way, so each enabling write also moves
      // the threshold, and a vector that it splits mixes the two thresholds.
      if (PEAKS == 1)
        split_shapes(1'b0, p);
      for (int offset = 0; offset < 8; offset++) begin
        disabled_threshold = (offset % 2) ? 16'(SPLIT_LOW) : 16'(SPLIT_HIGH);
        enabled_threshold = (offset % 2) ? 16'(SPLIT_HIGH) : 16'(SPLIT_LOW);
        set_pass(p, disabled_threshold, 1'b0);
        wait_core(24);
        write_at_offset(p, offset, {1'b1, 15'd0, enabled_threshold}, 1);
      end
    end
    feeding = 1'b0;
    wait_drained();
    split_aim();
  endtask

  // Lane rounding
  // At T = 0 every nonzero element is a candidate and its clipping scalar is the element itself, so the two
  // largest elements of a vector set both scalars exactly. With a gain of 1.0 and one pass enabled, a pass
  // output v reaches the DAC as (v + 2) >>> 2, so an output of 1 modulo 4 shows a change of +1 there and one
  // of 2 modulo 4 a change of -1.
  localparam int SETS = 6;
  localparam int CENTER_LIMIT = 23000;
  localparam int SPREAD = 2000;

  operator_t   rounding_op;
  int          set_column [SETS][2];
  logic [31:0] set_peak [SETS][2];
  logic [31:0] set_scalar [SETS][2];
  logic [15:0] rounding_threshold;

  // Aims, counted from the model as each vector is built
  int tie_rows  [2][2][2][2];     // peak, element, component, negative product, where the revisions' DAC words differ
  int near_rows [2][2][2][2][2];  // peak, element, component, 513 rather than 511, output 2 rather than 1 modulo 4
  int largest_rows;               // product of 2^27 in a sum that does not saturate
  int edge_rows [2][2][8];        // component, element, sum at one of the edge values below

  function automatic longint edge_value(input int index);
    case (index)
      0: return 32761;
      1: return 32762;
      2: return 32767;
      3: return 32768;
      4: return -32766;
      5: return -32767;
      6: return -32768;
      default: return -32769;
    endcase
  endfunction

  `include "rounding_rows.svh"

  function automatic logic [31:0] odd_scalar();
    int i_part;
    int q_part;
    i_part = 24001 + 2 * stimulus::range(0, 4382);
    q_part = 24001 + 2 * stimulus::range(0, 4382);
    return stimulus::element((random32() % 2 == 1) ? -i_part : i_part, (random32() % 2 == 1) ? -q_part : q_part);
  endfunction

  // Complete search, for the scalars where the random draws below all miss. For each 12-bit free component it
  // tries the four 12-bit fixed components that give the residue (f - 2048, f - 1024, f and f + 1024 for f
  // in 0 to 1023) and keeps the coefficient of least magnitude, first found on a tie, so that the row stays
  // small. A solution always exists when the I component is odd. Two of the four fixed values are at least
  // 1024 in magnitude and of opposite signs, so |fixed x I| is 1024 |I| or more, and with a free component
  // in -64 to 64 the other term |free x Q| is at most 64 x 32768. The dominant term then sets the sign of the
  // product whenever |I| > 2048, and the rounding sets' scalars have |I| of 17,600 or more (peak components
  // of 24,001 or more, scaled by at least 1 - 9000/33,943 at the largest threshold). With the free
  // component at 0 an odd I is enough. The random draws miss where I and Q are nearly congruent modulo 1024,
  // because every fixed value they try in -512 to 511 then gives the product one sign.
  int coefficient_misses = 0;

  function automatic bit complete_coefficient(input logic [31:0] c, input bit q_part, input longint residue,
                                              input bit negative, output logic [23:0] a);
    longint inverse;
    longint base;
    longint fixed;
    longint product;
    longint size;
    longint best;
    logic [23:0] candidate;
    inverse = inverse_1024(real_part(c));
    best = -1;
    a = 24'd0;
    /*verilator unroll_disable*/
    for (longint free = -2048; free < 2048; free++) begin
      if (q_part)
        base = ((residue - free * imag_part(c)) * inverse) & 1023;
      else
        base = ((residue + free * imag_part(c)) * inverse) & 1023;
      /*verilator unroll_disable*/
      for (fixed = base - 2048; fixed < 2048; fixed += 1024) begin
        candidate = q_part ? {fixed[11:0], free[11:0]} : {free[11:0], fixed[11:0]};
        product = lane_product(candidate, c, q_part);
        size = fixed * fixed + free * free;
        if ((product & 1023) == residue && (product < 0) == negative && (best < 0 || size < best)) begin
          best = size;
          a = candidate;
        end
      end
    end
    return best >= 0;
  endfunction

  // Coefficient whose I or Q product with c has bits 9:0 equal to residue, with the given sign. The other
  // component is a small random value, and c must have an odd I component.
  function automatic logic [23:0] residue_coefficient(input logic [31:0] c, input bit q_part, input longint residue,
                                                      input bit negative);
    longint inverse;
    longint free;
    longint fixed;
    longint product;
    logic [23:0] a;
    inverse = inverse_1024(real_part(c));
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 400; attempt++) begin
      free = longint'(stimulus::range(-64, 64));
      if (q_part)
        fixed = ((residue - free * imag_part(c)) * inverse) & 1023;
      else
        fixed = ((residue + free * imag_part(c)) * inverse) & 1023;
      if (fixed >= 512)
        fixed -= 1024;
      a = q_part ? {fixed[11:0], free[11:0]} : {free[11:0], fixed[11:0]};
      product = lane_product(a, c, q_part);
      if ((product & 1023) == residue && (product < 0) == negative)
        return a;
    end
    coefficient_misses++;
    if (complete_coefficient(c, q_part, residue, negative, a))
      return a;
    fail("bench: no coefficient gives the lane product residue");
    return 24'd0;
  endfunction

  // Aims of one lane: ties of either sign in I and Q, then 511 and 513 in I and Q
  function automatic logic [23:0] aimed_coefficient(input logic [31:0] c, input int aim, input bit near_negative);
    if (aim < 4)
      return residue_coefficient(c, aim / 2, 512, aim % 2);
    return residue_coefficient(c, (aim - 4) / 2, (aim % 2) ? 513 : 511, near_negative ^ (aim % 2));
  endfunction

  // Coefficient search alone
  // +coefficient_search=N asks for every aim of both signs on N scalars drawn as the rounding sets draw them,
  // then on the extremes of their range and of the components. +coefficient_search_even adds a scalar with
  // even components, for which no coefficient exists, so the search must report a failure.
  function automatic void search_scalar(input logic [31:0] c, input bit show);
    logic [23:0] a;
    longint product;
    int misses;
    for (int near_negative = 0; near_negative < 2; near_negative++)
      for (int aim = 0; aim < 8; aim++) begin
        misses = coefficient_misses;
        a = aimed_coefficient(c, aim, near_negative);
        product = lane_product(a, c, (aim < 4) ? aim / 2 : (aim - 4) / 2);
        if (show)
          $display("coefficient search: scalar (%0d, %0d) aim %0d, near_negative %0d: coefficient (%0d, %0d), product %0d, bits 9:0 %0d, %s",
                   real_part(c), imag_part(c), aim, near_negative, $signed(a[11:0]), $signed(a[23:12]), product,
                   product & 1023, (coefficient_misses > misses) ? "complete search" : "random draws");
      end
  endfunction

  function automatic void search_coefficients(input int count, input bit even);
    logic [31:0] c;
    longint smallest [2];
    longint largest [2];
    longint value;
    longint i_values [$];
    longint q_values [$];
    int scalars;
    smallest = '{1 << 20, 1 << 20};
    largest = '{0, 0};
    for (int n = 0; n < count; n++) begin
      rounding_threshold = 16'(stimulus::range(3000, 9000));
      c = clip_scalar(odd_peak(), rounding_threshold);
      for (int q = 0; q < 2; q++) begin
        value = q ? imag_part(c) : real_part(c);
        value = (value < 0) ? -value : value;
        smallest[q] = (value < smallest[q]) ? value : smallest[q];
        largest[q] = (value > largest[q]) ? value : largest[q];
      end
      search_scalar(c, 1'b0);
    end
    $display("coefficient search: %0d drawn scalars, |I| %0d to %0d, |Q| %0d to %0d, %0d of %0d searches past the random draws",
             count, smallest[0], largest[0], smallest[1], largest[1], coefficient_misses, 16 * count);

    // Extremes
    i_values = '{1, -1, smallest[0], -smallest[0], largest[0], -largest[0], 32767, -32767};
    q_values = '{0, 1, -1, smallest[1], -smallest[1], largest[1], -largest[1], 32767, -32767, -32768};
    scalars = 0;
    foreach (i_values[i])
      foreach (q_values[q]) begin
        search_scalar(stimulus::element(int'(i_values[i]), int'(q_values[q])), 1'b0);
        scalars++;
      end
    $display("coefficient search: %0d extreme scalars, %0d searches past the random draws in all", scalars,
             coefficient_misses);

    // The scalar that the random draws missed at 0.8 ns, seed 1
    search_scalar(stimulus::element(-32725, 25643), 1'b1);
    if (even)
      search_scalar(stimulus::element(-32724, 25642), 1'b1);
  endfunction

  // Kind 0: coefficients of 0.5, -0.5, 0.5j and -0.5j, so every lane product of the set is a tie. Kind 1:
  // each lane of each row aims at a tie or at one below or above a tie. Kind 2: full-scale scalars and
  // extreme coefficients, with the largest product of all (2^27).
  function automatic void build_set(input int set, input int kind, input bit near_negative);
    logic [23:0] halves [4];
    logic [23:0] a [2];
    logic [11:0] extreme [2];
    logic [31:0] larger;
    int row;
    bit fits;
    halves = '{{12'd0, 12'd512}, {12'd0, 12'hE00}, {12'd512, 12'd0}, {12'hE00, 12'd0}};
    extreme = '{12'h800, 12'h7FF};

    if (kind == 2) begin
      set_peak[set][0] = stimulus::element(-32768, -32768);
      set_peak[set][1] = stimulus::element(-32767, -32768);
    end else begin
      set_peak[set][0] = odd_peak();
      set_peak[set][1] = odd_peak();
      while (magnitude(set_peak[set][1]) == magnitude(set_peak[set][0]))
        set_peak[set][1] = odd_peak();
      if (magnitude(set_peak[set][0]) < magnitude(set_peak[set][1])) begin
        larger = set_peak[set][1];
        set_peak[set][1] = set_peak[set][0];
        set_peak[set][0] = larger;
      end
    end
    for (int k = 0; k < 2; k++)
      set_scalar[set][k] = clip_scalar(set_peak[set][k], rounding_threshold);

    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      for (int p = 0; p < 2; p++) begin
        row = 2 * j + p;
        fits = 1'b0;
        for (int attempt = 0; attempt < 100 && !fits; attempt++) begin
          if (kind == 0) begin
            a[0] = halves[stimulus::range(0, 3)];
            a[1] = halves[stimulus::range(0, 3)];
          end else if (kind == 1) begin
            a[0] = aimed_coefficient(set_scalar[set][0], (j + set) % 8, near_negative);
            a[1] = aimed_coefficient(set_scalar[set][1], (j + set + 3) % 8, near_negative);
          end else if (PEAKS == 1 && j > 1) begin
            // One lane can't keep a row of extreme coefficients small, so past the two extreme rows we take halves
            a[0] = halves[stimulus::range(0, 3)];
            a[1] = a[0];
          end else begin
            a[0] = (j == 1) ? {12'h800, 12'h800} : {extreme[stimulus::range(0, 1)], extreme[stimulus::range(0, 1)]};
            a[1] = {a[0][23] ? 12'h7FF : 12'h801, a[0][11] ? 12'h7FF : 12'h801};
            // Both lanes at full scale and the same sign, so the sum is far past the edge
            if (j == 0)
              a[1] = a[0];
          end
          put_coefficient(row, set_column[set][0], a[0]);
          put_coefficient(row, set_column[set][1], a[1]);
          fits = row_fits(set, row) || (kind == 2 && (j == 0 || (PEAKS == 1 && j == 1)));
        end
        if (!fits)
          fail($sformatf("bench: no coefficients of set %0d keep row %0d small", set, row));
      end
  endfunction

  function automatic int limit(input longint value, input int bound);
    if (value > bound)
      return bound;
    if (value < -bound)
      return -bound;
    return int'(value);
  endfunction

  // Mode 0: every row but the peaks comes out small and on a DAC step, 1 or 2 modulo 4 by row, component,
  // set and index. Mode 1: one component of every such row sums to the edge value of the given index, and the
  // other is small.
  function automatic void rounding_vector(input int set, input int mode, input bit q_part, input int index,
                                          output vector_t x);
    longint d [2];
    longint value;
    int part [2];
    for (int e = 0; e < 16; e++) begin
      for (int q = 0; q < 2; q++)
        d[q] = row_correction(set, e, q, round_eco);
      if (mode == 0) begin
        for (int q = 0; q < 2; q++)
          part[q] = limit(d[q] + 4 * stimulus::range(-500, 500) + (((e / 2 + q + set + index) % 2 == 1) ? 1 : 2),
                          CENTER_LIMIT);
      end else begin
        value = edge_value(index) + d[q_part];
        if (value > 32767 || value < -32768)
          value = edge_value(index + 4) + d[q_part];
        if (value > 32767 || value < -32768)
          value = limit(d[q_part], CENTER_LIMIT);
        part[q_part] = int'(value);
        part[!q_part] = stimulus::range(-SPREAD, SPREAD);
      end
      x[e / 2][32 * (e % 2) +: 32] = stimulus::element(part[0], part[1]);
    end
    for (int k = 0; k < 2; k++)
      x[set_column[set][k] / 2][32 * (set_column[set][k] % 2) +: 32] = set_peak[set][k];
  endfunction

  function automatic int dac_value(input longint sum);
    longint d;
    d = (longint'($signed(sat16(sum))) + 2) >>> 2;
    return (d > 8191) ? 8191 : int'(d);
  endfunction

  // Both revisions' sums before saturation, and what the vector reaches
  function automatic void count_rounding_aims(input int set, input vector_t x);
    int column0;
    int column1;
    bit exists0;
    bit exists1;
    longint sum [2];
    longint product;
    longint residue;
    logic [31:0] sample;
    bit unsaturated;
    // Both columns hold candidates, also with one peak, where the passes must leave the second alone
    find_peaks(x, rounding_threshold, 2, column0, exists0, column1, exists1);
    if (!(exists0 && exists1 && column0 == set_column[set][0] && column1 == set_column[set][1]))
      fail($sformatf("bench: rounding vector of set %0d has peaks %0d and %0d", set, column0, column1));
    for (int e = 0; e < 16; e++)
      for (int q = 0; q < 2; q++) begin
        sample = element_of(x, e);
        for (int r = 0; r < 2; r++)
          sum[r] = (q ? imag_part(sample) : real_part(sample)) - row_correction(set, e, q, r);
        unsaturated = sum[round_eco] >= -32768 && sum[round_eco] <= 32767;
        for (int k = 0; k < PEAKS; k++) begin
          product = lane_product(get_coefficient(e, set_column[set][k]), set_scalar[set][k], q);
          residue = product & 1023;
          // With one peak no second lane offsets the largest product, so its sum always saturates
          if (product == 64'sd1 <<< 27 && (PEAKS == 1 || unsaturated))
            largest_rows++;
          if (residue == 512 && dac_value(sum[0]) != dac_value(sum[1]))
            tie_rows[k][e % 2][q][product < 0]++;
          if (unsaturated && (residue == 511 || residue == 513) && (sum[round_eco] & 3) inside {1, 2})
            near_rows[k][e % 2][q][residue == 513][(sum[round_eco] & 3) == 2]++;
        end
        for (int i = 0; i < 8; i++)
          if (sum[round_eco] == edge_value(i))
            edge_rows[q][e % 2][i]++;
      end
  endfunction

  // Ties that move the DAC word, and 511 and 513 on outputs of 1 and 2 modulo 4, in every lane
  function automatic void require_rounding_aims(input string phase);
    string lane;
    for (int k = 0; k < PEAKS; k++)
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < 2; q++) begin
          lane = $sformatf("peak %0d, %s element, %s%s", k, p ? "odd" : "even", q ? "Q" : "I", phase);
          for (int s = 0; s < 2; s++) begin
            if (tie_rows[k][p][q][s] == 0)
              fail($sformatf("bench: no %s tie that moves the DAC word, %s", s ? "negative" : "positive", lane));
            for (int n = 0; n < 2; n++)
              if (near_rows[k][p][q][n][s] == 0)
                fail($sformatf("bench: no product with bits 9:0 at %0d on an output of %0d modulo 4, %s",
                               n ? 513 : 511, s ? 2 : 1, lane));
          end
        end
  endfunction

  // Operator of the first sets, in the standby bank
  task automatic load_rounding_operator(input int kinds [SETS], input int sets);
    bit bank;
    bank = !model_active();
    for (int a = 0; a < 128; a++)
      rounding_op[a] = '0;
    for (int set = 0; set < sets; set++)
      build_set(set, kinds[set], set % 2 == 1);
    for (int a = 0; a < 128; a++)
      operator_source[CUSTOM][a] = rounding_op[a];
    for (int set = 0; set < sets; set++)
      for (int k = 0; k < 2; k++)
        load_column(bank, CUSTOM, set_column[set][k]);
    commit(bank);
    hop(20);
  endtask

  // Every set's vector near zero through each pass alone, and with edges one set's edge sums
  task automatic send_rounding_sets(input int sets, input bit edges);
    vector_t x;
    for (int p = 0; p < 6; p++) begin
      if (p > 0)
        set_pass(p - 1, 16'hFFFF, 1'b0);
      set_pass(p, rounding_threshold, 1'b1);
      for (int set = 0; set < sets; set++) begin
        rounding_vector(set, 0, 1'b0, p, x);
        count_rounding_aims(set, x);
        push_vector(x, 1'b0);
      end
      if (edges)
        for (int q = 0; q < 2; q++)
          for (int index = 0; index < 4; index++) begin
            rounding_vector(p, 1, q, index, x);
            count_rounding_aims(p, x);
            push_vector(x, 1'b0);
          end
      wait_drained();
    end
    set_pass(5, 16'hFFFF, 1'b0);
  endtask

  // Each pass alone: lane products at and beside ties in every lane, and sums at the saturation edges
  task automatic test_pass_rounding();
    int kinds [SETS];
    int corrected;
    int fewest [3];
    int first_corrected;
    int second_peaks;
    kinds = '{0, 1, 1, 1, 1, 2};
    start_rounding_sets();

    wait_drained();
    ahb_write(A_GAIN, 32'h0000_4000);
    set_all_passes(16'hFFFF, 1'b0);
    load_rounding_operator(kinds, SETS);
    corrected = corrected_vectors;
    first_corrected = corrected_vectors;
    second_peaks = second_peak_passes;

    send_rounding_sets(SETS, 1'b1);

    fewest_aims(fewest);
    $display("cfr_top_tb: rounding, fewest rows of one lane and kind %0d (ties) and %0d (511 and 513), fewest sums at one edge value in one component %0d",
             fewest[0], fewest[1], fewest[2]);
    require_rounding_aims("");
    for (int q = 0; q < 2; q++)
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 8; i++)
          if (edge_rows[q][p][i] == 0)
            fail($sformatf("bench: no %s sum of %0d in the %s element", q ? "Q" : "I", edge_value(i), p ? "odd" : "even"));
    if (largest_rows == 0)
      fail((PEAKS == 1) ? "bench: no lane product of 2^27" : "bench: no lane product of 2^27 in a sum that does not saturate");
    $display("cfr_top_tb: %0d rounding vectors corrected", corrected_vectors - corrected);
    if (corrected_vectors - corrected < 6 * (SETS + 8))
      fail("bench: rounding vectors were left uncorrected");

    // Again above zero, where the scalars come from the reciprocal square root, with near-zero rows only,
    // since the edges and the largest product need full-scale scalars
    rounding_threshold = 16'(stimulus::range(3000, 9000));
    clear_rounding_aims();
    wait_drained();
    load_rounding_operator(kinds, SETS - 1);
    corrected = corrected_vectors;
    send_rounding_sets(SETS - 1, 1'b0);
    fewest_aims(fewest);
    $display("cfr_top_tb: rounding at T = %0d, fewest rows of one lane and kind %0d (ties) and %0d (511 and 513)",
             rounding_threshold, fewest[0], fewest[1]);
    require_rounding_aims($sformatf(", T = %0d", rounding_threshold));
    if (corrected_vectors - corrected < 6 * (SETS - 1))
      fail("bench: rounding vectors above zero were left uncorrected");
    if (PEAKS == 1 && second_peak_passes - second_peaks != corrected_vectors - first_corrected)
      fail("bench: a rounding vector whose result no second peak would change");
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  // Operator images
  string operator_files [3] = '{"tests/cases/operator_beam1.hex", "tests/cases/operator_beam2.hex",
                                "tests/cases/operator_beam4.hex"};

  function automatic int operator_file_words(input string path);
    int fd;
    int words;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    words = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 0 && line.substr(0, 1) != "//" && line[0] != "\n")
        words++;
    $fclose(fd);
    return words;
  endfunction

  // Each test runs in a process of its own, so that the simulator compiles each apart and not as one
  // function holding every test
  typedef enum int {NO_TEST, WORKLOAD, REGISTERS, R2_SETTINGS, PASS_SETTINGS, R3_RESETS, R4_FULL_SCALE, R6_HOP,
                    R7_HOP_LOAD, HOP_STORM, HRESET_HELD_WRITE, COMMIT_HOP, RANDOM, SCAN_RESET, PASS_ARITHMETIC,
                    SETTINGS_SPLIT, PASS_ROUNDING, INVALID_SWAP} test_e;
  test_e running_test = NO_TEST;
  test_e steps [$];

  initial forever begin
    wait (running_test == WORKLOAD);
    test_workload();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == REGISTERS);
    test_registers();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == R2_SETTINGS);
    test_settings();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == PASS_SETTINGS);
    test_pass_settings();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == R3_RESETS);
    test_random_start();
    test_resets();
    test_reset_sweep();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == R4_FULL_SCALE);
    test_full_scale();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == R6_HOP);
    test_banks();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == R7_HOP_LOAD);
    test_hop_load();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == HOP_STORM);
    test_hop_storm();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == HRESET_HELD_WRITE);
    test_hreset_held_write();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == COMMIT_HOP);
    test_commit_hop();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == RANDOM);
    test_random();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == SCAN_RESET);
    test_scan_reset();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == PASS_ARITHMETIC);
    test_pass_arithmetic();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == SETTINGS_SPLIT);
    test_settings_split();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == PASS_ROUNDING);
    test_pass_rounding();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == INVALID_SWAP);
    test_invalid_swap();
    running_test = NO_TEST;
  end

  initial begin
    vector_t closing;
    int search_count;
    void'($value$plusargs("seed=%d", seed));
    round_eco = $test$plusargs("eco");
    debug = $test$plusargs("debug");
    stimulus::state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    settings_reset();
    // The simulator may run in two states, where a missing word reads as zero, so each file's words are counted.
    foreach (operator_files[f])
      if (operator_file_words(operator_files[f]) != 128)
        fail($sformatf("operator image %s is missing or does not hold 128 words", operator_files[f]));
    $readmemh(operator_files[0], image_beam1);
    $readmemh(operator_files[1], image_beam2);
    $readmemh(operator_files[2], image_beam4);
    for (int i = 0; i < 128; i++) begin
      operator_source[BEAM1][i] = image_beam1[i];
      operator_source[BEAM2][i] = image_beam2[i];
      operator_source[BEAM4][i] = image_beam4[i];
      operator_source[CUSTOM][i] = '0;
    end
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 128; i++)
        if ($isunknown(operator_source[s][i])) begin
          fail("operator images in tests/cases are missing or short");
          break;
        end
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 128; i++)
        operator_memory[b][i] = 'x;
    if ($value$plusargs("coefficient_search=%d", search_count)) begin
      test_name = "coefficient_search";
      test_known = 1'b1;
      search_coefficients(search_count, $test$plusargs("coefficient_search_even"));
      finish_run();
    end
    #1ps;
    reset_min_ns = (45.0 * core_period_ns > 40.0) ? 45.0 * core_period_ns : 40.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("cfr_top_tb: test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
    test_known = 1'b1;
    case (test_name)
      // Runs of several tests each, so that sign-off's limit on the number of runs holds
      "pass_rules":
        steps = '{PASS_ARITHMETIC, PASS_SETTINGS, SETTINGS_SPLIT, PASS_ROUNDING};
      "held_writes":
        steps = '{HRESET_HELD_WRITE, COMMIT_HOP, INVALID_SWAP};
      default:
        for (test_e t = WORKLOAD; t != NO_TEST; t = t.next())
          if (t.name() == test_name.toupper())
            steps = '{t};
    endcase
    if (steps.size() == 0) begin
      test_known = 1'b0;
      fail($sformatf("unknown test %s", test_name));
    end
    foreach (steps[i]) begin
      if (steps[i] != R3_RESETS) begin
        if (i == 0)
          start_up();
        else
          restart();
      end
      running_test = steps[i];
      wait (running_test == NO_TEST);
    end
    // Closing vectors for the latency
    for (int v = 0; v < 2; v++) begin
      stimulus::peak_vector(400, 0, 0, 0, 0, closing);
      push_vector(closing, 1'b0);
    end
    wait_drained();
    wait_hclk(4);
    $display("FIGURE latency_cycles %0d", longest_latency);
    $display("cfr_top_tb: %0d accesses (%0d ERROR, %0d cut), %0d pairs checked, %0d corrected vectors, %0d markers",
             accesses_done, error_responses, cut_accesses, pairs_checked, corrected_vectors, markers_total);
    $display("cfr_top_tb: %0d vectors met an open setting write, %0d took the new value, %0d the old; dac_first on %0d idle cycles",
             open_vectors, took_new, took_old, first_on_idle);
    if (PEAKS == 1) begin
      $display("cfr_top_tb: one peak, %0d pass corrections that a second peak would change, %0d whose peak ties with a later element that would change them",
               second_peak_passes, tie_passes);
      if (corrected_vectors > 0 && second_peak_passes == 0)
        fail("bench: no corrected vector that a second peak would change");
    end
    finish_run();
  end

endmodule
