// ============================================================================
// mlse_minimum_tb.sv: model cases through the parallel branch-metric minimum
// ============================================================================

`timescale 1ns/1ps

module mlse_minimum_tb;

  import mlse_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam string DEFAULT_CASE    = "minimum_crosstalk";
  localparam int    MAX_INPUTS      = 512;
  localparam int    MAX_GROUPS      = 512;
  localparam int    MAX_ERRORS      = 10;
  localparam int    WATCHDOG_CYCLES = 20000;
  localparam int    OUTPUT_DELAY    = DEC_DELAY + 1;
  localparam int    STATUS_POLLS    = 200;
  localparam real   HCLK_PERIOD     = 2.0;

  // power-up reset lengths, both above the specification's minimum
  localparam int    CORE_RESET_CYCLES   = 32;
  localparam int    FABRIC_RESET_CYCLES = 12;

  // register map
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FIRST_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_SEGMENT      = 12'h010;
  localparam logic [11:0] ADDR_TAP          = 12'h020;

  // AHB-Lite codes
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'd2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         smp_valid = 1'b0;
  logic [167:0] smp_data  = '0;
  logic         dec_valid;
  logic [47:0]  dec_data;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         ahb_sel   = 1'b0;
  logic [11:0]  ahb_addr  = '0;
  logic [1:0]   ahb_trans = IDLE;
  logic         ahb_write = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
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
    .ahb_size     (WORD),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'b0011),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks, watchdog and verdict
  // ==========================================================================

  real clk_period  = 1.1294;
  int  seed        = 1;
  int  error_count = 0;
  int  clk_cycles  = 0;
  bit  checking    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.1294;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts off the clk grid so that the two clocks drift apart
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d clk cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The top bit of each entry stays 1 where the file has no line.
  logic [168:0] sample_words   [0:MAX_INPUTS-1];
  logic [48:0]  expected_words [0:MAX_GROUPS-1];
  logic [56:0]  config_words   [0:0];

  string case_folder;
  int    input_count = 0;
  int    group_count = 0;

  task automatic load_case();
    string name;

    if (!$value$plusargs("case=%s", name))
      name = DEFAULT_CASE;
    case_folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < MAX_INPUTS; i++)
      sample_words[i] = {1'b1, 168'd0};
    for (int i = 0; i < MAX_GROUPS; i++)
      expected_words[i] = {1'b1, 48'd0};
    config_words[0] = {1'b1, 56'd0};

    $readmemh({case_folder, "samples.hex"}, sample_words);
    $readmemh({case_folder, "expected_0.hex"}, expected_words);
    $readmemh({case_folder, "config.hex"}, config_words);

    while (input_count < MAX_INPUTS && !sample_words[input_count][168])
      input_count++;
    while (group_count < MAX_GROUPS && !expected_words[group_count][48])
      group_count++;

    $display("case %s: %0d input groups, %0d output groups, configuration %014h",
             case_folder, input_count, group_count, config_words[0][55:0]);
    if (input_count == 0 || group_count == 0 || config_words[0][56]) begin
      fail("the case is missing or incomplete");
      finish_bench();
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Bus signals change at the falling edge of hclk, and the response is read
  // there too, in the cycle whose rising edge ends the data phase.
  task automatic bus_access(logic write, logic [11:0] address, logic [31:0] value,
                            output logic [31:0] data);
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = NONSEQ;
    ahb_write = write;
    ahb_addr  = address;

    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = IDLE;
    ahb_write = 1'b0;
    ahb_wdata = write ? value : 32'($urandom);
    while (ahb_readyout !== 1'b1)
      @(negedge hclk);
    data = ahb_rdata;
    if (ahb_resp !== 1'b0)
      fail($sformatf("%s of %03h: ERROR response", write ? "write" : "read", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;

    bus_access(1'b1, address, value, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bus_access(1'b0, address, 32'h0, value);
  endtask

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  // Both resets start low together, longer than the 8 hclk cycles of overlap
  // that power-up needs.
  task automatic power_up();
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    while (clk_cycles < CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    checking = 1'b1;
  endtask

  task automatic commit_case();
    logic [31:0] status;

    for (int i = 0; i < 6; i++)
      write_register(ADDR_TAP + 12'(4 * i), {24'h0, config_words[0][8*i +: 8]});
    write_register(ADDR_SEGMENT, {24'h0, config_words[0][55:48]});
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS.COMMIT_PENDING is not 1 right after the commit");
  endtask

  // The core takes the commit only at a window start, so this runs with the
  // stream on.
  task automatic finish_commit();
    logic [31:0] status;
    logic [31:0] first;
    int          polls;

    polls  = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < STATUS_POLLS) begin
      read_register(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS.COMMIT_PENDING still 1 after %0d reads", polls));
    read_register(ADDR_FIRST_WINDOW, first);
    if (first !== 32'd0)
      fail($sformatf("FIRST_WINDOW is %0d for a commit before the first samples, expected 0", first));
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // One accepted cycle in every second cycle, with junk on smp_data between
  // them. After the case's samples come zero groups, until every group of the
  // case has left the block.
  bit     stream_on      = 1'b0;
  bit     send_now       = 1'b0;
  int     accepted_count = 0;
  int     stream_length  = 0;
  longint negedge_count  = 0;

  // Group g leaves in the cycle DEC_DELAY + 1 after accepted cycle g + D_OUT.
  typedef struct {
    longint cycle;
    int     group;
  } output_t;

  output_t pending_outputs [$];
  int      checked_count = 0;

  always @(negedge clk) begin
    negedge_count++;
    check_output();

    send_now = stream_on && !send_now && accepted_count < stream_length;
    smp_valid = send_now;
    if (send_now) begin
      smp_data = accepted_count < input_count ? sample_words[accepted_count][167:0] : 168'd0;
      if (accepted_count >= D_OUT)
        pending_outputs.push_back('{negedge_count + OUTPUT_DELAY, accepted_count - D_OUT});
      accepted_count++;
    end else begin
      smp_data = 168'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  function automatic void check_output();
    bit      expect_valid;
    output_t next;

    if (!checking)
      return;
    expect_valid = pending_outputs.size() > 0 && pending_outputs[0].cycle == negedge_count;
    if (dec_valid !== expect_valid) begin
      fail($sformatf("dec_valid is %b, expected %b", dec_valid, expect_valid));
      if (expect_valid)
        void'(pending_outputs.pop_front());
      return;
    end
    if (!expect_valid)
      return;

    next = pending_outputs.pop_front();
    if (next.group < group_count) begin
      if (dec_data !== expected_words[next.group][47:0])
        fail($sformatf("group %0d (window %0d): dec_data %012h, expected %012h", next.group,
                       next.group / (KEPT_STEPS / GROUP_SAMPLES), dec_data, expected_words[next.group][47:0]));
      checked_count++;
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("minimum bench, seed %0d, clk period %0.4f ns", seed, clk_period);

    load_case();
    power_up();
    commit_case();

    stream_length = group_count + D_OUT;
    stream_on     = 1'b1;
    finish_commit();

    while (checked_count < group_count)
      @(negedge clk);
    stream_on = 1'b0;
    repeat (2 * OUTPUT_DELAY) @(negedge clk);

    if (pending_outputs.size() != 0)
      fail($sformatf("%0d groups still expected at the end", pending_outputs.size()));
    $display("%0d groups checked, %0d accepted cycles, %0d clk cycles", checked_count, accepted_count, clk_cycles);
    finish_bench();
  end

endmodule
