// Self-checking testbench of the pass partition against the reference model
`timescale 1ns / 1ps

module cfr_pass_tb;
  import cfr_model_pkg::*;

  localparam int LATENCY = 22;
`ifdef CFR_ONE_PEAK
  localparam int PEAKS = 1;
`else
  localparam int PEAKS = 2;
`endif
  localparam int DECISION = 14;
  localparam int HISTORY = 1024;
  localparam int RESET_CYCLES = 45;
  localparam int STAT_DELAY_MAX = 3;
  localparam int MALFORMED_DELAY_MIN = 8;
  localparam int MALFORMED_DELAY_MAX = 27;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int REPORT_LIMIT = 8;
  localparam int ERROR_LIMIT = 40;

  // Pins
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_hop;
  logic [63:0] in_data;
  logic        out_valid;
  logic        out_first;
  logic        out_hop;
  logic [63:0] out_data;
  logic        load_valid;
  logic        load_bank;
  logic [6:0]  load_addr;
  logic [47:0] load_data;
  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [1:0]  cfg_bank_valid;
  logic        stat_active_bank;
  logic        stat_bypass;
  logic        stat_malformed;
  logic        stat_invalid_swap;
  logic        stat_write_dropped;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef CFR_ONE_PEAK
  cfr_pass_p1 dut (
`else
  cfr_pass dut (
`endif
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_hop             (in_hop),
    .in_data            (in_data),
    .out_valid          (out_valid),
    .out_first          (out_first),
    .out_hop            (out_hop),
    .out_data           (out_data),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_bank_valid     (cfg_bank_valid),
    .stat_active_bank   (stat_active_bank),
    .stat_bypass        (stat_bypass),
    .stat_malformed     (stat_malformed),
    .stat_invalid_swap  (stat_invalid_swap),
    .stat_write_dropped (stat_write_dropped),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clock
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Inputs as sampled at each edge, and the model's view of each edge
  bit          h_reset_n       [HISTORY];
  bit          h_valid         [HISTORY];
  bit          h_first         [HISTORY];
  bit          h_hop           [HISTORY];
  logic [63:0] h_data          [HISTORY];
  bit          h_enable        [HISTORY];
  logic [15:0] h_threshold     [HISTORY];
  logic [1:0]  h_bank_valid    [HISTORY];
  bit          h_load          [HISTORY];
  bit          h_corrected     [HISTORY];
  logic [63:0] h_expected      [HISTORY];
  bit          h_active        [HISTORY];
  bit          h_usable        [HISTORY];
  bit          h_invalid_swap  [HISTORY];
  bit          h_dropped       [HISTORY];
  bit          h_malformed     [HISTORY];

  // Model state
  operator_t bank_memory [2];
  bit        word_known  [2][128];
  bit        active_bank;
  bit        usable;
  bit        round_eco;
  int        edge_count;
  int        last_assert_edge;

  // Stat delays still consistent with every observation, one bit per delay in cycles
  logic [31:0] active_delays;
  logic [31:0] bypass_delays;
  logic [31:0] invalid_swap_delays;
  logic [31:0] dropped_delays;
  logic [31:0] malformed_delays;

  // Counters
  int errors;
  int vectors_in;
  int vectors_corrected;
  int vectors_changed;
  int vectors_with_peaks;
  int swaps;
  int invalid_swaps;
  int writes_done;
  int writes_dropped;
  int malformed_pairs;
  int resets;
  int second_peak_vectors;
  int tie_vectors;
  int latency_in_edge;
  int latency_cycles;
  int out_vectors;
  int out_first_edge;
  int out_last_edge;
  string test_name;

  // Stimulus state
  typedef struct packed {
    logic        bank;
    logic [6:0]  address;
    logic [47:0] data;
  } write_t;

  typedef struct {
    bit          valid;
    bit          first;
    bit          hop;
    logic [63:0] data;
  } pair_t;

  write_t      write_queue [$];
  pair_t       pair_request;
  bit          reset_request;
  bit          enable_request;
  logic [15:0] threshold_request;
  logic [1:0]  bank_valid_request;
  bit          write_hold;
  logic [47:0] file_words [128];

  function automatic int slot(input int edge_number);
    return edge_number & (HISTORY - 1);
  endfunction

  // Reporting
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("cfr_pass_tb: %0d mismatches", errors);
    end
    $finish;
  endtask

  task automatic mismatch(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH edge %0d: %s", edge_count, text);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic require(input bit condition, input string text);
    if (!condition)
      mismatch({"test did not reach its aim: ", text});
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $error("cfr_pass_tb: watchdog");
    $finish;
  end

  // Framing
  function automatic bit reset_between(input int from_edge, input int to_edge);
    for (int e = from_edge; e <= to_edge; e++)
      if (!h_reset_n[slot(e)])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit well_formed(input int start);
    if (!(h_valid[slot(start)] && h_first[slot(start)]))
      return 1'b0;
    for (int j = 1; j < 8; j++)
      if (!h_valid[slot(start + j)] || h_first[slot(start + j)])
        return 1'b0;
    return 1'b1;
  endfunction

  // Needs the inputs up to edge + 7
  function automatic bit pair_malformed(input int edge_number);
    if (!h_valid[slot(edge_number)])
      return 1'b0;
    if (h_first[slot(edge_number)])
      return !well_formed(edge_number);
    for (int j = 1; j < 8; j++) begin
      if (!h_valid[slot(edge_number - j)])
        return 1'b1;
      if (h_first[slot(edge_number - j)])
        return !well_formed(edge_number - j);
    end
    return 1'b1;
  endfunction

  // A swap decided within three edges of edge_number, from marked pairs already sampled
  function automatic bit swap_near(input int edge_number);
    int n;
    for (int d = -3; d <= 3; d++) begin
      n = edge_number + d - DECISION;
      if (n >= 1 && n <= edge_count && h_reset_n[slot(n)] && h_valid[slot(n)] && h_first[slot(n)] && h_hop[slot(n)])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic vector_t vector_at(input int start);
    vector_t x;
    for (int j = 0; j < 8; j++)
      x[j] = h_data[slot(start + j)];
    return x;
  endfunction

  // Model of one edge
  task automatic record_edge(input int k);
    int s;
    s = slot(k);
    h_reset_n[s] = core_rst_n;
    h_valid[s] = in_valid;
    h_first[s] = in_first;
    h_hop[s] = in_hop;
    h_data[s] = in_data;
    h_enable[s] = cfg_enable;
    h_threshold[s] = cfg_threshold;
    h_bank_valid[s] = cfg_bank_valid;
    h_load[s] = load_valid;
    h_corrected[s] = 1'b0;
    h_expected[s] = 64'd0;
    h_invalid_swap[s] = 1'b0;
    h_dropped[s] = 1'b0;
    h_malformed[s] = 1'b0;
  endtask

  // One peak: corrected vectors whose result a second peak would change, and those where peak 0 ties with
  // a later element whose choice would change the result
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
      second_peak_vectors++;
    if (magnitude(element_of(x, column0)) != magnitude(element_of(x, column1)))
      return;
    other_x = x;
    put(other_x, column0, 32'd0);
    pass_vector(other_x, t, op, 1, round_eco, other_y);
    put(other_y, column0, element_of(y, column0));
    if (other_y != y)
      tie_vectors++;
  endfunction

  task automatic decide_vector(input int start, input int k);
    vector_t x;
    vector_t y;
    int column0;
    int column1;
    bit exists0;
    bit exists1;
    logic [6:0] address;

    if (h_hop[slot(start)]) begin
      active_bank = !active_bank;
      usable = h_bank_valid[slot(k)][active_bank];
      swaps++;
      if (!usable) begin
        h_invalid_swap[slot(k)] = 1'b1;
        invalid_swaps++;
      end
    end

    if (!well_formed(start))
      return;
    vectors_in++;
    x = vector_at(start);
    find_peaks(x, h_threshold[slot(start)], PEAKS, column0, exists0, column1, exists1);
    if (exists0)
      vectors_with_peaks++;
    if (!(h_enable[slot(start)] && usable))
      return;

    for (int j = 0; j < 8; j++) begin
      address = {column0[3:0], j[2:0]};
      if (exists0 && !word_known[active_bank][address])
        mismatch($sformatf("bench rule: vector at edge %0d reads unloaded word %0d of bank %0d", start, address, active_bank));
      address = {column1[3:0], j[2:0]};
      if (exists1 && !word_known[active_bank][address])
        mismatch($sformatf("bench rule: vector at edge %0d reads unloaded word %0d of bank %0d", start, address, active_bank));
    end

    pass_vector(x, h_threshold[slot(start)], bank_memory[active_bank], PEAKS, round_eco, y);
    vectors_corrected++;
    if (y != x)
      vectors_changed++;
    if (PEAKS == 1)
      count_one_peak_cases(x, h_threshold[slot(start)], bank_memory[active_bank], y);
    for (int j = 0; j < 8; j++) begin
      h_corrected[slot(start + j)] = 1'b1;
      h_expected[slot(start + j)] = y[j];
    end
  endtask

  task automatic update_model(input int k);
    int s;
    int start;
    s = slot(k);

    // Reset
    if (!h_reset_n[s]) begin
      active_bank = 1'b0;
      usable = 1'b0;
      if (h_reset_n[slot(k - 1)]) begin
        last_assert_edge = k;
        resets++;
        for (int e = k - 2; e < k; e++)
          if (h_load[slot(e)])
            mismatch("bench rule: load write within two edges of a reset assertion");
      end
      if (h_load[s])
        mismatch("bench rule: load write during reset");
    end else if (h_valid[s] && !h_reset_n[slot(k - 1)]) begin
      mismatch("bench rule: pair in the edge where reset ends");
    end

    // Load write
    if (h_reset_n[s] && h_load[s]) begin
      if (!h_reset_n[slot(k - 1)])
        mismatch("bench rule: load write in the edge where reset ends");
      if (swap_near(k))
        mismatch("bench rule: load write within three edges of a swap");
      if (load_bank == active_bank) begin
        h_dropped[s] = 1'b1;
        writes_dropped++;
      end else begin
        bank_memory[load_bank][load_addr] = load_data;
        word_known[load_bank][load_addr] = 1'b1;
        writes_done++;
      end
    end
    if (h_bank_valid[s] != h_bank_valid[slot(k - 1)] && swap_near(k))
      mismatch("bench rule: cfg_bank_valid changed within three edges of a swap");

    // Read-stage decision of the vector whose pair 0 came DECISION edges ago
    start = k - DECISION;
    if (start >= 1 && h_valid[slot(start)] && h_first[slot(start)] && !reset_between(start, k))
      decide_vector(start, k);

    h_active[s] = active_bank;
    h_usable[s] = usable;

    // Malformed pairs are known seven edges later
    start = k - 7;
    if (start >= 1 && h_reset_n[slot(start)] && !reset_between(start, k)) begin
      h_malformed[slot(start)] = pair_malformed(start);
      if (h_malformed[slot(start)])
        malformed_pairs++;
    end
  endtask

  // Checks
  function automatic string pair_text(input int n);
    return $sformatf("pair sampled at edge %0d (valid %0b first %0b hop %0b data %h, corrected %0b)",
                     n, h_valid[slot(n)], h_first[slot(n)], h_hop[slot(n)], h_data[slot(n)], h_corrected[slot(n)]);
  endfunction

  task automatic narrow_delays(inout logic [31:0] delays, input logic observed, input logic [31:0] expected,
                               input logic [31:0] care, input string name);
    logic [31:0] previous;
    previous = delays;
    for (int d = 0; d < 32; d++)
      if (delays[d] && care[d] && observed !== expected[d])
        delays[d] = 1'b0;
    if (previous != 0 && delays == 0)
      mismatch($sformatf("%s = %b fits the model at no delay (still possible before: %b, expected at delays 0..: %b)",
                         name, observed, previous, expected));
  endtask

  task automatic check_outputs(input int k);
    int n;
    bit expect_valid;
    bit expect_first;
    bit expect_hop;
    logic [63:0] expect_data;
    logic [31:0] expected;
    logic [31:0] care;

    // Stream, LATENCY edges after the in_ pins
    n = k - (LATENCY - 1);
    if (k - last_assert_edge > 2) begin
      expect_valid = 1'b0;
      expect_first = 1'b0;
      expect_hop = 1'b0;
      expect_data = 64'd0;
      if (n >= 1 && !reset_between(n, k) && h_valid[slot(n)]) begin
        expect_valid = 1'b1;
        expect_first = h_first[slot(n)];
        expect_hop = h_first[slot(n)] && h_hop[slot(n)];
        expect_data = h_corrected[slot(n)] ? h_expected[slot(n)] : h_data[slot(n)];
      end
      if (out_valid !== expect_valid || out_first !== expect_first || out_hop !== expect_hop)
        mismatch($sformatf("out_valid/first/hop = %b%b%b, expected %b%b%b for the %s",
                           out_valid, out_first, out_hop, expect_valid, expect_first, expect_hop, pair_text(n)));
      else if (out_data !== expect_data)
        mismatch($sformatf("out_data = %h, expected %h for the %s", out_data, expect_data, pair_text(n)));
    end

    // Reset values after the second edge that samples core_rst_n low
    if (k > 1 && !h_reset_n[slot(k - 1)]) begin
      if (stat_active_bank !== 1'b0 || stat_bypass !== 1'b1)
        mismatch($sformatf("in reset: stat_active_bank %b stat_bypass %b, expected 0 and 1", stat_active_bank, stat_bypass));
      if (stat_malformed !== 1'b0 || stat_invalid_swap !== 1'b0 || stat_write_dropped !== 1'b0)
        mismatch($sformatf("status pulse in reset: malformed %b invalid_swap %b write_dropped %b",
                           stat_malformed, stat_invalid_swap, stat_write_dropped));
      if (out_valid !== 1'b0 || out_first !== 1'b0 || out_hop !== 1'b0 || out_data !== 64'd0)
        mismatch($sformatf("in reset: out_valid/first/hop = %b%b%b, out_data %h", out_valid, out_first, out_hop, out_data));
    end

    if (k - last_assert_edge > STAT_DELAY_MAX + 1) begin
      expected = 0;
      for (int d = 0; d <= STAT_DELAY_MAX; d++)
        expected[d] = h_active[slot(k - d)];
      narrow_delays(active_delays, stat_active_bank, expected, 32'hf, "stat_active_bank");
      for (int d = 0; d <= STAT_DELAY_MAX; d++)
        expected[d] = !h_usable[slot(k - d)];
      narrow_delays(bypass_delays, stat_bypass, expected, 32'hf, "stat_bypass");
      for (int d = 0; d <= STAT_DELAY_MAX; d++)
        expected[d] = h_invalid_swap[slot(k - d)];
      narrow_delays(invalid_swap_delays, stat_invalid_swap, expected, 32'hf, "stat_invalid_swap");
      for (int d = 0; d <= STAT_DELAY_MAX; d++)
        expected[d] = h_dropped[slot(k - d)];
      narrow_delays(dropped_delays, stat_write_dropped, expected, 32'hf, "stat_write_dropped");
    end

    if (k > last_assert_edge + 2) begin
      expected = 0;
      care = 0;
      for (int d = MALFORMED_DELAY_MIN; d <= MALFORMED_DELAY_MAX; d++) begin
        n = k - d;
        if (n < 1)
          continue;
        if (!h_reset_n[slot(n)]) begin
          care[d] = 1'b1;
        end else if (!reset_between(n, k)) begin
          care[d] = 1'b1;
          expected[d] = h_malformed[slot(n)];
        end
      end
      narrow_delays(malformed_delays, stat_malformed, expected, care, "stat_malformed");
    end

    // Latency and vector rate
    if (out_valid === 1'b1 && latency_in_edge > 0 && latency_cycles == 0)
      latency_cycles = k + 1 - latency_in_edge;
    if (out_valid === 1'b1 && out_first === 1'b1 && k - last_assert_edge > 2) begin
      if (out_vectors == 0)
        out_first_edge = k;
      out_last_edge = k;
      out_vectors++;
    end
  endtask

  // Monitor: the pins as sampled at each edge, and the outputs as the next stage samples them
  always @(posedge core_clk) begin
    edge_count++;
    record_edge(edge_count);
    update_model(edge_count);
    check_outputs(edge_count - 1);
    if (latency_in_edge == 0 && in_valid && core_rst_n && edge_count > last_assert_edge)
      latency_in_edge = edge_count;
  end

  // Driver: applies the stimulus thread's request half a cycle before the edge that samples it
  function automatic bit writes_allowed(input int e);
    return reset_request && h_reset_n[slot(e - 1)] && !write_hold && !swap_near(e);
  endfunction

  always @(negedge core_clk) begin
    write_t word;
    int e;
    e = edge_count + 1;
    core_rst_n = reset_request;
    in_valid = pair_request.valid;
    in_first = pair_request.first;
    in_hop = pair_request.hop;
    in_data = pair_request.data;
    pair_request = '{1'b0, 1'b0, 1'b0, {$urandom, $urandom}};
    cfg_enable = enable_request;
    cfg_threshold = threshold_request;
    if (write_queue.size() > 0 && writes_allowed(e)) begin
      word = write_queue.pop_front();
      load_valid = 1'b1;
      load_bank = word.bank;
      load_addr = word.address;
      load_data = word.data;
    end else begin
      load_valid = 1'b0;
      load_bank = 1'($urandom);
      load_addr = 7'($urandom);
      load_data = {16'($urandom), $urandom};
    end
    if (bank_valid_request != cfg_bank_valid && !swap_near(e))
      cfg_bank_valid = bank_valid_request;
    scan_in = 8'($urandom);
  end

  // Stimulus thread: one request for each edge
  task automatic send(input bit valid, input bit first, input bit hop, input logic [63:0] data);
    pair_request = '{valid, first, hop, data};
    @(posedge core_clk);
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles)
      send(1'b0, 1'b0, 1'b0, {$urandom, $urandom});
  endtask

  task automatic send_vector(input vector_t x, input bit hop);
    for (int j = 0; j < 8; j++)
      send(1'b1, j == 0, j == 0 && hop, x[j]);
  endtask

  task automatic send_pairs(input vector_t x, input int count, input bit first, input bit hop);
    for (int j = 0; j < count; j++)
      send(1'b1, first && j == 0, hop && j == 0, x[j]);
  endtask

  task automatic drain_writes();
    while (write_queue.size() > 0)
      send_idle(1);
  endtask

  // Settle past every pending decision and output
  task automatic flush();
    send_idle(LATENCY + 8);
  endtask

  task automatic queue_operator(input bit bank, input operator_t op);
    for (int a = 0; a < 128; a++)
      write_queue.push_back({bank, 7'(a), op[a]});
  endtask

  task automatic queue_word(input bit bank, input int address, input logic [47:0] data);
    write_queue.push_back({bank, 7'(address), data});
  endtask

  task automatic apply_reset(input int cycles, input bit traffic);
    reset_request = 1'b0;
    repeat (cycles)
      if (traffic)
        send(1'($urandom), ($urandom % 4) == 0, 1'($urandom), {$urandom, $urandom});
      else
        send_idle(1);
    reset_request = 1'b1;
    send_idle(1);
    latency_in_edge = 0;
    latency_cycles = 0;
  endtask

  // Pass into a bank with a marked vector, then wait for its decision
  task automatic swap_bank(input bit enable);
    vector_t x;
    enable_request = enable;
    x = quiet_vector(2000);
    send_vector(x, 1'b1);
    send_idle(DECISION);
  endtask

  // Data
  function automatic logic [15:0] clamp16(input int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic int uniform(input int limit);
    return int'($urandom_range(2 * limit, 0)) - limit;
  endfunction

  function automatic logic [31:0] element(input int i_value, input int q_value);
    return {clamp16(q_value), clamp16(i_value)};
  endfunction

  // Sum of four uniforms, near Gaussian with the given deviation
  function automatic int gaussian(input int sigma);
    int spread;
    int sum;
    spread = (sigma * 866) / 1000;
    sum = 0;
    for (int i = 0; i < 4; i++)
      sum += uniform(spread);
    return sum;
  endfunction

  function automatic logic [31:0] at_amplitude(input int amplitude);
    real angle;
    angle = 6.283185307 * real'($urandom_range(9999, 0)) / 10000.0;
    return element(int'(real'(amplitude) * $cos(angle)), int'(real'(amplitude) * $sin(angle)));
  endfunction

  function automatic vector_t quiet_vector(input int limit);
    vector_t x;
    for (int j = 0; j < 8; j++)
      x[j] = {element(uniform(limit), uniform(limit)), element(uniform(limit), uniform(limit))};
    return x;
  endfunction

  function automatic vector_t gaussian_vector(input int sigma);
    vector_t x;
    for (int j = 0; j < 8; j++)
      x[j] = {element(gaussian(sigma), gaussian(sigma)), element(gaussian(sigma), gaussian(sigma))};
    return x;
  endfunction

  function automatic void put(inout vector_t x, input int e, input logic [31:0] value);
    x[e / 2][(e % 2) * 32 +: 32] = value;
  endfunction

  // Random vector with up to three elements between low and high amplitude
  function automatic vector_t peaky_vector(input int low, input int high, input int quiet);
    vector_t x;
    int count;
    x = quiet_vector(quiet);
    count = $urandom_range(3, 0);
    for (int i = 0; i < count; i++)
      put(x, $urandom_range(15, 0), at_amplitude($urandom_range(high, low)));
    return x;
  endfunction

  // Equal magnitudes at chosen elements, one of the eight rotations of (a, b) each
  function automatic logic [31:0] rotation(input int a, input int b);
    case ($urandom_range(7, 0))
      0: return element(a, b);
      1: return element(-a, b);
      2: return element(a, -b);
      3: return element(-a, -b);
      4: return element(b, a);
      5: return element(-b, a);
      6: return element(b, -a);
      default: return element(-b, -a);
    endcase
  endfunction

  // Three or four tied candidates, two of them in one pair, and sometimes a larger peak
  function automatic vector_t tie_vector();
    vector_t x;
    int a;
    int b;
    int pair;
    x = quiet_vector(3000);
    a = $urandom_range(20000, 9000);
    b = $urandom_range(9000, 0);
    pair = $urandom_range(7, 0);
    put(x, 2 * pair, rotation(a, b));
    put(x, 2 * pair + 1, rotation(a, b));
    repeat ($urandom_range(2, 1))
      put(x, $urandom_range(15, 0), rotation(a, b));
    if ($urandom_range(1, 0) == 1)
      put(x, $urandom_range(15, 0), at_amplitude(a + 1500));
    return x;
  endfunction

  function automatic logic [23:0] random_coefficient();
    case ($urandom_range(3, 0))
      0: return {12'($urandom), 12'($urandom)};
      1: return {12'h800, 12'h800};
      2: return {12'h7ff, 12'h7ff};
      default: return {12'(uniform(300)), 12'(uniform(300))};
    endcase
  endfunction

  function automatic void random_operator(output operator_t op);
    for (int a = 0; a < 128; a++)
      op[a] = {random_coefficient(), random_coefficient()};
  endfunction

  task automatic read_operator(input string path, output operator_t op);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch({"operator file missing: ", path});
      finish_run();
    end
    $fclose(fd);
    for (int a = 0; a < 128; a++)
      file_words[a] = 48'hx;
    $readmemh(path, file_words);
    for (int a = 0; a < 128; a++) begin
      if ($isunknown(file_words[a])) begin
        mismatch($sformatf("operator file %s has no word %0d", path, a));
        finish_run();
      end
      op[a] = file_words[a];
    end
  endtask

  // Hand-worked model cases
  task automatic model_self_test();
    vector_t x;
    vector_t y;
    operator_t op;
    int peak0;
    int peak1;
    bit has0;
    bit has1;
    longint examples [9][4];

    if (rsqrt_entry(16) != 65536 || rsqrt_entry(17) != 63579 || rsqrt_entry(53) != 36008 || rsqrt_entry(64) != 32768)
      mismatch("model: reciprocal square root table");

    // m = 9e8: z = 2, i = 53, f = 659, r = 36008 - 335 * 659 / 1024 = 35793, k = 14, c = 30000 - 20001
    if (clip_scalar(element(30000, 0), 16'd20000) != element(9999, 0))
      mismatch("model: clip_scalar of (30000, 0) at T = 20000");
    if (clip_scalar(element(15000, 1), 16'd15000) != element(-1, 0))
      mismatch("model: clip_scalar of (15000, 1) at T = 15000");
    if (clip_scalar(element(1234, -567), 16'd0) != element(1234, -567))
      mismatch("model: clip_scalar at T = 0");

    if (gain_pair({16'd3, 16'hfffd, 16'h8000, 16'd1000}, 16'h2000) != {16'd2, 16'hffff, 16'hc000, 16'd500})
      mismatch("model: gain_pair at G = 0.5");
    if (gain_pair({16'h7fff, 16'h8000, 16'd1, 16'd0}, 16'hffff) != {16'h7fff, 16'h8000, 16'd4, 16'd0})
      mismatch("model: gain_pair saturation");
    if (dac_pair({16'h7fff, 16'h7ffe, 16'h8000, 16'hfff9}) != {14'h1fff, 14'h1fff, 14'h2000, 14'h3ffe})
      mismatch("model: dac_pair clamp and rounding");

    // Ties go to the lower index, and an element at the threshold is no peak
    x = quiet_vector(0);
    put(x, 11, element(12000, 9000));
    put(x, 3, element(9000, 12000));
    put(x, 7, element(-15000, 0));
    put(x, 9, element(0, 15000));
    find_peaks(x, 16'd10000, 2, peak0, has0, peak1, has1);
    if (!(has0 && has1 && peak0 == 3 && peak1 == 7))
      mismatch("model: tie order");
    find_peaks(x, 16'd15000, 2, peak0, has0, peak1, has1);
    if (has0 || has1)
      mismatch("model: element at the threshold taken as a peak");
    if (PEAKS == 1) begin
      find_peaks(x, 16'd10000, 1, peak0, has0, peak1, has1);
      if (!(has0 && !has1 && peak0 == 3))
        mismatch("model: tie order with one peak");
    end

    // One peak (20000, 0) at T = 10000 gives c = (9999, 0); column 5 holds 1.0 at row 5 and -0.5 + 0.25j at row 2
    x = quiet_vector(0);
    put(x, 5, element(20000, 0));
    put(x, 2, element(100, 200));
    for (int a = 0; a < 128; a++)
      op[a] = 48'd0;
    op[{4'd5, 3'd2}] = {12'd0, 12'd1024, 24'd0};
    op[{4'd5, 3'd1}] = {24'd0, 12'd256, 12'hE00};
    pass_vector(x, 16'd10000, op, 2, 1'b0, y);
    if (y[2] != {element(10001, 0), 32'd0})
      mismatch($sformatf("model: pass_vector row 5 gives %h", y[2]));
    // Row 2: d = (-0.5 * 9999, 0.25 * 9999) = (-5000 after truncation, 2499)
    if (y[1] != {32'd0, element(100 + 5000, 200 - 2499)})
      mismatch($sformatf("model: pass_vector row 2 gives %h", y[1]));
    pass_vector(x, 16'd10000, op, 2, 1'b1, y);
    if (y[1] != {32'd0, element(100 + 4999, 200 - 2500)})
      mismatch($sformatf("model: rounded pass_vector row 2 gives %h", y[1]));

    // Product rounding as the interface's examples give it: x, product, then the base and the ECO output
    examples = '{'{100, 1536, 99, 98}, '{100, -1536, 102, 101}, '{100, 1535, 99, 99}, '{100, 1537, 99, 98},
                 '{100, -1535, 102, 101}, '{32765, -1536, 32767, 32766}, '{32766, -1536, 32767, 32767},
                 '{-32767, 1536, -32768, -32768}, '{-32766, 1536, -32767, -32768}};
    for (int i = 0; i < 9; i++)
      for (int r = 0; r < 2; r++)
        if (longint'($signed(sat16(examples[i][0] - lane_product_shift(examples[i][1], r[0])))) != examples[i][2 + r])
          mismatch($sformatf("model: x = %0d less product %0d gives %h with rounding %0d", examples[i][0],
                             examples[i][1], sat16(examples[i][0] - lane_product_shift(examples[i][1], r[0])), r));
    if (lane_product_shift(64'sd1 <<< 27, 1'b1) != 131072 || lane_product_shift(-(64'sd1 <<< 27) + 2048, 1'b1) != -131070)
      mismatch("model: rounding of the largest lane products");
  endtask

  // Tests
  task automatic enable_bank(input bit bank, input operator_t op);
    queue_operator(bank, op);
    drain_writes();
    bank_valid_request[bank] = 1'b1;
    send_idle(2);
  endtask

  task automatic test_workload();
    operator_t op;
    int vectors;
    vectors = 600;
    read_operator("tests/cases/operator_beam2.hex", op);
    enable_request = 1'b1;
    threshold_request = 16'd10000;
    enable_bank(1'b1, op);
    for (int v = 0; v < vectors; v++)
      send_vector(gaussian_vector(4000), v == 0);
    flush();

    require(out_vectors == vectors, "every vector out");
    require(vectors_changed > vectors / 4, "a quarter of the vectors corrected");
    if (out_vectors > 1) begin
      if ((out_last_edge - out_first_edge) % (out_vectors - 1) == 0)
        $display("FIGURE cycles_per_vector %0d", (out_last_edge - out_first_edge) / (out_vectors - 1));
      else
        $display("FIGURE cycles_per_vector %0.3f", real'(out_last_edge - out_first_edge) / real'(out_vectors - 1));
      require(out_last_edge - out_first_edge == 8 * (out_vectors - 1), "one vector every 8 cycles");
    end
  endtask

  task automatic test_back_to_back();
    operator_t op;
    vector_t x;
    int side;
    random_operator(op);
    enable_request = 1'b1;
    threshold_request = 16'd12000;
    enable_bank(1'b1, op);
    swap_bank(1'b1);
    read_operator("tests/cases/operator_beam4.hex", op);
    enable_bank(1'b0, op);

    // Peaks in pair 0 of one vector and pair 7 of the next, with a swap every third vector
    for (int v = 0; v < 240; v++) begin
      x = quiet_vector(6000);
      side = (v % 2 == 1) ? 0 : 14;
      if (v % 8 == 5)
        side = 16 - side - 2;
      put(x, side + $urandom_range(1, 0), at_amplitude($urandom_range(32767, 16000)));
      if ($urandom_range(1, 0) == 1)
        put(x, (v % 4 < 2) ? 14 + $urandom_range(1, 0) : $urandom_range(1, 0), at_amplitude($urandom_range(32767, 14000)));
      send_vector(x, v % 3 == 2);
    end
    flush();
    require(vectors_changed > 150, "corrected vectors back to back");
    require(swaps > 70, "swaps back to back");
  endtask

  task automatic test_settings();
    operator_t op;
    vector_t x;
    logic [15:0] thresholds [4];
    thresholds = '{16'd20000, 16'd24000, 16'd21800, 16'd0};
    read_operator("tests/cases/operator_beam2.hex", op);
    enable_request = 1'b1;
    threshold_request = 16'd20000;
    enable_bank(1'b1, op);
    swap_bank(1'b1);

    // A change at each offset within a vector
    for (int offset = 0; offset < 8; offset++) begin
      for (int v = 0; v < 8; v++) begin
        x = quiet_vector(5000);
        put(x, $urandom_range(15, 0), at_amplitude(22000));
        put(x, $urandom_range(15, 0), at_amplitude($urandom_range(23000, 21000)));
        for (int j = 0; j < 8; j++) begin
          if (j == offset) begin
            threshold_request = thresholds[$urandom_range(3, 0)];
            enable_request = (v % 4) != 3;
          end
          send(1'b1, j == 0, 1'b0, x[j]);
        end
      end
    end

    // A change on every edge
    for (int v = 0; v < 120; v++) begin
      x = peaky_vector(18000, 26000, 5000);
      for (int j = 0; j < 8; j++) begin
        threshold_request = thresholds[$urandom_range(3, 0)];
        enable_request = ($urandom_range(3, 0) != 0);
        send(1'b1, j == 0, 1'b0, x[j]);
      end
    end
    flush();
    require(vectors_changed > 60, "corrected vectors under changing settings");
    require(vectors_corrected < vectors_in - 10, "vectors left alone by the enable");
  endtask

  task automatic test_latency();
    operator_t op;
    vector_t x;
    read_operator("tests/cases/operator_beam1.hex", op);
    enable_request = 1'b1;
    threshold_request = 16'd8000;

    // Single pairs and vectors at every gap, first bypassed, then corrected
    for (int pass = 0; pass < 2; pass++) begin
      for (int gap = 0; gap < 26; gap++) begin
        send(1'b1, 1'b0, 1'b0, {$urandom, $urandom});
        send_idle(gap);
        x = peaky_vector(12000, 30000, 4000);
        send_vector(x, 1'b0);
        send_idle(gap);
      end
      if (pass == 0) begin
        enable_bank(1'b1, op);
        swap_bank(1'b1);
      end
    end
    flush();
    require(vectors_changed > 10, "corrected vectors");
  endtask

  task automatic test_hop();
    operator_t first_op;
    operator_t second_op;
    vector_t x;
    read_operator("tests/cases/operator_beam2.hex", first_op);
    random_operator(second_op);
    threshold_request = 16'd9000;
    enable_bank(1'b1, first_op);

    // Hop on a disabled pass still swaps
    swap_bank(1'b0);
    require(active_bank == 1'b1 && usable, "swap on a disabled pass");
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    enable_request = 1'b1;
    for (int v = 0; v < 6; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);

    // Writes to the active bank are dropped, to the standby bank performed
    for (int a = 0; a < 16; a++)
      queue_word(1'b1, $urandom_range(127, 0), {$urandom, 16'($urandom)});
    queue_operator(1'b0, second_op);
    for (int v = 0; v < 20; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    drain_writes();
    bank_valid_request = 2'b11;
    send_idle(2);

    // Hop on a vector cut short by idle
    x = peaky_vector(10000, 30000, 3000);
    send_pairs(x, 3, 1'b1, 1'b1);
    send_idle(2);
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    require(active_bank == 1'b0, "swap on a vector cut by idle");

    // Hop without first, hop without valid, hop on pair 3: none swaps
    send(1'b1, 1'b0, 1'b1, {$urandom, $urandom});
    send(1'b0, 1'b0, 1'b1, {$urandom, $urandom});
    send_idle(1);
    x = peaky_vector(10000, 30000, 3000);
    for (int j = 0; j < 8; j++)
      send(1'b1, j == 0, j == 3, x[j]);
    send_idle(DECISION + 2);
    require(active_bank == 1'b0, "no swap without a marked pair 0");

    // Hop on a vector cut by a new first
    x = peaky_vector(10000, 30000, 3000);
    send_pairs(x, 5, 1'b1, 1'b1);
    send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    send_idle(DECISION);
    require(active_bank == 1'b1, "swap on a vector cut by a new first");

    // Writes to both banks again
    for (int a = 0; a < 8; a++) begin
      queue_word(1'b0, $urandom_range(127, 0), {$urandom, 16'($urandom)});
      queue_word(1'b1, $urandom_range(127, 0), {$urandom, 16'($urandom)});
    end
    for (int v = 0; v < 6; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    drain_writes();

    // Marked vectors back to back
    for (int v = 0; v < 12; v++)
      send_vector(peaky_vector(10000, 30000, 3000), v % 4 != 3);
    flush();
    require(swaps >= 12, "swaps");
    require(writes_dropped >= 20 && writes_done >= 136, "drops and writes");
  endtask

  task automatic test_malformed();
    operator_t op;
    vector_t x;
    read_operator("tests/cases/operator_beam4.hex", op);
    enable_request = 1'b1;
    threshold_request = 16'd9000;
    enable_bank(1'b1, op);
    swap_bank(1'b1);

    for (int length = 1; length < 8; length++) begin
      // Cut by idle
      send_pairs(peaky_vector(12000, 30000, 3000), length, 1'b1, 1'b0);
      send_idle(1);
      send_vector(peaky_vector(12000, 30000, 3000), 1'b0);

      // Cut by a new first
      send_pairs(peaky_vector(12000, 30000, 3000), length, 1'b1, 1'b0);
      send_vector(peaky_vector(12000, 30000, 3000), 1'b0);

      // Orphan pairs after idle
      send_idle(length % 3);
      send_pairs(peaky_vector(12000, 30000, 3000), length, 1'b0, 1'b0);
      send_vector(peaky_vector(12000, 30000, 3000), 1'b0);

      // Ninth and later pairs
      send_pairs(peaky_vector(12000, 30000, 3000), length, 1'b0, 1'b0);
      send_idle(length % 2);
    end

    // Two firsts in a row, and a vector of nine
    send(1'b1, 1'b1, 1'b0, {$urandom, $urandom});
    send_vector(peaky_vector(12000, 30000, 3000), 1'b0);
    send_vector(peaky_vector(12000, 30000, 3000), 1'b0);
    send(1'b1, 1'b0, 1'b0, {$urandom, $urandom});
    send_vector(peaky_vector(12000, 30000, 3000), 1'b0);
    flush();
    require(malformed_pairs >= 100, "malformed pairs");
    require(vectors_changed > 10, "corrected vectors around malformed ones");
  endtask

  task automatic test_corners();
    operator_t op;
    vector_t x;
    logic [15:0] thresholds [8];
    thresholds = '{16'd0, 16'd1, 16'd100, 16'd15000, 16'd46340, 16'd46341, 16'd65535, 16'd10000};

    // Bank 1 random with extreme coefficients, bank 0 the projector
    random_operator(op);
    enable_request = 1'b1;
    enable_bank(1'b1, op);
    swap_bank(1'b1);
    read_operator("tests/cases/operator_beam1.hex", op);
    enable_bank(1'b0, op);

    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 8; t++) begin
        threshold_request = thresholds[t];

        // Ties
        x = quiet_vector(2000);
        put(x, 11, element(12000, 9000));
        put(x, 3, element(9000, 12000));
        put(x, 7, element(-15000, 0));
        put(x, 14, element(0, -15000));
        send_vector(x, 1'b0);
        x = quiet_vector(2000);
        put(x, 9, element(20000, 0));
        put(x, 4, element(-12000, 16000));
        put(x, 2, element(16000, -12000));
        send_vector(x, 1'b0);

        // At the threshold and one above
        x = quiet_vector(500);
        put(x, 1, element(15000, 0));
        put(x, 6, element(9000, -12000));
        put(x, 12, element(15000, 1));
        put(x, 15, element(-1, 1));
        put(x, 0, element(1, 0));
        send_vector(x, 1'b0);

        // Full scale
        x = quiet_vector(32767);
        put(x, 5, element(-32768, -32768));
        put(x, 10, element(32767, 32767));
        put(x, 13, element(-32768, 32767));
        send_vector(x, 1'b0);
        for (int j = 0; j < 8; j++)
          x[j] = {4{16'h8000}};
        send_vector(x, 1'b0);
        for (int j = 0; j < 8; j++)
          x[j] = {4{16'h7fff}};
        send_vector(x, 1'b0);

        // Zeros
        for (int j = 0; j < 8; j++)
          x[j] = 64'd0;
        put(x, 8, element(0, 1));
        send_vector(x, 1'b0);
      end
      swap_bank(1'b1);
    end

    // Ties within a pair and across pairs
    threshold_request = 16'd8000;
    for (int v = 0; v < 60; v++)
      send_vector(tie_vector(), v == 30);
    flush();
    require(vectors_changed > 100, "corrected corner vectors");
    if (PEAKS == 1)
      require(tie_vectors > 0, "a tie on the peak that decides a one-peak result");
  endtask

  task automatic test_banks();
    operator_t first_op;
    operator_t second_op;
    read_operator("tests/cases/operator_beam4.hex", first_op);
    random_operator(second_op);
    enable_request = 1'b1;
    threshold_request = 16'd9000;

    // No bank is usable after reset
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);

    // Swap into an uncommitted bank, then writes to it are dropped
    swap_bank(1'b1);
    require(active_bank == 1'b1 && !usable && invalid_swaps == 1, "swap into an uncommitted bank");
    for (int a = 0; a < 10; a++)
      queue_word(1'b1, a, {$urandom, 16'($urandom)});
    queue_operator(1'b0, first_op);
    for (int v = 0; v < 20; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    drain_writes();

    // Committing the active bank does not make it usable before a swap
    bank_valid_request = 2'b11;
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    bank_valid_request = 2'b01;
    send_idle(4);
    swap_bank(1'b1);
    require(active_bank == 1'b0 && usable, "swap into a committed bank");

    // Clearing the active bank's flag keeps it usable, and writes to it are dropped
    bank_valid_request = 2'b00;
    for (int a = 0; a < 128; a += 3)
      queue_word(1'b0, a, {$urandom, 16'($urandom)});
    for (int v = 0; v < 12; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    drain_writes();

    // Standby bank loaded during traffic, committed, then a hop
    queue_operator(1'b1, second_op);
    while (write_queue.size() > 0)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    bank_valid_request = 2'b10;
    send_idle(3);
    swap_bank(1'b1);
    require(active_bank == 1'b1 && usable, "swap into the loaded bank");
    for (int v = 0; v < 6; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);

    // Swaps into an uncommitted bank and out again, back to back
    for (int v = 0; v < 8; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b1);
    bank_valid_request = 2'b01;
    send_idle(4);
    for (int v = 0; v < 5; v++)
      send_vector(peaky_vector(10000, 30000, 3000), v % 2 == 0);
    flush();
    require(invalid_swaps >= 6 && writes_dropped >= 50 && vectors_changed > 20, "bank outcomes");
  endtask

  task automatic test_reset();
    operator_t op;
    read_operator("tests/cases/operator_beam2.hex", op);
    enable_request = 1'b1;
    threshold_request = 16'd9000;
    enable_bank(1'b1, op);
    swap_bank(1'b1);

    // Reset at its minimum length in the middle of a vector, with traffic on the pins
    for (int v = 0; v < 5; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    send_pairs(peaky_vector(10000, 30000, 3000), 5, 1'b1, 1'b0);
    for (int a = 0; a < 6; a++) begin
      queue_word(1'b0, a, {$urandom, 16'($urandom)});
      queue_word(1'b1, 127 - a, {$urandom, 16'($urandom)});
    end
    apply_reset(RESET_CYCLES, 1'b1);

    // A vector and load writes in the first cycle after reset, bypassed because no bank is usable
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    require(active_bank == 1'b0 && !usable, "bank flags after reset");
    require(writes_dropped == 6, "writes to bank 0 dropped after reset");

    // The operator survives the reset
    swap_bank(1'b1);
    for (int v = 0; v < 6; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);

    // Reset while a marked vector waits for its decision
    send_vector(peaky_vector(10000, 30000, 3000), 1'b1);
    send_pairs(peaky_vector(10000, 30000, 3000), 3, 1'b1, 1'b0);
    apply_reset(RESET_CYCLES, 1'b0);
    send_vector(peaky_vector(10000, 30000, 3000), 1'b1);
    for (int v = 0; v < 4; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    require(active_bank == 1'b1 && usable, "swap after the second reset");

    // Reset a few edges after a swap into an uncommitted bank, with vectors flowing
    bank_valid_request = 2'b00;
    send_idle(4);
    send_vector(peaky_vector(10000, 30000, 3000), 1'b1);
    send_vector(peaky_vector(10000, 30000, 3000), 1'b1);
    send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    require(active_bank == 1'b1 && !usable, "bypass on bank 1 before the third reset");
    send_pairs(peaky_vector(10000, 30000, 3000), 2, 1'b1, 1'b0);
    apply_reset(RESET_CYCLES, 1'b1);
    require(active_bank == 1'b0 && !usable, "bank flags after the third reset");
    for (int v = 0; v < 3; v++)
      send_vector(peaky_vector(10000, 30000, 3000), 1'b0);
    flush();
    require(resets == 4 && writes_done == 134 && vectors_changed > 4, "resets in traffic");
  endtask

  task automatic test_random(input int cycles);
    operator_t op;
    vector_t x;
    int choice;
    int stop;
    int reset_at;
    bit bank;

    random_operator(op);
    enable_request = 1'b1;
    threshold_request = 16'd9000;
    enable_bank(1'b1, op);
    swap_bank(1'b1);
    read_operator("tests/cases/operator_beam4.hex", op);
    enable_bank(1'b0, op);

    reset_at = edge_count + $urandom_range(cycles * 3 / 4, cycles / 4);
    stop = edge_count + cycles;
    while (edge_count < stop) begin
      // Settings
      if ($urandom_range(9, 0) == 0)
        threshold_request = ($urandom_range(3, 0) == 0) ? 16'($urandom) : 16'($urandom_range(20000, 6000));
      if ($urandom_range(19, 0) == 0)
        enable_request = ($urandom_range(4, 0) != 0);
      if ($urandom_range(49, 0) == 0)
        bank_valid_request = 2'($urandom);

      // Writes, a whole bank now and then
      if (write_queue.size() == 0) begin
        choice = $urandom_range(9, 0);
        bank = 1'($urandom);
        if (choice == 0) begin
          random_operator(op);
          queue_operator(bank, op);
        end else if (choice < 4) begin
          repeat ($urandom_range(6, 1))
            queue_word(bank, $urandom_range(127, 0), {$urandom, 16'($urandom)});
        end
      end

      if (edge_count >= reset_at) begin
        write_hold = 1'b1;
        send_idle(3);
        apply_reset(RESET_CYCLES, 1'b1);
        write_hold = 1'b0;
        reset_at = stop + 1000;
        // The operator words are kept, so both banks stay known
      end

      // Stream
      x = peaky_vector(8000, 32767, 7000);
      choice = $urandom_range(99, 0);
      if (choice < 70)
        send_vector(x, $urandom_range(11, 0) == 0);
      else if (choice < 80)
        send_idle($urandom_range(4, 1));
      else if (choice < 88)
        send_pairs(x, $urandom_range(7, 1), 1'b1, $urandom_range(3, 0) == 0);
      else if (choice < 94)
        send_pairs(x, $urandom_range(3, 1), 1'b0, 1'b0);
      else
        send(1'($urandom), 1'b0, 1'b1, x[0]);
    end
    drain_writes();
    flush();
    require(vectors_changed > 20 && malformed_pairs > 20 && swaps > 5, "random traffic");
  endtask

  // Lane rounding
  // At T = 0 every nonzero element is a candidate and its clipping scalar is the element itself, so the two
  // largest elements of a vector set both scalars exactly. Above zero the scalars come from the reciprocal
  // square root, and the bench draws peaks until both components of each scalar are odd.
  localparam int SETS = 6;
  localparam int CENTER_LIMIT = 23000;
  localparam int SPREAD = 2000;

  operator_t   rounding_op;
  int          set_column [SETS][2];
  logic [31:0] set_peak [SETS][2];
  logic [31:0] set_scalar [SETS][2];
  logic [15:0] rounding_threshold;

  // Aims, counted from the model as each vector is built
  int tie_rows  [2][2][2][2];     // peak, element, component, negative product
  int near_rows [2][2][2][2][2];  // peak, element, component, 513 rather than 511, negative product
  int largest_rows;               // product of 2^27 in a sum that does not saturate
  int edge_rows [2][2][6];        // component, element, sum of 32766, 32767, 32768, -32767, -32768, -32769

  `include "rounding_rows.svh"

  function automatic logic [31:0] odd_scalar();
    int i_part;
    int q_part;
    i_part = 24001 + 2 * int'($urandom_range(4382, 0));
    q_part = 24001 + 2 * int'($urandom_range(4382, 0));
    return element($urandom_range(1, 0) ? -i_part : i_part, $urandom_range(1, 0) ? -q_part : q_part);
  endfunction

  // Smallest or largest magnitude of the sets' scalars, rounded down to a whole number
  function automatic int scalar_size(input bit largest);
    int size;
    int m;
    size = largest ? 0 : 1 << 30;
    for (int set = 0; set < SETS - 1; set++)
      for (int k = 0; k < 2; k++) begin
        m = int'($floor($sqrt(real'(magnitude(set_scalar[set][k])))));
        size = (largest ? (m > size) : (m < size)) ? m : size;
      end
    return size;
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
  task automatic residue_coefficient(input logic [31:0] c, input bit q_part, input longint residue, input bit negative,
                                     output logic [23:0] a);
    longint inverse;
    longint free;
    longint fixed;
    longint product;
    inverse = inverse_1024(real_part(c));
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 400; attempt++) begin
      free = longint'(uniform(64));
      if (q_part)
        fixed = ((residue - free * imag_part(c)) * inverse) & 1023;
      else
        fixed = ((residue + free * imag_part(c)) * inverse) & 1023;
      if (fixed >= 512)
        fixed -= 1024;
      a = q_part ? {fixed[11:0], free[11:0]} : {free[11:0], fixed[11:0]};
      product = lane_product(a, c, q_part);
      if ((product & 1023) == residue && (product < 0) == negative)
        return;
    end
    if (complete_coefficient(c, q_part, residue, negative, a))
      return;
    mismatch("bench: no coefficient gives the lane product residue");
  endtask

  // Aim of lane k in row 2j + p: ties of either sign in I and Q, then 511 and 513 in I and Q
  task automatic aimed_coefficient(input logic [31:0] c, input int aim, input bit near_negative, output logic [23:0] a);
    if (aim < 4)
      residue_coefficient(c, aim / 2, 512, aim % 2, a);
    else
      residue_coefficient(c, (aim - 4) / 2, (aim % 2) ? 513 : 511, near_negative ^ (aim % 2), a);
  endtask

  // Kind 0: coefficients of 0.5, -0.5, 0.5j and -0.5j, so every lane product of the set is a tie. Kind 1:
  // each lane of each row aims at a tie or at one below or above a tie. Kind 2: full-scale scalars and
  // extreme coefficients, with the largest product of all (2^27).
  task automatic build_set(input int set, input int kind, input bit near_negative);
    logic [23:0] halves [4];
    logic [23:0] a [2];
    logic [11:0] extreme [2];
    int row;
    bit fits;
    halves = '{{12'd0, 12'd512}, {12'd0, 12'hE00}, {12'd512, 12'd0}, {12'hE00, 12'd0}};
    extreme = '{12'h800, 12'h7FF};

    if (kind == 2) begin
      set_peak[set][0] = element(-32768, -32768);
      set_peak[set][1] = element(-32767, -32768);
    end else begin
      do begin
        set_peak[set][0] = odd_peak();
        set_peak[set][1] = odd_peak();
      end while (magnitude(set_peak[set][0]) == magnitude(set_peak[set][1]));
      if (magnitude(set_peak[set][0]) < magnitude(set_peak[set][1])) begin
        set_peak[set][0] = set_peak[set][1];
        set_peak[set][1] = odd_peak();
        while (magnitude(set_peak[set][1]) >= magnitude(set_peak[set][0]))
          set_peak[set][1] = odd_peak();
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
            a[0] = halves[$urandom_range(3, 0)];
            a[1] = halves[$urandom_range(3, 0)];
          end else if (kind == 1) begin
            aimed_coefficient(set_scalar[set][0], (j + set) % 8, near_negative, a[0]);
            aimed_coefficient(set_scalar[set][1], (j + set + 3) % 8, near_negative, a[1]);
          end else if (PEAKS == 1 && j > 1) begin
            // One lane can't keep a row of extreme coefficients small, so past the two extreme rows we take halves
            a[0] = halves[$urandom_range(3, 0)];
            a[1] = a[0];
          end else begin
            a[0] = (j == 1) ? {12'h800, 12'h800} : {extreme[$urandom_range(1, 0)], extreme[$urandom_range(1, 0)]};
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
          mismatch($sformatf("bench: no coefficients of set %0d keep row %0d small", set, row));
      end
  endtask

  function automatic int limit(input longint value, input int bound);
    if (value > bound)
      return bound;
    if (value < -bound)
      return -bound;
    return int'(value);
  endfunction

  // Mode 0: every row but the peaks comes out near zero. Mode 1: one component of every such row sums to
  // offset 0, 1 or 2 from a saturation edge (inside, at or past it), and the other is small.
  function automatic vector_t rounding_vector(input int set, input int mode, input bit q_part, input int offset);
    vector_t x;
    longint d [2];
    longint value;
    int e_value [2];
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int q = 0; q < 2; q++)
        d[q] = row_correction(set, e, q, round_eco);
      if (mode == 0) begin
        e_value[0] = limit(d[0] + uniform(SPREAD), CENTER_LIMIT);
        e_value[1] = limit(d[1] + uniform(SPREAD), CENTER_LIMIT);
      end else begin
        value = 32766 + offset + d[q_part];
        if (value > 32767)
          value = -32767 - offset + d[q_part];
        if (value < -32768 || value > 32767)
          value = limit(d[q_part], CENTER_LIMIT);
        e_value[q_part] = int'(value);
        e_value[!q_part] = uniform(SPREAD);
      end
      put(x, e, element(e_value[0], e_value[1]));
    end
    put(x, set_column[set][0], set_peak[set][0]);
    put(x, set_column[set][1], set_peak[set][1]);
    return x;
  endfunction

  // Both revisions' sums before saturation, and what the vector reaches
  task automatic count_rounding_aims(input int set, input vector_t x);
    int column0;
    int column1;
    bit exists0;
    bit exists1;
    longint sum [2];
    longint product;
    longint residue;
    logic [31:0] sample;
    bit unsaturated;
    // Both columns hold candidates, also with one peak, where the pass must leave the second alone
    find_peaks(x, rounding_threshold, 2, column0, exists0, column1, exists1);
    if (!(exists0 && exists1 && column0 == set_column[set][0] && column1 == set_column[set][1]))
      mismatch($sformatf("bench: rounding vector of set %0d has peaks %0d and %0d", set, column0, column1));
    for (int e = 0; e < ELEMENTS; e++)
      for (int q = 0; q < 2; q++) begin
        sample = element_of(x, e);
        for (int r = 0; r < 2; r++)
          sum[r] = (q ? imag_part(sample) : real_part(sample)) - row_correction(set, e, q, r);
        unsaturated = sum[0] >= -32768 && sum[0] <= 32767 && sum[1] >= -32768 && sum[1] <= 32767;
        for (int k = 0; k < PEAKS; k++) begin
          product = lane_product(get_coefficient(e, set_column[set][k]), set_scalar[set][k], q);
          residue = product & 1023;
          // With one peak no second lane offsets the largest product, so its sum always saturates
          if (product == 64'sd1 <<< 27 && (PEAKS == 1 || (sum[round_eco] >= -32768 && sum[round_eco] <= 32767)))
            largest_rows++;
          if (unsaturated && residue == 512)
            tie_rows[k][e % 2][q][product < 0]++;
          if (unsaturated && (residue == 511 || residue == 513))
            near_rows[k][e % 2][q][residue == 513][product < 0]++;
        end
        case (sum[round_eco])
          32766:  edge_rows[q][e % 2][0]++;
          32767:  edge_rows[q][e % 2][1]++;
          32768:  edge_rows[q][e % 2][2]++;
          -32767: edge_rows[q][e % 2][3]++;
          -32768: edge_rows[q][e % 2][4]++;
          -32769: edge_rows[q][e % 2][5]++;
          default: ;
        endcase
      end
  endtask

  // Ties, 511 and 513 of both signs in every lane
  task automatic require_rounding_aims(input string phase);
    string lane;
    for (int k = 0; k < PEAKS; k++)
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < 2; q++) begin
          lane = $sformatf("peak %0d, %s element, %s%s", k, p ? "odd" : "even", q ? "Q" : "I", phase);
          for (int s = 0; s < 2; s++) begin
            require(tie_rows[k][p][q][s] > 0, $sformatf("%s tie of %s product, %s", s ? "negative" : "positive",
                                                        q ? "Q" : "I", lane));
            for (int n = 0; n < 2; n++)
              require(near_rows[k][p][q][n][s] > 0, $sformatf("%s product with bits 9:0 at %0d, %s",
                                                              s ? "negative" : "positive", n ? 513 : 511, lane));
          end
        end
  endtask

  // Both banks in turn, each with an operator of the given sets and their own scalars
  task automatic send_rounding_sets(input int kinds [SETS], input int sets, input bit edges);
    vector_t x;
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 128; a++)
        rounding_op[a] = 48'd0;
      for (int set = 0; set < sets; set++)
        build_set(set, kinds[set], (set + round) % 2 == 1);
      enable_bank(!active_bank, rounding_op);
      swap_bank(1'b0);
      enable_request = 1'b1;

      for (int set = 0; set < sets; set++) begin
        x = rounding_vector(set, 0, 1'b0, 0);
        count_rounding_aims(set, x);
        send_vector(x, 1'b0);
        if (edges)
          for (int q = 0; q < 2; q++)
            for (int offset = 0; offset < 3; offset++) begin
              x = rounding_vector(set, 1, q, offset);
              count_rounding_aims(set, x);
              send_vector(x, 1'b0);
            end
      end
    end
    flush();
  endtask

  task automatic test_rounding();
    int kinds [SETS];
    int fewest [3];
    int changed;
    kinds = '{0, 1, 1, 1, 1, 2};
    start_rounding_sets();
    enable_request = 1'b1;
    threshold_request = rounding_threshold;
    send_rounding_sets(kinds, SETS, 1'b1);

    fewest_aims(fewest);
    $display("NOTE rounding: fewest rows of one lane and kind %0d (ties) and %0d (511 and 513), fewest sums at one edge value in one component %0d",
             fewest[0], fewest[1], fewest[2]);

    require_rounding_aims("");
    for (int q = 0; q < 2; q++)
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 6; i++)
          require(edge_rows[q][p][i] > 0, $sformatf("%s sum %0d in the %s element", q ? "Q" : "I",
                                                    (i < 3) ? 32766 + i : -32764 - i, p ? "odd" : "even"));
    require(largest_rows > 0, (PEAKS == 1) ? "lane product of 2^27" : "lane product of 2^27 in a sum that does not saturate");
    require(vectors_changed >= 2 * SETS * 7, "rounding vectors corrected");

    // Again above zero, with near-zero rows only, since the edges and the largest product need scalars
    // at full scale, which no threshold above zero gives
    rounding_threshold = 16'($urandom_range(9000, 3000));
    threshold_request = rounding_threshold;
    clear_rounding_aims();
    changed = vectors_changed;
    send_rounding_sets(kinds, SETS - 1, 1'b0);
    fewest_aims(fewest);
    $display("NOTE rounding at T = %0d: scalars of %0d to %0d in magnitude, fewest rows of one lane and kind %0d (ties) and %0d (511 and 513)",
             rounding_threshold, scalar_size(1'b0), scalar_size(1'b1), fewest[0], fewest[1]);
    require_rounding_aims($sformatf(", T = %0d", rounding_threshold));
    require(vectors_changed - changed >= 2 * (SETS - 1), "rounding vectors above zero corrected");
    if (PEAKS == 1)
      require(second_peak_vectors == vectors_corrected, "a second peak that changes every rounding vector");
  endtask

  function automatic string delay_text(input logic [31:0] delays);
    string text;
    text = "";
    for (int d = 0; d < 32; d++)
      if (delays[d])
        text = {text, $sformatf(" %0d", d)};
    return (text == "") ? " none" : text;
  endfunction

  // Each test runs in a process of its own, so that the simulator compiles each apart and not as one
  // function holding every test
  typedef enum int {NO_TEST, WORKLOAD_TEST, BACK_TO_BACK_TEST, SETTINGS_TEST, LATENCY_TEST, HOP_TEST, MALFORMED_TEST,
                    CORNERS_TEST, BANKS_TEST, RESET_TEST, RANDOM_TEST, ROUNDING_TEST} test_e;
  test_e running_test = NO_TEST;

  initial forever begin
    wait (running_test == WORKLOAD_TEST);
    test_workload();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == BACK_TO_BACK_TEST);
    test_back_to_back();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == SETTINGS_TEST);
    test_settings();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == LATENCY_TEST);
    test_latency();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == HOP_TEST);
    test_hop();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == MALFORMED_TEST);
    test_malformed();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == CORNERS_TEST);
    test_corners();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == BANKS_TEST);
    test_banks();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == RESET_TEST);
    test_reset();
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == RANDOM_TEST);
    test_random(4000);
    running_test = NO_TEST;
  end

  initial forever begin
    wait (running_test == ROUNDING_TEST);
    test_rounding();
    running_test = NO_TEST;
  end

  // Main
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    round_eco = $test$plusargs("eco");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Every variable is set here because gate-level runs start them at random
    errors = 0;
    vectors_in = 0;
    vectors_corrected = 0;
    vectors_changed = 0;
    vectors_with_peaks = 0;
    swaps = 0;
    invalid_swaps = 0;
    writes_done = 0;
    writes_dropped = 0;
    malformed_pairs = 0;
    resets = 0;
    second_peak_vectors = 0;
    tie_vectors = 0;
    latency_in_edge = 0;
    latency_cycles = 0;
    out_vectors = 0;
    out_first_edge = 0;
    out_last_edge = 0;
    edge_count = 0;
    active_bank = 1'b0;
    usable = 1'b0;
    write_hold = 1'b0;
    write_queue.delete();
    for (int e = 0; e < HISTORY; e++) begin
      h_reset_n[e] = 1'b1;
      h_valid[e] = 1'b0;
      h_first[e] = 1'b0;
      h_hop[e] = 1'b0;
      h_data[e] = 64'd0;
      h_enable[e] = 1'b0;
      h_threshold[e] = 16'd0;
      h_bank_valid[e] = 2'b00;
      h_load[e] = 1'b0;
      h_corrected[e] = 1'b0;
      h_expected[e] = 64'd0;
      h_active[e] = 1'b0;
      h_usable[e] = 1'b0;
      h_invalid_swap[e] = 1'b0;
      h_dropped[e] = 1'b0;
      h_malformed[e] = 1'b0;
    end
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 128; a++)
        word_known[b][a] = 1'b0;
    active_delays = 32'hf;
    bypass_delays = 32'hf;
    invalid_swap_delays = 32'hf;
    dropped_delays = 32'hf;
    malformed_delays = 32'h0fffff00;
    last_assert_edge = -1000;

    core_rst_n = 1'b0;
    reset_request = 1'b0;
    pair_request = '{1'b0, 1'b0, 1'b0, 64'd0};
    in_valid = 1'b0;
    in_first = 1'b0;
    in_hop = 1'b0;
    in_data = 64'd0;
    load_valid = 1'b0;
    load_bank = 1'b0;
    load_addr = 7'd0;
    load_data = 48'd0;
    cfg_enable = 1'b0;
    cfg_threshold = 16'hffff;
    enable_request = 1'b0;
    threshold_request = 16'hffff;
    cfg_bank_valid = 2'b00;
    bank_valid_request = 2'b00;
    scan_en = 1'b0;
    scan_in = 8'd0;

    model_self_test();

    repeat (RESET_CYCLES)
      send_idle(1);
    reset_request = 1'b1;
    send_idle(2);
    latency_in_edge = 0;

    case (test_name)
      "workload":     running_test = WORKLOAD_TEST;
      "back_to_back": running_test = BACK_TO_BACK_TEST;
      "settings":     running_test = SETTINGS_TEST;
      "latency":      running_test = LATENCY_TEST;
      "hop":          running_test = HOP_TEST;
      "malformed":    running_test = MALFORMED_TEST;
      "corners":      running_test = CORNERS_TEST;
      "banks":        running_test = BANKS_TEST;
      "reset":        running_test = RESET_TEST;
      "random":       running_test = RANDOM_TEST;
      "rounding":     running_test = ROUNDING_TEST;
      default:        mismatch({"unknown test ", test_name});
    endcase
    wait (running_test == NO_TEST);

    if (latency_cycles > 0)
      $display("FIGURE latency_cycles %0d", latency_cycles);
    else
      mismatch("no latency measured");
    $display("NOTE %0d edges, %0d vectors, %0d with peaks, %0d corrected, %0d changed, %0d swaps (%0d invalid), %0d writes, %0d dropped, %0d malformed pairs",
             edge_count, vectors_in, vectors_with_peaks, vectors_corrected, vectors_changed, swaps, invalid_swaps,
             writes_done, writes_dropped, malformed_pairs);
    $display("NOTE status delays in cycles: active_bank%s, bypass%s, invalid_swap%s, write_dropped%s, malformed%s",
             delay_text(active_delays), delay_text(bypass_delays), delay_text(invalid_swap_delays),
             delay_text(dropped_delays), delay_text(malformed_delays));
    if (PEAKS == 1) begin
      $display("NOTE one peak: %0d corrected vectors that a second peak would change, %0d whose peak ties with a later element that would change them",
               second_peak_vectors, tie_vectors);
      require(second_peak_vectors > 0, "a corrected vector that a second peak would change");
    end
    finish_run();
  end

endmodule
