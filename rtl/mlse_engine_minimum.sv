// ============================================================================
// mlse_engine_minimum.sv: least branch metric of four parallel symbols
// ============================================================================

module mlse_engine_minimum
  import mlse_pkg::*;
(
  input  logic [3:0][BM_BITS:0]   error_a,
  input  logic [3:0][BM_BITS-1:0] error_b,
  output logic [BM_BITS-1:0]      bm_min,
  output logic [1:0]              bm_index
);

  localparam logic [BM_BITS:0] LIMIT = {1'b0, {BM_BITS{1'b1}}};

  // ------------------------------------------------------ branch sums
  // error_a carries its own increment in the top bit
  logic [3:0][BM_BITS:0] sum;

  for (genvar h = 0; h < 4; h++) begin : g_sum
    assign sum[h] = error_a[h][BM_BITS-1:0] + error_b[h] + error_a[h][BM_BITS];
  end

  // ------------------------------------------------------ minimum tree
  // The tree runs on the unsaturated sums. The higher index is taken only
  // when its saturated metric is strictly less, that is when its sum is
  // below both the other sum and 127, so ties go to the lower index.
  logic              low_pick;
  logic              high_pick;
  logic              final_pick;
  logic [BM_BITS:0]  low_min;
  logic [BM_BITS:0]  high_min;
  logic [BM_BITS:0]  least;

  assign low_pick   = (sum[1] < sum[0]) && (sum[1] < LIMIT);
  assign high_pick  = (sum[3] < sum[2]) && (sum[3] < LIMIT);
  assign low_min    = low_pick ? sum[1] : sum[0];
  assign high_min   = high_pick ? sum[3] : sum[2];
  assign final_pick = (high_min < low_min) && (high_min < LIMIT);
  assign least      = final_pick ? high_min : low_min;

  // ------------------------------------------------------- saturation
  assign bm_min   = least[BM_BITS] ? {BM_BITS{1'b1}} : least[BM_BITS-1:0];
  assign bm_index = final_pick ? {1'b1, high_pick} : {1'b0, low_pick};

endmodule
