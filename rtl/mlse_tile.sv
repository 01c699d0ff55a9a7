// ============================================================================
// mlse_tile.sv: detector engines with their level table
// ============================================================================

module mlse_tile
  import mlse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   smp_step,
  input  logic                                   smp_load,
  input  logic                                   smp_start,
  input  logic [WORD_BITS*ENGINES_PER_TILE-1:0]  smp_data,
  input  logic [TAPS_BITS-1:0]                   cfg_taps,
  output logic                                   srv_valid,
  output logic                                   srv_start,
  output logic [ENTRY_BITS*ENGINES_PER_TILE-1:0] srv_data,
  output logic [2*ENGINES_PER_TILE-1:0]          srv_best,
  input  logic                                   scan_en,
  input  logic [3:0]                             scan_in,
  output logic [3:0]                             scan_out
);

  // ====================================================== input registers
  logic                                  rst_n_q;
  logic                                  step_q;
  logic                                  load_q;
  logic                                  start_q;
  logic [WORD_BITS*ENGINES_PER_TILE-1:0] data_q;
  logic [TAPS_BITS-1:0]                  taps_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    step_q  <= smp_step;
    load_q  <= smp_load;
    start_q <= smp_start;
    data_q  <= smp_data;
    taps_q  <= cfg_taps;
  end

  // ============================================================= control
  // The control group is clocked in every step and in reset, so that the
  // synchronous reset acts even while no steps arrive.
  logic       control_clk;
  logic [5:1] start_pipe_q;
  logic [3:0] phase_q;
  logic       out_active_q;
  logic [6:0] out_count_q;
  logic       out_valid;
  logic       out_last;

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step_q | !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n_q) begin
      start_pipe_q <= '0;
      out_active_q <= 1'b0;
    end else begin
      start_pipe_q <= {start_pipe_q[4:1], start_q};
      out_active_q <= start_pipe_q[5] | (out_active_q & !out_last);
    end
  end

  // sample phase and output window step
  always_ff @(posedge control_clk) begin
    phase_q     <= load_q ? 4'b0001 : {phase_q[2:0], phase_q[3]};
    out_count_q <= start_pipe_q[5] ? 7'd1 : out_count_q + 7'd1;
  end

  assign out_valid = start_pipe_q[5] | out_active_q;
  assign out_last  = out_active_q & (&out_count_q);

  // ========================================================= level table
  logic [63:0][SAMPLE_BITS-1:0] level_a;
  logic [63:0][SAMPLE_BITS-1:0] level_b;

  mlse_levels u_levels (
    .clk        (clk),
    .scan_en    (scan_en),
    .sum_load   (step_q & start_q),
    .level_load (step_q & start_pipe_q[1]),
    .cfg_taps   (taps_q),
    .level_a    (level_a),
    .level_b    (level_b)
  );

  // ============================================================= engines
  logic [ENGINES_PER_TILE-1:0][ENTRY_BITS-1:0] survivor_entry;
  logic [ENGINES_PER_TILE-1:0][1:0]            best_state;

  mlse_engine u_engine0 (
    .clk               (clk),
    .scan_en           (scan_en),
    .step              (step_q),
    .word_load         (step_q & load_q),
    .sample_select     (phase_q),
    .window_first_next (start_pipe_q[3]),
    .best_load         (step_q & out_last),
    .word              (data_q[WORD_BITS-1:0]),
    .level_a           (level_a),
    .level_b           (level_b),
    .survivor_entry    (survivor_entry[0]),
    .best_state        (best_state[0])
  );

  // Second engine, present when the tile is sized for two
  if (ENGINES_PER_TILE > 1) begin : g_engine1
    mlse_engine u_engine1 (
      .clk               (clk),
      .scan_en           (scan_en),
      .step              (step_q),
      .word_load         (step_q & load_q),
      .sample_select     (phase_q),
      .window_first_next (start_pipe_q[3]),
      .best_load         (step_q & out_last),
      .word              (data_q[2*WORD_BITS-1:WORD_BITS]),
      .level_a           (level_a),
      .level_b           (level_b),
      .survivor_entry    (survivor_entry[1]),
      .best_state        (best_state[1])
    );
  end

  // ===================================================== output registers
  logic                                   srv_valid_q;
  logic                                   srv_start_q;
  logic [ENTRY_BITS*ENGINES_PER_TILE-1:0] srv_data_q;

  always_ff @(posedge clk) begin
    srv_valid_q <= rst_n_q & step_q & out_valid;
    srv_start_q <= rst_n_q & step_q & start_pipe_q[5];
    srv_data_q  <= survivor_entry;
  end

  assign srv_valid = srv_valid_q;
  assign srv_start = srv_start_q;
  assign srv_data  = srv_data_q;
  assign srv_best  = best_state;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
