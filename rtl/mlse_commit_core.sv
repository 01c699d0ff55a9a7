// ============================================================================
// mlse_commit_core.sv: core side of the configuration commit
// ============================================================================

module mlse_commit_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit_req,
  input  logic [55:0] commit_cfg,
  input  logic        window_issue,
  input  logic [31:0] window_index,
  output logic [55:0] window_cfg,
  output logic        window_cfg_new,
  output logic        commit_ack,
  output logic [31:0] commit_window,
  input  logic        scan_en
);

  import mlse_pkg::*;

  logic                req_sync;
  logic                waiting;
  logic                capture;
  logic                apply;
  logic                new_clk;
  logic                current_clk;
  logic [CFG_BITS-1:0] new_cfg;
  logic [CFG_BITS-1:0] current_cfg;

  // ------------------------------------------------------------ request sync
  mlse_sync2 u_req_sync (
    .clk      (clk),
    .async_in (commit_req),
    .sync_out (req_sync)
  );

  // -------------------------------------------------------- capture and apply
  assign capture = rst_n & req_sync & ~commit_ack & ~waiting;
  assign apply   = rst_n & req_sync & waiting & window_issue;

  // A request withdrawn before its window (both resets) discards the captured
  // configuration, so an abandoned commit is never applied late.
  always_ff @(posedge clk) begin
    if (!rst_n || !req_sync)
      waiting <= 1'b0;
    else if (capture)
      waiting <= 1'b1;
    else if (apply)
      waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_ack <= 1'b0;
    else if (apply)
      commit_ack <= 1'b1;
    else if (!req_sync)
      commit_ack <= 1'b0;
  end

  // -------------------------------------------------- configuration registers
  mlse_clock_gate u_new_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_cfg <= commit_cfg;
  end

  // The current configuration and the window index have no reset, because the
  // configuration must survive a core reset.
  mlse_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_cfg   <= new_cfg;
    commit_window <= window_index;
  end

  // ---------------------------------------------------------- window outputs
  assign window_cfg     = apply ? new_cfg : current_cfg;
  assign window_cfg_new = apply;

endmodule
