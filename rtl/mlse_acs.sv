// ============================================================================
// mlse_acs.sv: add-compare-select of one trellis step
// ============================================================================

module mlse_acs
  import mlse_pkg::*;
(
  input  logic                            window_first,
  input  logic                            window_first_next,
  input  logic [3:0][PM_BITS-1:0]         path_metric,
  input  logic [3:0][3:0]                 survivor_pick,
  input  logic [63:0][BM_BITS+1:0]        bm_min,
  output logic [3:0][PM_BITS-1:0]         path_metric_next,
  output logic [ENTRY_BITS-1:0]           survivor_entry_next,
  output logic [3:0][3:0]                 survivor_pick_next
);

  // ----------------------------------------------------- survivor select
  // State s = 2 pA + pB resolves its previous pair as a' = 2 wA + pA and
  // b' = 2 wB + pB. survivor_pick[s] holds (wA, wB) of its survivor one-hot
  // at 2 wA + wB, already forced to 0 for window step 0, so the select
  // needs no decode inside the loop.
  logic [3:0][3:0][PM_BITS-1:0] candidate;
  logic [3:0][3:0][1:0]         candidate_index;
  logic [3:0][3:0][3:0]         candidate_pick;

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [PM_BITS-1:0] start_metric;

    assign start_metric = window_first ? '0 : path_metric[s];

    for (genvar n = 0; n < 4; n++) begin : g_next
      logic [3:0][BM_BITS+1:0] option;
      logic [BM_BITS+1:0]      chosen;

      for (genvar w = 0; w < 4; w++) begin : g_option
        localparam int PREV_A = 2 * (w / 2) + s / 2;
        localparam int PREV_B = 2 * (w % 2) + s % 2;

        assign option[w] = bm_min[16*PREV_A+4*PREV_B+n];
      end

      always_comb begin
        chosen = '0;
        for (int w = 0; w < 4; w++) begin
          chosen = chosen | (option[w] & {(BM_BITS+2){survivor_pick[s][w]}});
        end
      end

      // candidate sum, on a carry tree to keep the loop short
      logic [PM_BITS-1:0] addend;
      logic [PM_BITS:0]   candidate_carry;

      assign addend = PM_BITS'(chosen[BM_BITS-1:0]);

      mlse_carry_lookahead #(
        .WIDTH (PM_BITS)
      ) u_candidate_carry (
        .a        (start_metric),
        .b        (addend),
        .carry_in (1'b0),
        .carry    (candidate_carry)
      );

      assign candidate[n][s]       = start_metric ^ addend ^ candidate_carry[PM_BITS-1:0];
      assign candidate_index[n][s] = chosen[BM_BITS+1:BM_BITS];

      // survivor bits of the next step, one-hot
      for (genvar w = 0; w < 4; w++) begin : g_next_pick
        assign candidate_pick[n][s][w] = !window_first_next && (candidate_index[n][s] == w);
      end
    end
  end

  // ------------------------------------------------- compare and select
  for (genvar n = 0; n < 4; n++) begin : g_result
    logic [3:0]         winner;
    logic [1:0]         predecessor;
    logic [1:0]         symbol_index;
    logic [3:0]         pick;
    logic [PM_BITS-1:0] metric;

    mlse_engine_compare u_compare (
      .metric (candidate[n]),
      .winner (winner)
    );

    always_comb begin
      metric       = '0;
      symbol_index = '0;
      pick         = '0;
      for (int s = 0; s < 4; s++) begin
        metric       = metric | (candidate[n][s] & {PM_BITS{winner[s]}});
        symbol_index = symbol_index | (candidate_index[n][s] & {2{winner[s]}});
        pick         = pick | (candidate_pick[n][s] & {4{winner[s]}});
      end
    end

    assign predecessor = {winner[2] | winner[3], winner[1] | winner[3]};

    assign path_metric_next[n]            = metric;
    assign survivor_entry_next[4*n+3:4*n] = {symbol_index[0], symbol_index[1], predecessor};

    // Bits 0 for window step 0 are forced outside the winner select, because
    // metrics left from before a reset need not have exactly one winner.
    assign survivor_pick_next[n] = pick | {3'b000, window_first_next};
  end

endmodule
