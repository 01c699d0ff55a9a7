// ============================================================================
// mlse_tb.sv: self-checking top-level testbench of mlse_top
// ============================================================================

`timescale 1ns/1ps

module mlse_tb;

  import mlse_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  MAX_INPUTS       = 4096;
  localparam int  MAX_GROUPS       = 4096;
  localparam int  ACCEPTED_STEPS   = 2;
  localparam int  WINDOW_GROUPS    = KEPT_STEPS / GROUP_SAMPLES;
  localparam int  WINDOW_SPACING   = ACCEPTED_STEPS * WINDOW_GROUPS;
  localparam int  MAX_WINDOWS      = MAX_GROUPS / WINDOW_GROUPS;
  localparam int  MAX_REGIONS      = 512;
  localparam int  MAX_TRANSFERS    = 1024;
  localparam int  PERIOD_CYCLES    = 128;
  localparam int  MAX_ERRORS       = 20;
  localparam int  MAX_CONFIGS      = 4;
  localparam int  MAX_COMMITS      = 16;

  localparam real HCLK_PERIOD      = 2.0;
  localparam int  WATCHDOG_CYCLES  = 40000;
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  FABRIC_RESET_MIN = 4;
  localparam int  BOTH_RESET_MIN   = 8;

  // CORE_RESET follows the core reset within one clk and three hclk cycles,
  // and one more hclk cycle is allowed for a registered read
  localparam real STATUS_HCLK_NS   = 4.0 * HCLK_PERIOD;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FIRST_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_SEGMENT      = 12'h010;
  localparam logic [11:0] ADDR_TAP          = 12'h020;
  localparam logic [31:0] ID_VALUE          = 32'h4D4C5345;

  // AHB-Lite codes
  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] BUSY    = 2'b01;
  localparam logic [1:0] NONSEQ  = 2'b10;
  localparam logic [1:0] SEQ     = 2'b11;
  localparam logic [2:0] WORD    = 3'd2;
  localparam logic [2:0] SINGLE  = 3'd0;
  localparam logic [2:0] INCR    = 3'd1;

  // expected responses
  localparam logic [1:0] OKAY    = 2'd0;
  localparam logic [1:0] ERROR   = 2'd1;
  localparam logic [1:0] IGNORED = 2'd2;

  // resets that a transfer can start
  localparam logic [1:0] RESET_NONE   = 2'd0;
  localparam logic [1:0] RESET_FABRIC = 2'd1;
  localparam logic [1:0] RESET_CORE   = 2'd2;
  localparam logic [1:0] RESET_BOTH   = 2'd3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         smp_valid    = 1'b0;
  logic [167:0] smp_data     = '0;
  logic         dec_valid;
  logic [47:0]  dec_data;
  logic         hclk         = 1'b0;
  logic         hresetn      = 1'b0;
  logic         ahb_sel      = 1'b0;
  logic [11:0]  ahb_addr     = '0;
  logic [1:0]   ahb_trans    = IDLE;
  logic         ahb_write    = 1'b0;
  logic [2:0]   ahb_size     = WORD;
  logic [2:0]   ahb_burst    = SINGLE;
  logic [3:0]   ahb_prot     = 4'b0011;
  logic [31:0]  ahb_wdata    = '0;
  logic         ahb_ready    = 1'b1;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [16:0]  scan_in      = '0;
  logic [16:0]  scan_out;

  mlse_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and verdict
  // ==========================================================================

  real    clk_period  = 1.1294;
  int     error_count = 0;
  string  test_name   = "workload";
  int     seed        = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.1294;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off the clk grid so that the two clocks drift against each other
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_CYCLES * clk_period + 1.0);
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [171:0] sample_words    [0:MAX_INPUTS-1];
  logic [51:0]  expected_words0 [0:MAX_GROUPS-1];
  logic [51:0]  expected_words1 [0:MAX_GROUPS-1];
  logic [59:0]  config_words    [0:MAX_CONFIGS-1];

  int input_count      = 0;
  int group_count      = 0;
  int first_difference = 0;
  int difference_count = 0;

  task automatic load_case(string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_INPUTS; i++)
      sample_words[i] = {4'hF, 168'd0};
    for (int i = 0; i < MAX_GROUPS; i++) begin
      expected_words0[i] = {4'hF, 48'd0};
      expected_words1[i] = {4'hF, 48'd0};
    end
    for (int i = 0; i < MAX_CONFIGS; i++)
      config_words[i] = {4'hF, 56'd0};

    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "expected_0.hex"}, expected_words0);
    $readmemh({folder, "expected_1.hex"}, expected_words1);
    $readmemh({folder, "config.hex"}, config_words);

    input_count = 0;
    while (input_count < MAX_INPUTS && sample_words[input_count][171:168] == 4'h0)
      input_count++;
    group_count = 0;
    while (group_count < MAX_GROUPS && expected_words0[group_count][51:48] == 4'h0
           && expected_words1[group_count][51:48] == 4'h0)
      group_count++;

    first_difference = -1;
    difference_count = 0;
    for (int g = 0; g < group_count; g++) begin
      if (expected_words0[g] != expected_words1[g]) begin
        difference_count++;
        if (first_difference < 0)
          first_difference = g;
      end
    end

    $display("case %s: %0d input groups, %0d output groups, %0d differ between configurations (first %0d)",
             name, input_count, group_count, difference_count, first_difference);
    if (input_count == 0 || group_count == 0 || config_words[0][59:56] != 4'h0 || config_words[1][59:56] != 4'h0) begin
      fail($sformatf("case %s is missing or incomplete", name));
      finish_bench();
    end
  endtask

  function automatic logic [167:0] sample_word(int index);
    return sample_words[index % input_count][167:0];
  endfunction

  function automatic logic [47:0] expected_word(int configuration, int group);
    return configuration == 0 ? expected_words0[group][47:0] : expected_words1[group][47:0];
  endfunction

  function automatic logic [167:0] junk_word();
    return 168'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================

  function automatic int window_start(int window);
    return S0 + WINDOW_SPACING * window + window % 4;
  endfunction

  // first window whose first corner-turn read is at step 'step' or later
  function automatic int first_window_from(int step);
    int window;

    window = 0;
    while (window_start(window) < step)
      window++;
    return window;
  endfunction

  // ==========================================================================
  // Configuration per window
  // ==========================================================================

  // Each window of the stream holds the set of configurations that its output
  // may use (bit c for configuration c). Where a commit leaves two, the window
  // belongs to a region. In a monotonic region the stream may change from the
  // old to the new configuration once, and in a constant region not at all.
  logic [1:0] window_mask      [0:MAX_WINDOWS-1];
  int         window_region    [0:MAX_WINDOWS-1];
  bit         region_constant  [0:MAX_REGIONS-1];
  int         region_old       [0:MAX_REGIONS-1];
  int         region_new       [0:MAX_REGIONS-1];
  int         region_low       [0:MAX_REGIONS-1];
  int         region_high      [0:MAX_REGIONS-1];
  int         region_seen      [0:MAX_REGIONS-1];
  int         region_count     = 0;

  function automatic int new_region(bit constant, int old_config, int new_config, int low);
    int region;

    region = region_count % MAX_REGIONS;
    region_count++;
    region_constant[region] = constant;
    region_old[region]      = old_config;
    region_new[region]      = new_config;
    region_low[region]      = low;
    region_high[region]     = MAX_WINDOWS;
    region_seen[region]     = -1;
    return region;
  endfunction

  // configuration of a new stream, known or either one throughout
  function automatic int timeline_start(logic [1:0] mask);
    int region;

    region = new_region(1'b1, 0, 1, 0);
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      window_mask[w]   = mask;
      window_region[w] = region;
    end
    return region;
  endfunction

  function automatic int commit_open(int low, int old_config, int new_config);
    int region;

    region = new_region(1'b0, old_config, new_config, low);
    for (int w = low; w < MAX_WINDOWS; w++) begin
      window_mask[w]   = 2'b01 << old_config | 2'b01 << new_config;
      window_region[w] = region;
    end
    return region;
  endfunction

  function automatic void commit_bound(int region, int high);
    region_high[region] = high;
    for (int w = high; w < MAX_WINDOWS; w++)
      if (window_region[w] == region)
        window_mask[w] = 2'b01 << region_new[region];
  endfunction

  function automatic void commit_first(int region, int first);
    if (first < region_low[region] || first > region_high[region])
      fail($sformatf("FIRST_WINDOW is %0d, outside windows %0d to %0d that the commit's timing allows",
                     first, region_low[region], region_high[region]));
    for (int w = region_low[region]; w < MAX_WINDOWS; w++)
      if (window_region[w] == region)
        window_mask[w] = 2'b01 << (w < first ? region_old[region] : region_new[region]);
  endfunction

  function automatic void region_decided(int region, int configuration);
    int seen;

    seen = region_seen[region];
    if (seen >= 0 && seen != configuration) begin
      if (region_constant[region])
        fail($sformatf("the stream changed from configuration %0d to %0d without a commit", seen, configuration));
      else if (configuration == region_old[region])
        fail($sformatf("the stream went back to configuration %0d after using the committed one", configuration));
    end
    region_seen[region] = configuration;
  endfunction

  // ==========================================================================
  // Sample stream and core reset
  // ==========================================================================

  bit     stream_on          = 1'b0;
  int     stream_limit       = 1 << 30;
  int     gap_percent        = 0;
  int     gap_length_max     = 1;
  int     gap_left           = 0;
  int     extra_percent      = 0;
  bit     junk_in_gaps       = 1'b1;
  bit     last_accepted      = 1'b0;
  int     accepted_count     = 0;
  longint cycle_count        = 0;

  bit     core_reset_request = 1'b0;
  int     core_reset_length  = CORE_RESET_MIN;
  int     core_reset_left    = 0;
  bit     core_waits_fabric  = 1'b0;

  // the core reset as the specification times it
  logic   core_sync1         = 1'b0;
  logic   core_sync2         = 1'b0;
  logic   core_hold          = 1'b0;
  logic   core_running       = 1'b0;
  real    core_assert_time   = -1.0;
  real    core_release_time  = -1.0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  // with test_mode set, rst_n acts on the core directly
  function automatic logic core_live();
    return test_mode ? rst_n : core_running;
  endfunction

  always @(posedge clk) begin
    core_hold    <= core_sync2;
    core_running <= core_hold;
    if (core_running && !core_hold)
      core_assert_time = $realtime;
    if (!core_running && core_hold)
      core_release_time = $realtime;
  end

  // samples and rst_n change on the falling edge
  always @(negedge clk) begin
    logic valid;

    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n              = 1'b0;
      core_reset_left    = core_reset_length;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
    end
    if (!rst_n && core_reset_left == 0 && (hresetn || !core_waits_fabric))
      rst_n = 1'b1;

    // The cycle after an accepted one is ignored. A compliant source leaves it
    // empty, and extra_percent sets smp_valid there with junk that must be dropped.
    valid = 1'b0;
    if (stream_on && last_accepted) begin
      valid = extra_percent > 0 && $urandom_range(99) < extra_percent;
    end else if (stream_on && accepted_count < stream_limit) begin
      if (gap_left > 0)
        gap_left--;
      else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(gap_length_max, 1) - 1;
      else
        valid = 1'b1;
    end
    smp_valid = valid;
    if (valid && !last_accepted && core_live())
      smp_data = sample_word(accepted_count);
    else if (valid || junk_in_gaps)
      smp_data = junk_word();
  end

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  // Entry 0 is the cycle accepted at this edge. A core reset clears every entry,
  // since the outputs that they would make fall at or after the cleared edge.
  bit     pipe_valid [0:DEC_DELAY];
  int     pipe_index [0:DEC_DELAY];
  bit     expect_valid = 1'b0;
  int     expect_group = 0;

  always @(posedge clk) begin
    logic accepted;

    cycle_count++;
    accepted = smp_valid && core_live() && !last_accepted;
    for (int k = DEC_DELAY; k > 0; k--) begin
      pipe_valid[k] = pipe_valid[k-1];
      pipe_index[k] = pipe_index[k-1];
    end
    pipe_valid[0] = accepted;
    pipe_index[0] = accepted_count;
    if (!core_live()) begin
      for (int k = 0; k <= DEC_DELAY; k++)
        pipe_valid[k] = 1'b0;
      accepted_count = 0;
    end else if (accepted) begin
      accepted_count++;
    end
    last_accepted = accepted;
    expect_valid  = pipe_valid[DEC_DELAY] && pipe_index[DEC_DELAY] >= D_OUT;
    expect_group  = pipe_index[DEC_DELAY] - D_OUT;
  end

  initial begin
    for (int k = 0; k <= DEC_DELAY; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_index[k] = 0;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  bit          checking         = 1'b0;
  bit          hold_known       = 1'b0;
  logic [47:0] last_dec_data    = '0;
  int          current_window   = -1;
  logic [1:0]  window_flags     = 2'b11;
  int          last_group       = -1;
  int          checked_groups   = 0;
  int          unchecked_groups = 0;
  int          output_count     = 0;
  longint      output_cycle [0:MAX_GROUPS-1];
  real         first_output_time = -1.0;

  task automatic check_group(int group, logic [47:0] data);
    int         window;
    logic [1:0] allowed;
    logic [1:0] match;

    last_group = group;
    if (group >= group_count) begin
      unchecked_groups++;
      return;
    end
    window = group / WINDOW_GROUPS;
    if (window != current_window) begin
      current_window = window;
      window_flags   = 2'b11;
    end
    allowed  = window_flags & window_mask[window];
    match[0] = allowed[0] && data == expected_word(0, group);
    match[1] = allowed[1] && data == expected_word(1, group);
    if (match == 2'b00) begin
      fail($sformatf("group %0d (window %0d): dec_data %012h, expected %s", group, window, data,
                     allowed == 2'b11 && expected_word(0, group) != expected_word(1, group)
                       ? $sformatf("%012h or %012h", expected_word(0, group), expected_word(1, group))
                       : $sformatf("%012h", expected_word(int'(allowed == 2'b10), group))));
      window_flags = allowed;
    end else begin
      if (window_mask[window] == 2'b11 && match != 2'b11)
        region_decided(window_region[window], int'(match[1]));
      window_flags = match;
    end
    checked_groups++;
  endtask

  always @(negedge clk) begin
    if (!core_live()) begin
      current_window = -1;
      last_group   = -1;
    end
    if (checking) begin
      if (dec_valid !== expect_valid) begin
        fail($sformatf("dec_valid is %b, expected %b%s", dec_valid, expect_valid,
                       expect_valid ? $sformatf(" for group %0d", expect_group) : ""));
      end else if (expect_valid) begin
        check_group(expect_group, dec_data);
        if (output_count < MAX_GROUPS)
          output_cycle[output_count] = cycle_count;
        if (output_count == 0)
          first_output_time = $realtime;
        output_count++;
      end else if (hold_known && dec_data !== last_dec_data) begin
        fail($sformatf("dec_data changed from %012h to %012h while dec_valid is 0", last_dec_data, dec_data));
      end
      if (dec_valid === 1'b1 || hold_known) begin
        hold_known    = 1'b1;
        last_dec_data = dec_data;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] wdata;
    logic [1:0]  response;
    logic        check_read;
    logic [31:0] read_value;
    logic [3:0]  waits;
    logic        after_release;
    logic [1:0]  reset_kind;
    logic [7:0]  reset_delay;
    logic [9:0]  id;
  } transfer_t;

  transfer_t   transfer_queue [$];
  transfer_t   address_phase     = '0;
  transfer_t   data_phase        = '0;
  bit          address_live      = 1'b0;
  bit          data_live         = 1'b0;
  bit          bus_ready         = 1'b1;
  int          data_cycles       = 0;
  real         data_start        = 0.0;
  longint      hclk_count        = 0;
  bit          ahb_checking      = 1'b0;
  int          next_transfer     = 0;
  longint      last_commit_end   = 0;

  bit          transfer_done     [0:MAX_TRANSFERS-1];
  logic [31:0] transfer_rdata    [0:MAX_TRANSFERS-1];
  int          transfer_accepted [0:MAX_TRANSFERS-1];
  longint      transfer_end      [0:MAX_TRANSFERS-1];

  // fabric reset and resets started by a transfer
  bit          fabric_request      = 1'b0;
  int          fabric_reset_length = FABRIC_RESET_MIN;
  int          fabric_reset_left   = 0;
  int          fabric_low_cycles   = 0;
  bit          fabric_after_core   = 1'b0;
  real         fabric_release_time = -1.0;
  int          fabric_releases     = 0;
  int          reset_delay_left    = -1;
  logic [1:0]  reset_kind_armed    = RESET_NONE;

  function automatic void check_core_reset_bit(logic value, real start);
    int expected;

    expected = 2;
    if (core_assert_time >= 0.0 && core_assert_time > core_release_time) begin
      if (start >= core_assert_time + clk_period + STATUS_HCLK_NS)
        expected = 1;
    end else if (core_release_time >= 0.0) begin
      if (start >= core_release_time + clk_period + STATUS_HCLK_NS)
        expected = 0;
    end
    if (expected != 2 && value !== expected[0])
      fail($sformatf("STATUS.CORE_RESET reads %b in a read at %0.3f ns, expected %0d", value, start, expected));
  endfunction

  always @(negedge hclk) begin
    logic released;
    logic take;
    logic ours;
    logic ready;
    int   id;

    hclk_count++;

    // resets started by a finished transfer
    if (reset_delay_left == 0) begin
      if (reset_kind_armed[1])
        core_reset_request = 1'b1;
      if (reset_kind_armed == RESET_BOTH)
        fabric_after_core = 1'b1;
      else if (reset_kind_armed == RESET_FABRIC)
        fabric_request = 1'b1;
      reset_delay_left = -1;
    end else if (reset_delay_left > 0) begin
      reset_delay_left--;
    end
    if (fabric_after_core && !rst_n) begin
      fabric_after_core = 1'b0;
      fabric_request    = 1'b1;
    end
    if (fabric_request) begin
      fabric_request    = 1'b0;
      fabric_reset_left = fabric_reset_length;
      fabric_low_cycles = 0;
    end

    // hresetn changes on the falling edge, 1 ns after the rising one
    released = 1'b0;
    if (fabric_reset_left > 0) begin
      hresetn = 1'b0;
      fabric_reset_left--;
      fabric_low_cycles++;
    end else if (!hresetn) begin
      hresetn             = 1'b1;
      released            = 1'b1;
      fabric_release_time = $realtime;
      fabric_releases++;
    end

    // address phase taken at the last rising edge moves to the data phase
    if (bus_ready) begin
      data_phase   = address_phase;
      data_live    = address_live;
      data_cycles  = 0;
      data_start   = $realtime - HCLK_PERIOD / 2.0;
      address_phase = '0;
      address_live  = 1'b0;
      if (transfer_queue.size() > 0) begin
        // Only a transfer marked as ignored is put on the bus while hresetn is low,
        // and only once the fabric reset has asserted.
        if (transfer_queue[0].response == IGNORED)
          take = !hresetn && fabric_low_cycles >= 3;
        else if (!hresetn)
          take = 1'b0;
        else if (transfer_queue[0].after_release)
          take = released;
        else
          take = 1'b1;
        if (take) begin
          address_phase = transfer_queue.pop_front();
          address_live  = 1'b1;
        end
      end
    end else begin
      data_cycles++;
    end

    // bus
    ahb_sel   = address_phase.sel;
    ahb_addr  = address_phase.addr;
    ahb_trans = address_phase.trans;
    ahb_write = address_phase.write;
    ahb_size  = address_phase.size;
    ahb_burst = address_phase.burst;
    ahb_prot  = address_phase.id[3:0];
    ahb_wdata = data_live ? data_phase.wdata : $urandom;

    // response of the data phase
    ours = data_live && data_phase.sel && data_phase.trans[1] && data_phase.response != IGNORED;
    if (ahb_checking) begin
      if (ours && data_phase.response == ERROR && data_cycles == 0) begin
        if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1)
          fail($sformatf("transfer to %03h: readyout %b resp %b in the first ERROR cycle, expected 0 1",
                         data_phase.addr, ahb_readyout, ahb_resp));
      end else if (ours && data_phase.response == ERROR && data_cycles == 1) begin
        if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1)
          fail($sformatf("transfer to %03h: readyout %b resp %b in the second ERROR cycle, expected 1 1",
                         data_phase.addr, ahb_readyout, ahb_resp));
      end else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail($sformatf("readyout %b resp %b, expected an OKAY with no wait (%s)", ahb_readyout, ahb_resp,
                       ours ? $sformatf("transfer to %03h", data_phase.addr) : "no transfer of the slave"));
      end
    end

    // bus ready from the slave in its data phases, else from another slave's wait states
    if (data_live && data_phase.sel)
      ready = ahb_readyout === 1'b1;
    else if (data_live && data_phase.trans[1])
      ready = data_cycles >= data_phase.waits;
    else
      ready = 1'b1;
    if (data_cycles >= 3)
      ready = 1'b1;

    if (ready && data_live) begin
      id = int'(data_phase.id);
      transfer_rdata[id]    = ahb_rdata;
      transfer_accepted[id] = accepted_count;
      transfer_end[id]      = hclk_count;
      if (ahb_checking && ours && !data_phase.write && data_phase.response == OKAY) begin
        if (data_phase.check_read && ahb_rdata !== data_phase.read_value)
          fail($sformatf("read of %03h returns %08h, expected %08h", data_phase.addr, ahb_rdata, data_phase.read_value));
        if (data_phase.addr == ADDR_STATUS)
          check_core_reset_bit(ahb_rdata[1], data_start);
      end
      if (data_phase.reset_kind != RESET_NONE) begin
        reset_delay_left = int'(data_phase.reset_delay);
        reset_kind_armed = data_phase.reset_kind;
      end
      transfer_done[id] = 1'b1;
    end
    bus_ready = ready;
    ahb_ready = ready;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic transfer_t make_transfer(logic write, logic [11:0] addr, logic [31:0] wdata);
    transfer_t t;

    t          = '0;
    t.sel      = 1'b1;
    t.trans    = NONSEQ;
    t.write    = write;
    t.addr     = addr;
    t.size     = WORD;
    t.burst    = SINGLE;
    t.wdata    = wdata;
    t.response = OKAY;
    return t;
  endfunction

  function automatic transfer_t make_read(logic [11:0] addr, logic [31:0] value);
    transfer_t t;

    t            = make_transfer(1'b0, addr, $urandom);
    t.check_read = 1'b1;
    t.read_value = value;
    return t;
  endfunction

  function automatic transfer_t make_error(logic write, logic [11:0] addr, logic [2:0] size);
    transfer_t t;

    t          = make_transfer(write, addr, $urandom);
    t.size     = size;
    t.response = ERROR;
    return t;
  endfunction

  task automatic issue(transfer_t t, output int id);
    id = next_transfer;
    next_transfer = (next_transfer + 1) % MAX_TRANSFERS;
    t.id = id[9:0];
    transfer_done[id] = 1'b0;
    transfer_queue.push_back(t);
  endtask

  task automatic wait_transfer(int id);
    while (!transfer_done[id])
      @(posedge hclk);
  endtask

  task automatic wait_bus_idle();
    while (transfer_queue.size() > 0 || address_live || data_live)
      @(posedge hclk);
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] value);
    int id;

    issue(make_transfer(1'b1, addr, value), id);
    wait_transfer(id);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    int id;

    issue(make_read(addr, value), id);
    wait_transfer(id);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] value);
    int id;

    issue(make_transfer(1'b0, addr, 32'h0), id);
    wait_transfer(id);
    value = transfer_rdata[id];
  endtask

  task automatic expect_error(logic write, logic [11:0] addr, logic [2:0] size);
    int id;

    issue(make_error(write, addr, size), id);
    wait_transfer(id);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Configuration and commits
  // ==========================================================================

  // bits above a field are written with junk, since they must be ignored
  task automatic load_config(int configuration);
    int id;

    for (int i = 0; i < 6; i++)
      issue(make_transfer(1'b1, ADDR_TAP + 12'(4 * i), {24'($urandom), config_words[configuration][8*i +: 8]}), id);
    issue(make_transfer(1'b1, ADDR_SEGMENT, {24'($urandom), config_words[configuration][55:48]}), id);
  endtask

  // The taps, SEGMENT and CONTROL go in back-to-back transfers. STATUS follows
  // when no reset is asked for, and otherwise a write and a read that wait for
  // hresetn to rise.
  task automatic start_commit(int old_config, int new_config, logic [1:0] reset_kind, int reset_delay,
                              logic [11:0] access_addr, output int region, output int read_id);
    transfer_t control;
    int        control_id;
    int        status_id;

    load_config(new_config);
    control             = make_transfer(1'b1, ADDR_CONTROL, 32'h1);
    control.reset_kind  = reset_kind;
    control.reset_delay = 8'(reset_delay);
    issue(control, control_id);
    read_id = control_id;
    if (reset_kind == RESET_NONE)
      issue(make_transfer(1'b0, ADDR_STATUS, 32'h0), status_id);
    else if (reset_kind != RESET_CORE)
      first_access_after_reset(access_addr, read_id);
    wait_transfer(control_id);
    last_commit_end = transfer_end[control_id];
    region = commit_open(first_window_after(transfer_accepted[control_id]), old_config, new_config);
    if (reset_kind == RESET_NONE) begin
      wait_transfer(status_id);
      if (transfer_rdata[status_id][0] !== 1'b1)
        fail("STATUS.COMMIT_PENDING is not 1 in the read that follows the commit");
    end
  endtask

  task automatic commit(int old_config, int new_config, output int region);
    int read_id;

    start_commit(old_config, new_config, RESET_NONE, 0, ADDR_TAP, region, read_id);
  endtask

  // STATUS in batches of back-to-back reads until COMMIT_PENDING is 0, giving the
  // hclk cycle count and the accepted cycle count at the first read that shows it
  task automatic wait_commit(int limit, output int cycles, output int step);
    int  ids [0:7];
    bit  done;
    int  reads;

    done   = 1'b0;
    reads  = 0;
    cycles = -1;
    step   = 0;
    while (!done && reads < limit) begin
      for (int i = 0; i < 8; i++)
        issue(make_transfer(1'b0, ADDR_STATUS, 32'h0), ids[i]);
      for (int i = 0; i < 8; i++) begin
        wait_transfer(ids[i]);
        if (!done && transfer_rdata[ids[i]][0] === 1'b0) begin
          done   = 1'b1;
          cycles = int'(transfer_end[ids[i]]);
          step   = transfer_accepted[ids[i]];
        end
      end
      reads += 8;
    end
    if (!done)
      fail($sformatf("STATUS.COMMIT_PENDING is still 1 after %0d reads", reads));
  endtask

  // bounds the first window of a commit by the time that it ended, then reads FIRST_WINDOW
  task automatic finish_commit(int region, output int first);
    int          cycles;
    int          step;
    logic [31:0] value;

    wait_commit(4000, cycles, step);
    commit_bound(region, first_window_from(ACCEPTED_STEPS * step));
    read_register(ADDR_FIRST_WINDOW, value);
    first = int'(value);
    commit_first(region, first);
  endtask

  // Steps of accepted cycle q follow it by up to IN_DELAY + 1 cycles, so the
  // windows of the last IN_DELAY accepted cycles may still be issued after a commit.
  function automatic int first_window_after(int accepted);
    return first_window_from(ACCEPTED_STEPS * (accepted - IN_DELAY));
  endfunction

  // waits for a point a few steps after a window start, so that commits meet the schedule alike
  task automatic wait_after_window_start(int offset);
    int target;

    target = (window_start(first_window_from(ACCEPTED_STEPS * accepted_count)) + offset + 1) / ACCEPTED_STEPS;
    while (accepted_count < target)
      @(posedge hclk);
  endtask

  task automatic wait_group(int group);
    while (last_group < group)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    while (accepted_count < count)
      @(posedge clk);
  endtask

  // Stops the source 9 steps before the start of a window w with w mod 4 = 1,
  // so that commits made in such stops meet the same schedule at the restart.
  task automatic stop_before_window(output int window);
    int previous;

    previous = first_window_from(ACCEPTED_STEPS * accepted_count + 4);
    while (previous % 4 != 0)
      previous++;
    stream_limit = (window_start(previous) + 9) / ACCEPTED_STEPS;
    wait_accepted(stream_limit);
    wait_clk(IN_DELAY + 6);
    window = first_window_from(ACCEPTED_STEPS * accepted_count);
  endtask

  // restarts the source at the first falling clk edge from 'target' on
  task automatic restart_source(real period, real target, output real restart);
    do
      @(posedge clk);
    while ($realtime + 0.75 * period < target);
    stream_limit = 1 << 30;
    restart      = $realtime + period / 2.0;
  endtask

  // clk cycles after which clk meets hclk at the same phase again, within 3 ps
  function automatic int phase_cycles(real period);
    real hclk_cycles;
    real error;

    for (int cycles = 1; cycles <= 400; cycles++) begin
      hclk_cycles = cycles * period / HCLK_PERIOD;
      error       = (hclk_cycles - $rtoi(hclk_cycles + 0.5)) * HCLK_PERIOD;
      if (error < 0.003 && error > -0.003)
        return cycles;
    end
    return 0;
  endfunction

  // FIRST_WINDOW read in every hclk cycle until it shows 'window', then STATUS
  // until COMMIT_PENDING is 0. Gives the edge at which FIRST_WINDOW took the
  // window and the edge that ends the address phase of the first STATUS read of 0.
  task automatic time_commit(int window, output longint load_edge, output longint end_edge);
    int          ids       [$];
    logic [11:0] addresses [$];
    logic [11:0] address;
    int          id;
    bit          old_seen;
    bit          pending_seen;

    load_edge    = -1;
    end_edge     = -1;
    old_seen     = 1'b0;
    pending_seen = 1'b0;
    for (int cycle = 0; cycle < 400 && end_edge < 0; cycle++) begin
      @(posedge hclk);

      // reads that have ended
      while (ids.size() > 0 && transfer_done[ids[0]]) begin
        id      = ids.pop_front();
        address = addresses.pop_front();
        if (address == ADDR_FIRST_WINDOW && load_edge < 0) begin
          if (transfer_rdata[id] != window) begin
            old_seen = 1'b1;
          end else begin
            if (!old_seen)
              fail($sformatf("FIRST_WINDOW reads %0d in the first read, so its load is not timed", window));
            load_edge = transfer_end[id] - 1;
          end
        end else if (address == ADDR_STATUS && end_edge < 0) begin
          if (transfer_rdata[id][0] === 1'b1) begin
            pending_seen = 1'b1;
          end else begin
            if (!pending_seen)
              fail("STATUS.COMMIT_PENDING reads 0 in the first read after the load, so its end is not timed");
            end_edge = transfer_end[id];
          end
        end
      end

      // next read, back to back
      if (end_edge < 0) begin
        address = load_edge < 0 ? ADDR_FIRST_WINDOW : ADDR_STATUS;
        issue(make_transfer(1'b0, address, 32'h0), id);
        ids.push_back(id);
        addresses.push_back(address);
      end
    end
    wait_bus_idle();
    if (end_edge < 0)
      fail($sformatf("the commit of window %0d was not timed: FIRST_WINDOW load at edge %0d", window, load_edge));
  endtask

  task automatic expect_reset_values(logic [11:0] skip);
    logic [31:0] value;

    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_FIRST_WINDOW, 32'h0);
    for (int i = 0; i < 6; i++)
      if (ADDR_TAP + 12'(4 * i) != skip)
        expect_register(ADDR_TAP + 12'(4 * i), 32'h0);
    if (ADDR_SEGMENT != skip)
      expect_register(ADDR_SEGMENT, 32'h0);
    read_register(ADDR_STATUS, value);
    if (value[31:2] !== '0)
      fail($sformatf("STATUS reads %08h, unlisted bits must be 0", value));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // both ports are low from time 0, then released, hresetn first
  task automatic power_up();
    int region;

    core_reset_length   = 24;
    fabric_reset_length = 12;
    core_reset_request  = 1'b1;
    fabric_request      = 1'b1;
    wait (rst_n == 1'b0 && hresetn == 1'b0);
    wait_clk(4);
    checking = 1'b1;
    wait_hclk(3);
    ahb_checking = 1'b1;
    wait (rst_n == 1'b1 && hresetn == 1'b1);
    fabric_reset_length = FABRIC_RESET_MIN;
    core_reset_length   = CORE_RESET_MIN;
    wait_clk(8);
    region = timeline_start(2'b01);
  endtask

  // a write and a read back of one register in the first cycles after hresetn rises
  task automatic first_access_after_reset(logic [11:0] addr, output int read_id);
    transfer_t first;
    logic [31:0] value;
    int          id;

    value               = {24'h0, 8'($urandom)};
    first               = make_transfer(1'b1, addr, value);
    first.after_release = 1'b1;
    issue(first, id);
    issue(make_read(addr, value), read_id);
  endtask

  task automatic core_reset(int cycles);
    core_reset_length  = cycles;
    core_reset_request = 1'b1;
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    core_reset_length = CORE_RESET_MIN;
  endtask

  // hresetn low for 'cycles' hclk cycles, with a write that the slave must ignore
  task automatic fabric_reset(int cycles, logic [11:0] addr, output int read_id);
    transfer_t probe;
    int        releases;
    int        id;

    probe          = make_transfer(1'b1, ADDR_SEGMENT, 32'h000000A5);
    probe.response = IGNORED;
    issue(probe, id);
    first_access_after_reset(addr, read_id);
    releases            = fabric_releases;
    fabric_reset_length = cycles;
    fabric_request      = 1'b1;
    while (fabric_releases == releases)
      @(posedge hclk);
    fabric_reset_length = FABRIC_RESET_MIN;
    wait_transfer(read_id);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained traffic, accepted in every second cycle, gives the activity for
  // power. The samples are held in the empty cycles, as a source would hold them.
  task automatic test_workload();
    int  region;
    int  first;
    int  periods;
    int  decided;
    longint window_end;

    load_case("nominal");
    power_up();
    commit(0, 0, region);
    junk_in_gaps = 1'b0;
    stream_on    = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    stream_limit = group_count + D_OUT;
    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);

    // throughput over whole 128-cycle periods from the first output
    periods    = int'(output_cycle[output_count - 1] - output_cycle[0] + 1) / PERIOD_CYCLES;
    window_end = output_cycle[0] + longint'(periods) * PERIOD_CYCLES;
    decided    = 0;
    for (int i = 0; i < output_count && i < MAX_GROUPS; i++)
      if (output_cycle[i] < window_end)
        decided++;
    if (periods < 1)
      fail("the workload gave no whole 128-cycle period of output");
    else begin
      $display("FIGURE engine_throughput %0.4f", real'(decided * GROUP_SAMPLES) / real'(periods * PERIOD_CYCLES) / real'(ENGINES));
      $display("FIGURE block_throughput %0.4f", real'(decided * GROUP_SAMPLES) / real'(periods * PERIOD_CYCLES));
      $display("FIGURE steady_start_ns %0.1f", first_output_time);
      $display("FIGURE steady_end_ns %0.1f", first_output_time + real'(periods * PERIOD_CYCLES) * clk_period);
    end
  endtask

  // random gaps in smp_valid, junk in the ignored cycles, then a long stop and a restart
  task automatic test_gaps();
    int region;
    int first;

    load_case("nominal");
    power_up();
    commit(0, 0, region);
    gap_percent    = 30;
    gap_length_max = 6;
    extra_percent  = 50;
    stream_on      = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    wait_accepted(D_OUT + 200);
    stream_on = 1'b0;
    wait_clk(400);
    gap_percent    = 10;
    gap_length_max = 1;
    extra_percent  = 100;
    stream_on      = 1'b1;
    wait_accepted(D_OUT + 500);
    gap_percent    = 50;
    gap_length_max = 20;
    extra_percent  = 20;
    wait_accepted(D_OUT + 700);
    stream_on = 1'b0;
    wait_group(699);
    wait_clk(DEC_DELAY + 4);
  endtask

  // core reset alone at its minimum length in mid-traffic
  task automatic test_core_reset();
    int region;
    int first;
    int groups_before;
    int ids [0:23];

    load_case("nominal");
    power_up();
    commit(0, 0, region);
    gap_percent    = 20;
    gap_length_max = 4;
    stream_on      = 1'b1;
    finish_commit(region, first);

    wait_accepted(D_OUT + 50 + $urandom_range(300));
    groups_before = checked_groups;

    // STATUS reads throughout the reset, checked by the master for CORE_RESET
    for (int i = 0; i < 24; i++)
      issue(make_transfer(1'b0, ADDR_STATUS, 32'h0), ids[i]);
    gap_percent = 0;
    core_reset(CORE_RESET_MIN);
    for (int i = 0; i < 24; i++)
      wait_transfer(ids[i]);
    region = timeline_start(2'b01);
    if (groups_before < 50)
      fail($sformatf("only %0d groups came out before the core reset", groups_before));

    wait_group(250);
    wait_hclk(24);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_FIRST_WINDOW, 32'h0);

    // test_mode bypasses the synchronizer, so the core reset follows rst_n at once
    @(negedge clk);
    test_mode = 1'b1;
    core_reset(CORE_RESET_MIN);
    region = timeline_start(2'b01);
    wait_group(WINDOW_GROUPS * 6);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // fabric reset alone at its minimum length in mid-traffic
  task automatic test_fabric_reset();
    int region;
    int first;
    int read_id;

    load_case("nominal");
    power_up();
    commit(0, 0, region);
    stream_on = 1'b1;
    finish_commit(region, first);

    // a second commit of the same taps leaves FIRST_WINDOW nonzero
    wait_accepted(D_OUT + 40);
    commit(0, 0, region);
    finish_commit(region, first);
    if (first == 0)
      fail("FIRST_WINDOW is 0 for a commit in mid-traffic");

    wait_bus_idle();
    wait_hclk(2 + $urandom_range(3));
    fabric_reset(FABRIC_RESET_MIN, ADDR_TAP + 12'h014, read_id);
    expect_reset_values(ADDR_TAP + 12'h014);
    expect_register(ADDR_STATUS, 32'h0);

    commit(0, 0, region);
    finish_commit(region, first);
    sweep_commit_end();
    wait_accepted(D_OUT + 400);
    stream_on = 1'b0;
    wait_group(399);
    wait_clk(DEC_DELAY + 4);
  endtask

  // hresetn falls in each hclk cycle from the one before FIRST_WINDOW takes the
  // window of a commit to the first one after COMMIT_PENDING ends, with samples
  // at full rate. The handshake's crossings move those edges with the phase of
  // clk to hclk, so each trial follows a reference commit without reset whose
  // source restarted a whole number of common clk and hclk periods earlier.
  task automatic sweep_commit_end();
    real         start;
    real         period;
    real         span;
    real         reference_start;
    real         trial_start;
    real         target;
    int          region;
    int          reference_window;
    int          window;
    int          offset;
    int          last;
    int          shift;
    int          releases;
    int          cycles;
    int          step;
    int          id;
    int          ids [$];
    longint      load_edge;
    longint      end_edge;
    longint      fall_edge;
    bit          pending;
    logic [31:0] expected;
    logic [31:0] value;
    string       outcome;

    // clk period as simulated, and the restart spacing that keeps the hclk phase
    @(posedge clk);
    start = $realtime;
    @(posedge clk);
    period = $realtime - start;
    cycles = phase_cycles(period);
    if (cycles == 0) begin
      fail($sformatf("no count of clk cycles up to 400 returns to the hclk phase at %0.4f ns", period));
      return;
    end
    span = cycles * period;

    offset = -1;
    last   = 0;
    while (offset <= last) begin
      // reference commit
      stop_before_window(reference_window);
      commit(0, 0, region);
      wait_hclk(8);
      restart_source(period, 0.0, reference_start);
      time_commit(reference_window, load_edge, end_edge);
      if (offset == -1) begin
        last = int'(end_edge - load_edge) - 1;
        $display("commit end: FIRST_WINDOW loads at edge L, COMMIT_PENDING reads 0 from L+%0d; hresetn is swept over L-1 to L+%0d",
                 last + 1, last);
      end

      // trial at the phase of the reference, with its edges moved by whole hclk cycles
      stop_before_window(window);
      commit(0, 0, region);
      wait_hclk(8);
      target = reference_start + ($rtoi(($realtime - reference_start) / span) + 1) * span;
      restart_source(period, target, trial_start);
      if (trial_start - target > 0.01 || target - trial_start > 0.01)
        fail($sformatf("the source restarted at %0.3f ns, not at %0.3f ns", trial_start, target));
      shift     = $rtoi((trial_start - reference_start) / HCLK_PERIOD + 0.5);
      load_edge = load_edge + shift;
      end_edge  = end_edge + shift;
      fall_edge = load_edge + offset;
      if (hclk_count >= fall_edge - 1)
        fail($sformatf("offset %0d: hresetn cannot fall after edge %0d, it is already edge %0d", offset, fall_edge, hclk_count));

      // FIRST_WINDOW in every cycle up to the fall of hresetn
      ids.delete();
      while (hclk_count < fall_edge - 1) begin
        @(posedge hclk);
        if (hclk_count < fall_edge - 1) begin
          issue(make_transfer(1'b0, ADDR_FIRST_WINDOW, 32'h0), id);
          ids.push_back(id);
        end
      end
      releases            = fabric_releases;
      fabric_reset_length = $urandom_range(6, FABRIC_RESET_MIN);
      fabric_request      = 1'b1;
      while (fabric_releases == releases)
        @(posedge hclk);
      fabric_reset_length = FABRIC_RESET_MIN;
      foreach (ids[i]) begin
        expected = transfer_end[ids[i]] > load_edge ? window : reference_window;
        if (transfer_rdata[ids[i]] != expected)
          fail($sformatf("offset %0d: FIRST_WINDOW reads %0d in the read ending at edge %0d, expected %0d with the load at edge %0d as in the reference commit",
                         offset, transfer_rdata[ids[i]], transfer_end[ids[i]], expected, load_edge));
      end

      // the window stays only for a commit pending in the cycle of the fall
      wait_commit(4000, cycles, step);
      read_register(ADDR_FIRST_WINDOW, value);
      pending  = fall_edge + 2 <= end_edge;
      expected = pending ? window : 0;
      outcome  = pending ? "pending at the fall" : "ended before the fall";
      $display("hresetn at offset %0d of the commit end: FIRST_WINDOW %0d, %s", offset, value, outcome);
      if (value != expected)
        fail($sformatf("hresetn at offset %0d from the load of FIRST_WINDOW: FIRST_WINDOW reads %0d, expected %0d",
                       offset, value, expected));
      offset++;
    end
  endtask

  // Both resets from a random start, then both at their minimum length in each
  // hclk cycle of a commit. The commit is abandoned or already applied, never mixed.
  task automatic test_resets();
    int          region;
    int          first;
    int          read_id;
    int          length;
    int          step;
    int          current;
    int          next;
    int          offsets;
    logic [31:0] value;

    load_case("commit");
    if (first_difference < 0)
      fail("the commit case has no group that differs between its configurations");

    // Both ports are low from time 0 for their minimum lengths. rst_n has been
    // low for one clk period when the request is taken, so one cycle less is asked.
    core_reset_length   = CORE_RESET_MIN - 1;
    fabric_reset_length = BOTH_RESET_MIN;
    core_waits_fabric   = 1'b1;
    first_access_after_reset(ADDR_TAP + 12'h008, read_id);
    core_reset_request  = 1'b1;
    fabric_request      = 1'b1;
    wait_clk(4);
    checking = 1'b1;
    wait (hresetn == 1'b0);
    wait_hclk(3);
    ahb_checking = 1'b1;
    wait_transfer(read_id);
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.COMMIT_PENDING is 1 after both resets");
    wait (rst_n == 1'b1);
    fabric_reset_length = FABRIC_RESET_MIN;
    wait_clk(8);

    current = 0;
    region  = timeline_start(2'b01);
    commit(0, 0, region);
    stream_on = 1'b1;
    finish_commit(region, first);

    // length of one handshake, at the phase that the sweep uses
    wait_after_window_start(4);
    commit(0, 0, region);
    wait_commit(4000, length, step);
    length  = length - int'(last_commit_end);
    offsets = length + 3;
    $display("commit handshake: %0d hclk cycles; both resets are swept over offsets 0 to %0d", length, offsets);
    if (length < 1 || offsets > 40)
      fail($sformatf("commit handshake of %0d hclk cycles", length));
    wait_bus_idle();

    for (int k = 0; k <= offsets; k++) begin
      next = 1 - current;
      wait_after_window_start(4);
      core_reset_length   = CORE_RESET_MIN;
      fabric_reset_length = BOTH_RESET_MIN;
      start_commit(current, next, RESET_BOTH, k, ADDR_TAP + 12'h00C, region, read_id);
      wait (rst_n == 1'b0);
      wait (rst_n == 1'b1);
      fabric_reset_length = FABRIC_RESET_MIN;
      region = timeline_start(2'b01 << current | 2'b01 << next);
      wait_transfer(read_id);
      wait_hclk(4);
      read_register(ADDR_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("offset %0d: STATUS.COMMIT_PENDING is 1 after both resets", k));

      // the outputs decide which configuration the core kept
      wait_group(first_difference | (WINDOW_GROUPS - 1));
      if (region_seen[region] < 0)
        fail($sformatf("offset %0d: the outputs did not show the configuration", k));
      $display("both resets at offset %0d of the commit: configuration %0d (%s)", k, region_seen[region],
               region_seen[region] == next ? "committed" : "abandoned");
      if (k == 0 && region_seen[region] != current)
        fail("a commit met by both resets 1 ns after its write was applied");
      if (k == offsets && region_seen[region] != next)
        fail($sformatf("a commit finished %0d cycles before both resets was lost", offsets - length));
      if (region_seen[region] >= 0)
        current = region_seen[region];
      read_register(ADDR_STATUS, value);
      if (value[0] !== 1'b0)
        fail($sformatf("offset %0d: STATUS.COMMIT_PENDING became 1 after both resets", k));
    end
    core_waits_fabric = 1'b0;
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // commits in mid-traffic, hresetn in each hclk cycle of a commit, and tap
  // writes in every cycle of a commit
  task automatic test_commit();
    int          region;
    int          first;
    int          read_id;
    int          length;
    int          step;
    int          current;
    int          stopped;
    int          id;
    int          control_id;
    logic [31:0] value;
    logic [31:0] written [0:6];

    load_case("commit");
    power_up();
    commit(0, 0, region);
    stream_on = 1'b1;
    finish_commit(region, first);
    current = 0;

    // plain commit
    wait_accepted(60 + $urandom_range(40));
    commit(0, 1, region);
    finish_commit(region, first);
    current = 1;

    // hresetn in each of the first cycles of a commit, while no samples arrive,
    // so that the commit is still in flight when the reset ends. The stream stops
    // 8 steps after a window start, where the next window to be issued is unambiguous.
    for (int k = 0; k < 10; k++) begin
      stream_limit = (window_start(first_window_from(ACCEPTED_STEPS * accepted_count + 4)) + 9) / ACCEPTED_STEPS;
      wait_accepted(stream_limit);
      wait_clk(IN_DELAY + 6);
      stopped = accepted_count;
      start_commit(current, 1 - current, RESET_FABRIC, k, ADDR_TAP + 12'h010, region, read_id);
      wait_transfer(read_id);
      wait_hclk(4);
      read_register(ADDR_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("offset %0d: STATUS.COMMIT_PENDING is 0 after hresetn, with the commit in flight", k));
      expect_reset_values(ADDR_TAP + 12'h010);
      stream_limit = 1 << 30;
      finish_commit(region, first);
      if (first != first_window_from(ACCEPTED_STEPS * stopped))
        fail($sformatf("offset %0d: FIRST_WINDOW is %0d, expected %0d, the first window after the restart",
                       k, first, first_window_from(ACCEPTED_STEPS * stopped)));
      current = 1 - current;
    end

    // hresetn in each cycle of a commit in mid-traffic
    wait_after_window_start(4);
    commit(current, current, region);
    wait_commit(4000, length, step);
    length = length - int'(last_commit_end);
    finish_commit(region, first);
    $display("commit handshake: %0d hclk cycles; hresetn is swept over offsets 0 to %0d", length, length + 2);
    for (int k = 0; k <= length + 2; k++) begin
      wait_after_window_start(4);
      start_commit(current, 1 - current, RESET_FABRIC, k, ADDR_TAP, region, read_id);
      wait_transfer(read_id);
      wait_hclk(4);
      finish_commit_after_reset(region, first);
      current = 1 - current;
    end

    // a tap or SEGMENT write in every hclk cycle of a commit, from the one after CONTROL
    wait_after_window_start(4);
    load_config(1 - current);
    issue(make_transfer(1'b1, ADDR_CONTROL, 32'h1), control_id);
    for (int i = 0; i < 48; i++) begin
      written[i % 7] = $urandom;
      issue(make_transfer(1'b1, i % 7 == 6 ? ADDR_SEGMENT : ADDR_TAP + 12'(4 * (i % 7)), written[i % 7]), id);
    end
    wait_transfer(control_id);
    region = commit_open(first_window_after(transfer_accepted[control_id]), current, 1 - current);
    wait_transfer(id);
    finish_commit(region, first);
    current = 1 - current;
    for (int i = 0; i < 7; i++)
      expect_register(i == 6 ? ADDR_SEGMENT : ADDR_TAP + 12'(4 * i), {24'h0, written[i][7:0]});

    // The mismatched taps of configuration 1 give many near ties, so the rest of
    // the vectors runs with them to expose small errors in the branch metrics.
    commit(current, 1, region);
    finish_commit(region, first);
    stream_limit = group_count + D_OUT;
    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // FIRST_WINDOW after hresetn in a commit is exact unless the reset cleared it
  task automatic finish_commit_after_reset(int region, output int first);
    int          cycles;
    int          step;
    logic [31:0] value;

    wait_commit(4000, cycles, step);
    commit_bound(region, first_window_from(ACCEPTED_STEPS * step));
    read_register(ADDR_FIRST_WINDOW, value);
    first = int'(value);
    if (first != 0)
      commit_first(region, first);
  endtask

  // a commit during a core reset alone, then rst_n in each hclk cycle of a commit
  task automatic test_core_commit();
    int          region;
    int          first;
    int          length;
    int          step;
    int          current;
    int          low;
    int          cycles;
    int          read_id;
    logic [31:0] value;

    load_case("commit");
    power_up();
    commit(0, 0, region);
    gap_percent    = 10;
    gap_length_max = 3;
    stream_on      = 1'b1;
    finish_commit(region, first);

    // a commit in a core reset waits for window 0 of the new stream
    wait_accepted(D_OUT + 30 + $urandom_range(100));
    core_reset_length  = 80;
    core_reset_request = 1'b1;
    wait (rst_n == 1'b0);
    do
      read_register(ADDR_STATUS, value);
    while (value[1] !== 1'b1);
    commit(0, 1, region);
    stream_on = 1'b0;
    wait (rst_n == 1'b1);
    core_reset_length = CORE_RESET_MIN;
    region = timeline_start(2'b01);
    region = commit_open(0, 0, 1);
    wait_clk(40);
    read_register(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %08h after the core reset with a commit made in it, expected 00000001", value));
    gap_percent = 0;
    stream_on   = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit made in a core reset, expected 0", first));
    current = 1;

    // handshake length at the phase that the sweep uses
    wait_after_window_start(4);
    commit(current, current, region);
    wait_commit(4000, length, step);
    length = length - int'(last_commit_end);
    finish_commit(region, first);
    $display("commit handshake: %0d hclk cycles; rst_n is swept over offsets 0 to %0d", length, length + 2);
    wait_group(first_difference | (WINDOW_GROUPS - 1));

    // rst_n alone in each cycle of a commit, after which the new taps hold from window 0
    for (int k = 0; k <= length + 2; k++) begin
      wait_after_window_start(4);
      start_commit(current, 1 - current, RESET_CORE, k, ADDR_TAP, region, read_id);
      low = region_low[region];
      wait (rst_n == 1'b0);
      wait (rst_n == 1'b1);
      current = 1 - current;
      region  = timeline_start(2'b01 << current);
      wait_commit(4000, cycles, step);
      read_register(ADDR_FIRST_WINDOW, value);
      if (value != 0 && int'(value) < low)
        fail($sformatf("offset %0d: FIRST_WINDOW is %0d, expected 0 or a window from %0d on", k, value, low));
      wait_group(first_difference | (WINDOW_GROUPS - 1));
    end
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // register access, reset values and every ERROR case
  task automatic test_ahb();
    int          region;
    int          first;
    int          id;
    int          control_id;
    int          ids [0:7];
    transfer_t   t;
    logic [31:0] value;
    logic [7:0]  taps [0:5];

    load_case("nominal");
    power_up();
    wait_hclk(40);

    // reset values
    expect_reset_values(12'hFFF);
    expect_register(ADDR_STATUS, 32'h0);

    // read and write, each write followed at once by its read
    for (int i = 0; i < 7; i++) begin
      logic [11:0] addr;

      addr = i == 6 ? ADDR_SEGMENT : ADDR_TAP + 12'(4 * i);
      issue(make_transfer(1'b1, addr, 32'hFFFFFFFF), id);
      issue(make_read(addr, 32'h000000FF), id);
      value = $urandom;
      issue(make_transfer(1'b1, addr, value), id);
      issue(make_read(addr, {24'h0, value[7:0]}), id);
      wait_transfer(id);
    end

    // read-only and write-only registers
    expect_error(1'b1, ADDR_ID, WORD);
    expect_error(1'b1, ADDR_STATUS, WORD);
    expect_error(1'b1, ADDR_FIRST_WINDOW, WORD);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_FIRST_WINDOW, 32'h0);
    write_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_STATUS, 32'h0);

    // unmapped, unaligned and other sizes, each ERROR followed at once by a transfer
    write_register(ADDR_SEGMENT, 32'h3C);
    write_register(ADDR_TAP, 32'h5A);
    foreach (ids[i]) begin
      logic [11:0] addr;

      addr = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01C : i == 3 ? 12'h038
           : i == 4 ? 12'h03C : i == 5 ? 12'h100 : i == 6 ? 12'h810 : 12'hFFC;
      issue(make_error(1'b1, addr, WORD), id);
      issue(make_error(1'b0, addr, WORD), id);
      issue(make_read(ADDR_SEGMENT, 32'h3C), ids[i]);
    end
    wait_transfer(ids[7]);
    for (int i = 1; i < 4; i++) begin
      issue(make_error(1'b1, ADDR_SEGMENT + 12'(i), WORD), id);
      issue(make_error(1'b0, ADDR_TAP + 12'(i), WORD), id);
      issue(make_error(1'b1, ADDR_TAP + 12'(i), WORD), id);
    end
    issue(make_error(1'b1, ADDR_SEGMENT, 3'd0), id);
    issue(make_error(1'b1, ADDR_SEGMENT, 3'd1), id);
    issue(make_error(1'b1, ADDR_TAP, 3'd3), id);
    issue(make_error(1'b0, ADDR_ID, 3'd0), id);
    issue(make_error(1'b0, ADDR_ID, 3'd1), id);
    issue(make_error(1'b0, ADDR_TAP, 3'd3), id);
    issue(make_read(ADDR_SEGMENT, 32'h3C), id);
    issue(make_read(ADDR_TAP, 32'h5A), id);
    wait_transfer(id);

    // IDLE, BUSY inside an INCR burst, and an unselected transfer
    t       = make_transfer(1'b1, ADDR_SEGMENT, 32'h77);
    t.trans = IDLE;
    issue(t, id);
    t       = make_transfer(1'b1, ADDR_SEGMENT, 32'h66);
    t.sel   = 1'b0;
    issue(t, id);
    t       = make_transfer(1'b1, ADDR_TAP, 32'h11);
    t.burst = INCR;
    issue(t, id);
    t       = make_transfer(1'b1, ADDR_TAP + 12'h004, 32'h99);
    t.trans = BUSY;
    t.burst = INCR;
    issue(t, id);
    t       = make_transfer(1'b1, ADDR_TAP + 12'h004, 32'h22);
    t.trans = SEQ;
    t.burst = INCR;
    issue(t, id);
    t       = make_transfer(1'b1, ADDR_TAP + 12'h008, 32'h33);
    t.trans = SEQ;
    t.burst = INCR;
    issue(t, id);
    issue(make_read(ADDR_SEGMENT, 32'h3C), id);
    issue(make_read(ADDR_TAP, 32'h11), id);
    issue(make_read(ADDR_TAP + 12'h004, 32'h22), id);
    issue(make_read(ADDR_TAP + 12'h008, 32'h33), id);
    wait_transfer(id);

    // another slave holds ahb_ready low while the next transfer waits on the bus
    t       = make_transfer(1'b1, 12'h200, 32'hDEADBEEF);
    t.sel   = 1'b0;
    t.waits = 4'd3;
    issue(t, id);
    issue(make_transfer(1'b1, ADDR_SEGMENT, 32'h44), id);
    t       = make_transfer(1'b0, 12'h300, 32'h0);
    t.sel   = 1'b0;
    t.waits = 4'd2;
    issue(t, id);
    issue(make_read(ADDR_SEGMENT, 32'h44), id);
    wait_transfer(id);

    // A commit with no samples stays pending, refuses CONTROL and lets the taps
    // change. CONTROL in the very next transfer already sees it pending.
    load_config(0);
    issue(make_transfer(1'b1, ADDR_CONTROL, 32'h1), control_id);
    issue(make_error(1'b1, ADDR_CONTROL, WORD), id);
    issue(make_read(ADDR_STATUS, 32'h1), id);
    wait_transfer(control_id);
    region = commit_open(first_window_after(transfer_accepted[control_id]), 0, 0);
    wait_transfer(id);
    wait_hclk(20);
    expect_register(ADDR_STATUS, 32'h1);
    expect_error(1'b1, ADDR_CONTROL, WORD);
    issue(make_error(1'b1, ADDR_CONTROL, WORD), id);
    issue(make_read(ADDR_CONTROL, 32'h0), id);
    issue(make_error(1'b1, ADDR_CONTROL, WORD), id);
    issue(make_read(ADDR_STATUS, 32'h1), id);
    wait_transfer(id);
    for (int i = 0; i < 6; i++) begin
      taps[i] = 8'($urandom);
      issue(make_transfer(1'b1, ADDR_TAP + 12'(4 * i), {24'h0, taps[i]}), id);
      issue(make_read(ADDR_TAP + 12'(4 * i), {24'h0, taps[i]}), id);
    end
    wait_transfer(id);
    expect_register(ADDR_STATUS, 32'h1);

    // the held taps decide the outputs
    stream_on = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));
    expect_register(ADDR_STATUS, 32'h0);
    wait_accepted(D_OUT + 4 * WINDOW_GROUPS);
    stream_on = 1'b0;
    wait_group(4 * WINDOW_GROUPS - 1);
    wait_clk(DEC_DELAY + 4);
  endtask

  // SEGMENT = 3 committed before the first samples
  task automatic test_segment();
    int region;
    int first;

    load_case("segment");
    if (config_words[0][55:48] == 8'd0)
      fail("configuration 0 of the segment case has SEGMENT = 0");
    power_up();
    commit(0, 0, region);
    gap_percent    = 5;
    gap_length_max = 2;
    stream_on      = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));
    wait_accepted(D_OUT + 1000);
    stream_on = 1'b0;
    wait_group(999);
    wait_clk(DEC_DELAY + 4);
  endtask

  // Saturated levels and metric ties at full rate with a few gaps. The second
  // half of the vectors is shaped for configuration 1, which is committed there.
  task automatic test_stress();
    int region;
    int first;
    int switch_window;

    load_case("stress");
    power_up();
    commit(0, 0, region);
    gap_percent    = 2;
    gap_length_max = 3;
    stream_on      = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    switch_window = input_count * GROUP_SAMPLES / (2 * KEPT_STEPS);
    wait_accepted(window_start(switch_window - 1) / ACCEPTED_STEPS);
    commit(0, 1, region);
    finish_commit(region, first);
    $display("stress: configuration 1 from window %0d, the vectors switch at window %0d", first, switch_window);

    stream_limit = group_count + D_OUT;
    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // Commits that change SEGMENT in mid-traffic, at the windows of commits.hex.
  // The source stops just after the first read of the window before each
  // commit, so the commit must take effect at exactly the listed window. The
  // last commit meets running traffic, and the vectors hold the outputs for it
  // at its window and one later.
  task automatic test_segment_commit();
    int          region;
    int          first;
    int          commit_count;
    int          window;
    int          cycles;
    int          step;
    int          id;
    logic [31:0] value;
    logic [23:0] commit_words [0:MAX_COMMITS-1];

    load_case("segment_commit");
    for (int i = 0; i < MAX_COMMITS; i++)
      commit_words[i] = '1;
    $readmemh("tests/cases/segment_commit/commits.hex", commit_words);
    commit_count = 0;
    while (commit_count < MAX_COMMITS && commit_words[commit_count] != '1
           && commit_words[commit_count][7:0] < MAX_CONFIGS
           && config_words[commit_words[commit_count][7:0]][59:56] == 4'h0)
      commit_count++;
    if (commit_count < 2 || (commit_count < MAX_COMMITS && commit_words[commit_count] != '1)) begin
      fail("case segment_commit lacks its commits or names a configuration that it lacks");
      finish_bench();
    end

    power_up();
    commit(0, 0, region);
    gap_percent    = 5;
    gap_length_max = 2;
    stream_on      = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    // both files agree up to the window before the last commit
    region = timeline_start(2'b11);

    // commits at a stop of the source
    for (int k = 0; k < commit_count - 1; k++) begin
      window       = int'(commit_words[k][23:8]);
      stream_limit = (window_start(window - 1) + 2) / ACCEPTED_STEPS;
      if (accepted_count >= stream_limit)
        fail($sformatf("the source passed window %0d before its commit", window - 1));
      wait_accepted(stream_limit);
      wait_clk(IN_DELAY + 2);
      load_config(int'(commit_words[k][7:0]));
      issue(make_transfer(1'b1, ADDR_CONTROL, 32'h1), id);
      wait_transfer(id);
      wait_hclk(4);
      stream_limit = 1 << 30;
      wait_commit(4000, cycles, step);
      read_register(ADDR_FIRST_WINDOW, value);
      if (int'(value) != window)
        fail($sformatf("FIRST_WINDOW is %0d for the commit of SEGMENT %0d, expected %0d",
                       value, config_words[commit_words[k][7:0]][55:48], window));
    end

    // last commit in running traffic, at a random step around the issue of its window
    window = int'(commit_words[commit_count-1][23:8]);
    wait_accepted((window_start(window - 1) - 24) / ACCEPTED_STEPS);
    load_config(int'(commit_words[commit_count-1][7:0]));
    wait_accepted((window_start(window - 1) + $urandom_range(16, 4)) / ACCEPTED_STEPS);
    issue(make_transfer(1'b1, ADDR_CONTROL, 32'h1), id);
    wait_transfer(id);
    wait_commit(4000, cycles, step);
    read_register(ADDR_FIRST_WINDOW, value);
    if (int'(value) == window || int'(value) == window + 1)
      region = timeline_start(2'b01 << (int'(value) - window));
    else
      fail($sformatf("FIRST_WINDOW is %0d for the commit in running traffic, expected %0d or %0d",
                     value, window, window + 1));
    $display("segment_commit: %0d commits at a stop, the last in running traffic from window %0d",
             commit_count - 1, value);

    stream_limit = group_count + D_OUT;
    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // Every window starts right after a survivor with nonzero within-subset bits
  // on its tile, and the zero run at its head makes the kept decisions depend on
  // the start state.
  task automatic test_window_start();
    int region;
    int first;

    load_case("window_start");
    power_up();
    commit(0, 0, region);
    gap_percent    = 3;
    gap_length_max = 2;
    stream_on      = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    stream_limit = group_count + D_OUT;
    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // Noise-free crosstalk cases through the parallel branch-metric minimum, at
  // full rate with one configuration
  task automatic test_minimum(string name);
    int region;
    int first;

    load_case(name);
    power_up();
    commit(0, 0, region);
    stream_limit = group_count + D_OUT;
    stream_on    = 1'b1;
    finish_commit(region, first);
    if (first != 0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));

    wait_group(group_count - 1);
    stream_on = 1'b0;
    wait_clk(DEC_DELAY + 4);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":             test_workload();
      "gaps":                 test_gaps();
      "core_reset":           test_core_reset();
      "fabric_reset":         test_fabric_reset();
      "resets":               test_resets();
      "commit":               test_commit();
      "core_commit":          test_core_commit();
      "ahb":                  test_ahb();
      "segment":              test_segment();
      "stress":               test_stress();
      "segment_commit":       test_segment_commit();
      "window_start":         test_window_start();
      "minimum_crosstalk":    test_minimum("minimum_crosstalk");
      "minimum_survivor_tie": test_minimum("minimum_survivor_tie");
      default:                fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A later test of a list starts from the stream settings of time 0, and
  // its own power-up resets the block.
  task automatic restore_stream();
    stream_on      = 1'b0;
    stream_limit   = 1 << 30;
    gap_percent    = 0;
    gap_length_max = 1;
    gap_left       = 0;
    extra_percent  = 0;
    junk_in_gaps   = 1'b1;
    output_count   = 0;
  endtask

  initial begin
    int start;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);

    // +test=NAME, or several names joined by commas to run in order
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",")
        continue;
      if (start > 0) begin
        restore_stream();
        $display("test %s from %0.3f ns", test_name.substr(start, i - 1), $realtime);
      end
      run_test(test_name.substr(start, i - 1));
      wait_bus_idle();
      start = i + 1;
    end

    wait_hclk(4);
    $display("%0d groups checked, %0d outputs past the vectors, %0d clk cycles, %0d hclk cycles",
             checked_groups, unchecked_groups, cycle_count, hclk_count);
    $display("FIGURE cycles %0d", cycle_count);
    finish_bench();
  end

endmodule
