// ============================================================================
// commit_miter.sv: commit handshake in context, original against mutant
// ============================================================================

// Read with read_verilog -formal, for $global_clock. The design modules come
// from read_slang.
module commit_miter #(
  parameter integer CLK_RISES_MIN = 1,
  parameter integer CLK_RISES_MAX = 2
) (
  input  wire        clk,
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        hresetn,
  input  wire        smp_valid,
  input  wire        ahb_sel,
  input  wire [11:0] ahb_addr,
  input  wire [1:0]  ahb_trans,
  input  wire        ahb_write,
  input  wire [2:0]  ahb_size,
  input  wire [31:0] ahb_wdata,
  input  wire        ahb_ready
);

  // ================================================================ clocking
  // Every interval between two rising hclk edges holds CLK_RISES_MIN to
  // CLK_RISES_MAX rising clk edges, at any phase.  The specification's
  // periods (1066.7 or 1129.4 ps against 2000 ps) give 1 to 2, and the
  // mutant is equivalent only under this assumption.
  localparam integer COUNT_BITS = $clog2(CLK_RISES_MAX + 2);

  reg                   clk_q       = 1'b0;
  reg                   hclk_q      = 1'b0;
  reg                   hclk_seen_q = 1'b0;
  reg  [COUNT_BITS-1:0] clk_rises_q = 0;
  wire                  clk_rise    = clk & !clk_q;
  wire                  hclk_rise   = hclk & !hclk_q;
  wire [COUNT_BITS-1:0] clk_rises   = clk_rises_q + clk_rise;

  always @($global_clock) begin
    clk_q  <= clk;
    hclk_q <= hclk;
    if (hclk_rise) begin
      hclk_seen_q <= 1'b1;
      clk_rises_q <= 0;
    end else if (clk_rises <= CLK_RISES_MAX) begin
      clk_rises_q <= clk_rises;
    end
  end

  always @* begin
    clock_ratio_high: assume (clk_rises <= CLK_RISES_MAX);
    if (hclk_rise && hclk_seen_q)
      clock_ratio_low: assume (clk_rises >= CLK_RISES_MIN);
  end

  // ============================================================ copy outputs
  wire [55:0] original_window_cfg;
  wire        original_window_cfg_new;
  wire        original_commit_ack;
  wire [31:0] original_commit_window;

  wire [55:0] mutant_window_cfg;
  wire        mutant_window_cfg_new;
  wire        mutant_commit_ack;
  wire [31:0] mutant_commit_window;

  // =========================================================== core context
  // As in mlse_top, with scan and test mode off.  Outputs that do not
  // reach the commit handshake are left open.
  wire core_rst_n;
  reg  core_in_reset_q;

  mlse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .core_rst_n (core_rst_n)
  );

  always @(posedge clk) begin
    core_in_reset_q <= !core_rst_n;
  end

  wire step;

  mlse_input_stage u_input_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .smp_valid  (smp_valid),
    .smp_data   (168'd0),
    .step       (step),
    .step_first (),
    .step_data  ()
  );

  wire        window_issue;
  wire [31:0] window_index;

  mlse_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .step           (step),
    .window_issue   (window_issue),
    .window_index   (window_index),
    .window_cfg     (original_window_cfg),
    .window_cfg_new (original_window_cfg_new),
    .lane_valid     (),
    .lane_zero      (),
    .lane_bank      (),
    .lane_address   (),
    .tile_load      (),
    .tile_start     (),
    .row_taps       (),
    .tile_traced    ()
  );

  // ========================================================= fabric context
  wire        commit_req;
  wire [55:0] commit_cfg;

  mlse_fabric u_fabric (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (3'd0),
    .ahb_prot      (4'd0),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (),
    .ahb_rdata     (),
    .ahb_resp      (),
    .core_in_reset (core_in_reset_q),
    .commit_req    (commit_req),
    .commit_cfg    (commit_cfg),
    .commit_ack    (original_commit_ack),
    .commit_window (original_commit_window),
    .scan_en       (1'b0)
  );

  // ================================================================== copies
  // The context follows the original.  Up to the first difference it sees
  // what the mutant's context would see, and the assertions below report
  // that difference.
  mlse_commit_core u_original (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_req     (commit_req),
    .commit_cfg     (commit_cfg),
    .window_issue   (window_issue),
    .window_index   (window_index),
    .window_cfg     (original_window_cfg),
    .window_cfg_new (original_window_cfg_new),
    .commit_ack     (original_commit_ack),
    .commit_window  (original_commit_window),
    .scan_en        (1'b0)
  );

  mlse_commit_core_mutant u_mutant (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_req     (commit_req),
    .commit_cfg     (commit_cfg),
    .window_issue   (window_issue),
    .window_index   (window_index),
    .window_cfg     (mutant_window_cfg),
    .window_cfg_new (mutant_window_cfg_new),
    .commit_ack     (mutant_commit_ack),
    .commit_window  (mutant_commit_window),
    .scan_en        (1'b0)
  );

  // ================================================================ outputs
  always @* begin
    port_window_cfg:     assert (mutant_window_cfg == original_window_cfg);
    port_window_cfg_new: assert (mutant_window_cfg_new == original_window_cfg_new);
    port_commit_ack:     assert (mutant_commit_ack == original_commit_ack);
    port_commit_window:  assert (mutant_commit_window == original_commit_window);
  end

endmodule
