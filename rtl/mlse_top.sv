// ============================================================================
// mlse_top.sv: Carnforth-MLSE sequence detector top level
// ============================================================================

module mlse_top
  import mlse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [167:0] smp_data,
  output logic         dec_valid,
  output logic [47:0]  dec_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Tiles fed through one repeater stage, bit t for u_tile<t>.  The outer
  // tiles of each row are over 200 um from the corner-turn.
  localparam logic [TILES-1:0] FEED_REPEATED = 8'b1001_1001;

  // ================================================================ resets
  logic core_rst_n;

  mlse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // Registered so that the fabric's synchronizer sees one flop output and no
  // logic from the clk domain.
  logic core_in_reset_q;

  always_ff @(posedge clk) begin
    core_in_reset_q <= !core_rst_n;
  end

  // ====================================================== fabric and commit
  logic                commit_req;
  logic [CFG_BITS-1:0] commit_cfg;
  logic                commit_ack;
  logic [31:0]         commit_window;
  logic                window_issue;
  logic [31:0]         window_index;
  logic [CFG_BITS-1:0] window_cfg;
  logic                window_cfg_new;

  mlse_fabric u_fabric (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .core_in_reset (core_in_reset_q),
    .commit_req    (commit_req),
    .commit_cfg    (commit_cfg),
    .commit_ack    (commit_ack),
    .commit_window (commit_window),
    .scan_en       (scan_en)
  );

  mlse_commit_core u_commit_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .commit_req     (commit_req),
    .commit_cfg     (commit_cfg),
    .window_issue   (window_issue),
    .window_index   (window_index),
    .window_cfg     (window_cfg),
    .window_cfg_new (window_cfg_new),
    .commit_ack     (commit_ack),
    .commit_window  (commit_window),
    .scan_en        (scan_en)
  );

  // =========================================================== input stage
  logic                                step;
  logic                                step_first;
  logic [GROUP_SAMPLES*JOINT_BITS-1:0] step_data;

  mlse_input_stage u_input_stage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .step       (step),
    .step_first (step_first),
    .step_data  (step_data)
  );

  // ======================================================= schedule control
  logic [1:0]                lane_valid;
  logic [1:0]                lane_zero;
  logic [1:0][2:0]           lane_bank;
  logic [1:0][5:0]           lane_address;
  logic [TILES-1:0]          tile_load;
  logic [TILES-1:0]          tile_start;
  logic [1:0][TAPS_BITS-1:0] row_taps;
  logic [TILES-1:0]          tile_traced;

  mlse_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .step           (step),
    .window_issue   (window_issue),
    .window_index   (window_index),
    .window_cfg     (window_cfg),
    .window_cfg_new (window_cfg_new),
    .lane_valid     (lane_valid),
    .lane_zero      (lane_zero),
    .lane_bank      (lane_bank),
    .lane_address   (lane_address),
    .tile_load      (tile_load),
    .tile_start     (tile_start),
    .row_taps       (row_taps),
    .tile_traced    (tile_traced)
  );

  // ============================================================ corner-turn
  logic [1:0][WORD_BITS-1:0] lane_data;

  mlse_corner_turn u_corner_turn (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .step         (step),
    .step_first   (step_first),
    .step_data    (step_data),
    .lane_valid   (lane_valid),
    .lane_zero    (lane_zero),
    .lane_bank    (lane_bank),
    .lane_address (lane_address),
    .lane_data    (lane_data)
  );

  // ============================================================ tile feeds
  // Each row shares one read lane, used by one tile of the row at a time.
  logic [TILES-1:0]                 tile_rst_n;
  logic [TILES-1:0]                 tile_step;
  logic [TILES-1:0][WORD_BITS-1:0]  tile_data;
  logic [TILES-1:0][TAPS_BITS-1:0]  tile_taps;
  logic [TILES-1:0]                 feed_load;
  logic [TILES-1:0]                 feed_start;

  for (genvar t = 0; t < TILES; t++) begin : g_feed
    localparam int ROW = t / (TILES / 2);

    mlse_tile_feed #(
      .STAGES (int'(FEED_REPEATED[t]))
    ) u_feed (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .step       (step),
      .load       (tile_load[t]),
      .start      (tile_start[t]),
      .data       (lane_data[ROW]),
      .taps       (row_taps[ROW]),
      .tile_rst_n (tile_rst_n[t]),
      .smp_step   (tile_step[t]),
      .smp_load   (feed_load[t]),
      .smp_start  (feed_start[t]),
      .smp_data   (tile_data[t]),
      .cfg_taps   (tile_taps[t])
    );
  end

  // ================================================================= tiles
  logic [TILES-1:0]                 srv_valid;
  logic [TILES-1:0]                 srv_start;
  logic [TILES-1:0][ENTRY_BITS-1:0] srv_data;
  logic [TILES-1:0][1:0]            srv_best;

  mlse_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .smp_step  (tile_step[0]),
    .smp_load  (feed_load[0]),
    .smp_start (feed_start[0]),
    .smp_data  (tile_data[0]),
    .cfg_taps  (tile_taps[0]),
    .srv_valid (srv_valid[0]),
    .srv_start (srv_start[0]),
    .srv_data  (srv_data[0]),
    .srv_best  (srv_best[0]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .smp_step  (tile_step[1]),
    .smp_load  (feed_load[1]),
    .smp_start (feed_start[1]),
    .smp_data  (tile_data[1]),
    .cfg_taps  (tile_taps[1]),
    .srv_valid (srv_valid[1]),
    .srv_start (srv_start[1]),
    .srv_data  (srv_data[1]),
    .srv_best  (srv_best[1]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .smp_step  (tile_step[2]),
    .smp_load  (feed_load[2]),
    .smp_start (feed_start[2]),
    .smp_data  (tile_data[2]),
    .cfg_taps  (tile_taps[2]),
    .srv_valid (srv_valid[2]),
    .srv_start (srv_start[2]),
    .srv_data  (srv_data[2]),
    .srv_best  (srv_best[2]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .smp_step  (tile_step[3]),
    .smp_load  (feed_load[3]),
    .smp_start (feed_start[3]),
    .smp_data  (tile_data[3]),
    .cfg_taps  (tile_taps[3]),
    .srv_valid (srv_valid[3]),
    .srv_start (srv_start[3]),
    .srv_data  (srv_data[3]),
    .srv_best  (srv_best[3]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .smp_step  (tile_step[4]),
    .smp_load  (feed_load[4]),
    .smp_start (feed_start[4]),
    .smp_data  (tile_data[4]),
    .cfg_taps  (tile_taps[4]),
    .srv_valid (srv_valid[4]),
    .srv_start (srv_start[4]),
    .srv_data  (srv_data[4]),
    .srv_best  (srv_best[4]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .smp_step  (tile_step[5]),
    .smp_load  (feed_load[5]),
    .smp_start (feed_start[5]),
    .smp_data  (tile_data[5]),
    .cfg_taps  (tile_taps[5]),
    .srv_valid (srv_valid[5]),
    .srv_start (srv_start[5]),
    .srv_data  (srv_data[5]),
    .srv_best  (srv_best[5]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .smp_step  (tile_step[6]),
    .smp_load  (feed_load[6]),
    .smp_start (feed_start[6]),
    .smp_data  (tile_data[6]),
    .cfg_taps  (tile_taps[6]),
    .srv_valid (srv_valid[6]),
    .srv_start (srv_start[6]),
    .srv_data  (srv_data[6]),
    .srv_best  (srv_best[6]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  mlse_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .smp_step  (tile_step[7]),
    .smp_load  (feed_load[7]),
    .smp_start (feed_start[7]),
    .smp_data  (tile_data[7]),
    .cfg_taps  (tile_taps[7]),
    .srv_valid (srv_valid[7]),
    .srv_start (srv_start[7]),
    .srv_data  (srv_data[7]),
    .srv_best  (srv_best[7]),
    .scan_en   (scan_en),
    .scan_in   (4'b0000),
    .scan_out  ()
  );

  // ================================================= survivor and traceback
  logic [TILES-1:0][3:0] symbol;
  logic [TILES-1:0]      symbol_valid;
  logic [TILES-1:0]      symbol_last;

  for (genvar t = 0; t < TILES; t++) begin : g_trace
    logic                    read_valid;
    logic [6:0]              read_address;
    logic [2*ENTRY_BITS-1:0] read_data;

    mlse_survivor_memory u_survivor (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .step         (step),
      .srv_valid    (srv_valid[t]),
      .srv_start    (srv_start[t]),
      .srv_data     (srv_data[t]),
      .read_valid   (read_valid),
      .read_address (read_address),
      .read_data    (read_data)
    );

    mlse_traceback #(
      .TILE (t)
    ) u_traceback (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .step         (step),
      .tile_traced  (tile_traced[t]),
      .entry_odd    (read_data[ENTRY_BITS +: ENTRY_BITS]),
      .entry_even   (read_data[0 +: ENTRY_BITS]),
      .best_state   (srv_best[t]),
      .read_valid   (read_valid),
      .read_address (read_address),
      .symbol       (symbol[t]),
      .symbol_valid (symbol_valid[t]),
      .symbol_last  (symbol_last[t])
    );
  end

  // ======================================================= reorder and output
  logic                       group_valid;
  logic [4*GROUP_SAMPLES-1:0] group_data;

  mlse_reorder u_reorder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .step         (step),
    .step_first   (step_first),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_last  (symbol_last),
    .group_valid  (group_valid),
    .group_data   (group_data)
  );

  mlse_output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .group_valid (group_valid),
    .group_data  (group_data),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
