// ============================================================================
// mlse_engine.sv: one trellis detector engine
// ============================================================================

module mlse_engine
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             step,
  input  logic                             word_load,
  input  logic [WORD_SAMPLES-1:0]          sample_select,
  input  logic                             window_first_next,
  input  logic                             best_load,
  input  logic [WORD_BITS-1:0]             word,
  input  logic [63:0][SAMPLE_BITS-1:0]     level_a,
  input  logic [63:0][SAMPLE_BITS-1:0]     level_b,
  output logic [ENTRY_BITS-1:0]            survivor_entry,
  output logic [1:0]                       best_state
);

  // --------------------------------------------------------- clock gates
  logic word_clk;
  logic sample_clk;
  logic error_clk;
  logic bm_clk;
  logic acs_clk;
  logic best_clk;

  mlse_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  mlse_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  mlse_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  mlse_clock_gate u_bm_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (bm_clk)
  );

  mlse_clock_gate u_acs_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (acs_clk)
  );

  mlse_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (best_load),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  // ------------------------------------------------------- sample word
  logic [WORD_BITS-1:0] word_q;

  always_ff @(posedge word_clk) begin
    word_q <= word;
  end

  // ----------------------------------------------------- sample select
  logic [JOINT_BITS-1:0] sample_d;
  logic [JOINT_BITS-1:0] sample_q;

  always_comb begin
    sample_d = '0;
    for (int m = 0; m < WORD_SAMPLES; m++) begin
      sample_d = sample_d | (word_q[JOINT_BITS*m +: JOINT_BITS] & {JOINT_BITS{sample_select[m]}});
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_q <= sample_d;
  end

  // ------------------------------------------------------------ errors
  // A lane A error is held as |x - L| - c with the carry c = (x > L) above
  // it, and the branch sum adds c as its carry-in. This drops the increment
  // of the absolute value for half of the errors.
  logic signed [SAMPLE_BITS-1:0]   sample_a;
  logic signed [SAMPLE_BITS-1:0]   sample_b;
  logic [63:0][BM_BITS:0]          error_a_d;
  logic [63:0][BM_BITS:0]          error_a_q;
  logic [63:0][BM_BITS-1:0]        error_b_d;
  logic [63:0][BM_BITS-1:0]        error_b_q;

  assign sample_a = sample_q[SAMPLE_BITS-1:0];
  assign sample_b = sample_q[JOINT_BITS-1:SAMPLE_BITS];

  for (genvar i = 0; i < 64; i++) begin : g_error
    logic signed [SAMPLE_BITS:0] offset_a;
    logic signed [SAMPLE_BITS:0] difference_b;

    assign offset_a     = (SAMPLE_BITS+1)'(sample_a) + (SAMPLE_BITS+1)'(~signed'(level_a[i]));
    assign error_a_d[i] = {!offset_a[SAMPLE_BITS], offset_a[SAMPLE_BITS-1:0] ^ {SAMPLE_BITS{offset_a[SAMPLE_BITS]}}};

    assign difference_b = (SAMPLE_BITS+1)'(sample_b) - (SAMPLE_BITS+1)'(signed'(level_b[i]));
    assign error_b_d[i] = difference_b[SAMPLE_BITS] ? BM_BITS'(-difference_b) : BM_BITS'(difference_b);
  end

  always_ff @(posedge error_clk) begin
    error_a_q <= error_a_d;
    error_b_q <= error_b_d;
  end

  // ------------------------------------------------ parallel minimum
  // Entry 16 a' + 4 b' + n holds {index, value} of the least branch metric
  // into next state n after the previous pair (a', b').
  logic [63:0][BM_BITS+1:0] bm_min_d;
  logic [63:0][BM_BITS+1:0] bm_min_q;

  for (genvar prev_a = 0; prev_a < 4; prev_a++) begin : g_prev_a
    for (genvar prev_b = 0; prev_b < 4; prev_b++) begin : g_prev_b
      for (genvar n = 0; n < 4; n++) begin : g_next
        logic [3:0][BM_BITS:0]   error_a;
        logic [3:0][BM_BITS-1:0] error_b;

        for (genvar h = 0; h < 4; h++) begin : g_parallel
          localparam int SYMBOL_A = 2 * (h / 2) + n / 2;
          localparam int SYMBOL_B = 2 * (h % 2) + n % 2;

          assign error_a[h] = error_a_q[16*SYMBOL_A+4*prev_a+SYMBOL_B];
          assign error_b[h] = error_b_q[16*SYMBOL_B+4*prev_b+SYMBOL_A];
        end

        mlse_engine_minimum u_minimum (
          .error_a  (error_a),
          .error_b  (error_b),
          .bm_min   (bm_min_d[16*prev_a+4*prev_b+n][BM_BITS-1:0]),
          .bm_index (bm_min_d[16*prev_a+4*prev_b+n][BM_BITS+1:BM_BITS])
        );
      end
    end
  end

  always_ff @(posedge bm_clk) begin
    bm_min_q <= bm_min_d;
  end

  // ------------------------------------------------ add-compare-select
  // survivor_pick_q repeats the survivor bits of the entry in one-hot form
  // for the select at the head of the loop. window_first_q is a local copy
  // of the tile's window-start flag, to keep its long wire off the loop.
  logic [3:0][PM_BITS-1:0] path_metric_d;
  logic [3:0][PM_BITS-1:0] path_metric_q;
  logic [ENTRY_BITS-1:0]   survivor_entry_d;
  logic [ENTRY_BITS-1:0]   survivor_entry_q;
  logic [3:0][3:0]         survivor_pick_d;
  logic [3:0][3:0]         survivor_pick_q;
  logic                    window_first_q;

  mlse_acs u_acs (
    .window_first        (window_first_q),
    .window_first_next   (window_first_next),
    .path_metric         (path_metric_q),
    .survivor_pick       (survivor_pick_q),
    .bm_min              (bm_min_q),
    .path_metric_next    (path_metric_d),
    .survivor_entry_next (survivor_entry_d),
    .survivor_pick_next  (survivor_pick_d)
  );

  always_ff @(posedge acs_clk) begin
    path_metric_q    <= path_metric_d;
    survivor_entry_q <= survivor_entry_d;
    survivor_pick_q  <= survivor_pick_d;
    window_first_q   <= window_first_next;
  end

  assign survivor_entry = survivor_entry_q;

  // ---------------------------------------------------------- best state
  logic [3:0] best_winner;
  logic [1:0] best_state_q;

  mlse_engine_compare u_best_compare (
    .metric (path_metric_q),
    .winner (best_winner)
  );

  always_ff @(posedge best_clk) begin
    best_state_q <= {best_winner[2] | best_winner[3], best_winner[1] | best_winner[3]};
  end

  assign best_state = best_state_q;

endmodule
