// ============================================================================
// mlse_levels.sv: expected sample levels shared by the engines
// ============================================================================

module mlse_levels
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             sum_load,
  input  logic                             level_load,
  input  logic [TAPS_BITS-1:0]             cfg_taps,
  output logic [63:0][SAMPLE_BITS-1:0]     level_a,
  output logic [63:0][SAMPLE_BITS-1:0]     level_b
);

  // ------------------------------------------------------- clock gates
  logic sum_clk;
  logic level_clk;

  mlse_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  mlse_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (level_load),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  // ------------------------------------------------------ partial sums
  // Lane 0 is lane A and lane 1 is lane B. For each lane, pair_sum holds
  // main x (2u-3) + post x (2u'-3) + 2 over its own current symbol u and
  // previous symbol u'. The crosstalk term is added one step later.
  logic [1:0][15:0][10:0] pair_sum_d;
  logic [1:0][15:0][10:0] pair_sum_q;
  logic [1:0][7:0]        xtalk_d;
  logic [1:0][7:0]        xtalk_q;
  logic [1:0][9:0]        xtalk_x3_d;
  logic [1:0][9:0]        xtalk_x3_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [7:0]  main_tap;
    logic signed [7:0]  post_tap;
    logic signed [7:0]  xtalk_tap;
    logic signed [9:0]  main_x3;
    logic signed [9:0]  post_x3;
    logic signed [10:0] main_term [4];
    logic signed [10:0] post_term [4];

    assign main_tap  = cfg_taps[24*lane +: 8];
    assign post_tap  = cfg_taps[24*lane+8 +: 8];
    assign xtalk_tap = cfg_taps[24*lane+16 +: 8];

    assign main_x3 = (10'(main_tap) <<< 1) + 10'(main_tap);
    assign post_x3 = (10'(post_tap) <<< 1) + 10'(post_tap);

    assign main_term[0] = -11'(main_x3);
    assign main_term[1] = -11'(main_tap);
    assign main_term[2] = 11'(main_tap);
    assign main_term[3] = 11'(main_x3);

    assign post_term[0] = -11'(post_x3);
    assign post_term[1] = -11'(post_tap);
    assign post_term[2] = 11'(post_tap);
    assign post_term[3] = 11'(post_x3);

    for (genvar own = 0; own < 4; own++) begin : g_own
      for (genvar own_prev = 0; own_prev < 4; own_prev++) begin : g_prev
        assign pair_sum_d[lane][4*own+own_prev] = main_term[own] + post_term[own_prev] + 11'sd2;
      end
    end

    assign xtalk_d[lane]    = xtalk_tap;
    assign xtalk_x3_d[lane] = (10'(xtalk_tap) <<< 1) + 10'(xtalk_tap);
  end

  always_ff @(posedge sum_clk) begin
    pair_sum_q <= pair_sum_d;
    xtalk_q    <= xtalk_d;
    xtalk_x3_q <= xtalk_x3_d;
  end

  // -------------------------------------------------------------- levels
  // Level index is 16 x own symbol + 4 x own previous symbol + other lane
  // symbol, for both lanes.
  logic [1:0][63:0][SAMPLE_BITS-1:0] level_d;
  logic [1:0][63:0][SAMPLE_BITS-1:0] level_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_level_lane
    logic signed [11:0] xtalk_wide;
    logic signed [11:0] xtalk_wide_x3;

    assign xtalk_wide    = 12'(signed'(xtalk_q[lane]));
    assign xtalk_wide_x3 = 12'(signed'(xtalk_x3_q[lane]));

    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
      for (genvar other = 0; other < 4; other++) begin : g_other
        logic signed [11:0] base;
        logic signed [11:0] sum;
        logic signed [9:0]  quarter;
        logic               overflow;

        assign base = 12'(signed'(pair_sum_q[lane][pair]));

        if (other == 0) begin : g_minus3
          assign sum = base - xtalk_wide_x3;
        end else if (other == 1) begin : g_minus1
          assign sum = base - xtalk_wide;
        end else if (other == 2) begin : g_plus1
          assign sum = base + xtalk_wide;
        end else begin : g_plus3
          assign sum = base + xtalk_wide_x3;
        end

        assign quarter  = sum[11:2];
        assign overflow = (quarter[9:6] != 4'b0000) && (quarter[9:6] != 4'b1111);

        always_comb begin
          if (overflow) begin
            level_d[lane][4*pair+other] = quarter[9] ? 7'h40 : 7'h3f;
          end else begin
            level_d[lane][4*pair+other] = quarter[6:0];
          end
        end
      end
    end
  end

  always_ff @(posedge level_clk) begin
    level_q <= level_d;
  end

  assign level_a = level_q[0];
  assign level_b = level_q[1];

endmodule
