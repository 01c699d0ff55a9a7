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
  logic [3:0]            saturated;

  for (genvar h = 0; h < 4; h++) begin : g_sum
    assign sum[h]       = error_a[h][BM_BITS-1:0] + error_b[h] + error_a[h][BM_BITS];
    assign saturated[h] = sum[h] >= LIMIT;
  end

  // ------------------------------------------------- pairwise compare
  // The six comparisons run side by side on the unsaturated sums, so that
  // only one compare lies behind the adders. Index i wins against a higher
  // index j when its saturated metric is not greater, which holds when its
  // sum is not greater or when j's sum has reached 127.
  logic [3:0][3:0] keeps;

  for (genvar i = 0; i < 4; i++) begin : g_low
    for (genvar j = 0; j < 4; j++) begin : g_high
      if (i < j) begin : g_pair
        assign keeps[i][j] = (sum[i] <= sum[j]) || saturated[j];
      end else begin : g_none
        assign keeps[i][j] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------- winner
  logic [3:0] winner;

  assign winner[0] =  keeps[0][1] &&  keeps[0][2] &&  keeps[0][3];
  assign winner[1] = !keeps[0][1] &&  keeps[1][2] &&  keeps[1][3];
  assign winner[2] = !keeps[0][2] && !keeps[1][2] &&  keeps[2][3];
  assign winner[3] = !keeps[0][3] && !keeps[1][3] && !keeps[2][3];

  // The winning sum is saturated once, after the select.
  logic [BM_BITS:0] least;

  always_comb begin
    least = '0;
    for (int h = 0; h < 4; h++) begin
      least = least | (sum[h] & {(BM_BITS+1){winner[h]}});
    end
  end

  assign bm_min = least[BM_BITS] ? {BM_BITS{1'b1}} : least[BM_BITS-1:0];

  assign bm_index = {winner[2] | winner[3], winner[1] | winner[3]};

endmodule
