// ============================================================================
// engine_miter.sv: detector engine, original against mutant
// ============================================================================

module engine_miter
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         step,
  input  logic                         word_load,
  input  logic [WORD_SAMPLES-1:0]      sample_select,
  input  logic                         window_first_next,
  input  logic                         best_load,
  input  logic [WORD_BITS-1:0]         word,
  input  logic [63:0][SAMPLE_BITS-1:0] level_a,
  input  logic [63:0][SAMPLE_BITS-1:0] level_b
);

  // ================================================================== start
  // The invariants below are assumed until the first clock edge.  The
  // all-zero start meets them.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // ================================================================== copies
  // Scan shift is off in functional operation.
  logic [ENTRY_BITS-1:0] original_survivor_entry;
  logic [1:0]            original_best_state;
  logic [ENTRY_BITS-1:0] mutant_survivor_entry;
  logic [1:0]            mutant_best_state;

  mlse_engine u_original (
    .clk               (clk),
    .scan_en           (1'b0),
    .step              (step),
    .word_load         (word_load),
    .sample_select     (sample_select),
    .window_first_next (window_first_next),
    .best_load         (best_load),
    .word              (word),
    .level_a           (level_a),
    .level_b           (level_b),
    .survivor_entry    (original_survivor_entry),
    .best_state        (original_best_state)
  );

  mlse_engine_mutant u_mutant (
    .clk               (clk),
    .scan_en           (1'b0),
    .step              (step),
    .word_load         (word_load),
    .sample_select     (sample_select),
    .window_first_next (window_first_next),
    .best_load         (best_load),
    .word              (word),
    .level_a           (level_a),
    .level_b           (level_b),
    .survivor_entry    (mutant_survivor_entry),
    .best_state        (mutant_best_state)
  );

  // ================================================================ outputs
  always_comb begin
    port_survivor_entry: assert (mutant_survivor_entry == original_survivor_entry);
    port_best_state:     assert (mutant_best_state == original_best_state);
  end

  // ============================================================ invariants
  // The path metrics of a step lie within one branch metric (127) of each
  // other, because every state's new metric is the least of candidates
  // that all start from the previous step's four.  The wrapped compare is
  // then a total order, and the mutant's extra winner 1 appears only next
  // to winner 3, which the best-state encoding already gives as state 3.
  localparam logic [PM_BITS-1:0] SPREAD = PM_BITS'((1 << BM_BITS) - 1);

  logic [3:0][PM_BITS-1:0] metric;
  logic [5:0]              close;
  logic                    equal_state;
  logic                    invariant;

  assign metric = u_original.path_metric_q;

  for (genvar i = 0; i < 4; i++) begin : g_left
    for (genvar j = i + 1; j < 4; j++) begin : g_right
      localparam int PAIR = i * (7 - i) / 2 + j - i - 1;
      logic [PM_BITS-1:0] difference;

      assign difference  = metric[i] - metric[j];
      assign close[PAIR] = difference <= SPREAD || -difference <= SPREAD;
    end
  end

  assign equal_state = u_mutant.word_q           == u_original.word_q
                    && u_mutant.sample_q         == u_original.sample_q
                    && u_mutant.error_a_q        == u_original.error_a_q
                    && u_mutant.error_b_q        == u_original.error_b_q
                    && u_mutant.bm_min_q         == u_original.bm_min_q
                    && u_mutant.path_metric_q    == u_original.path_metric_q
                    && u_mutant.survivor_entry_q == u_original.survivor_entry_q
                    && u_mutant.survivor_pick_q  == u_original.survivor_pick_q
                    && u_mutant.window_first_q   == u_original.window_first_q
                    && u_mutant.best_state_q     == u_original.best_state_q;

  assign invariant = equal_state && (&close);

  always_comb begin
    if (!started_q)
      assume (invariant);
    helper_invariant: assert (invariant);
  end

endmodule
