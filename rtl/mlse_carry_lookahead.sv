// ============================================================================
// mlse_carry_lookahead.sv: parallel-prefix carries of a two-input sum
// ============================================================================

module mlse_carry_lookahead #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH:0]   carry
);

  localparam int LEVELS = $clog2(WIDTH);

  // ------------------------------------------------------ Kogge-Stone tree
  // The generate terms of every level are kept nets. Without that,
  // synthesis folds the tree back into a ripple of full-adder cells, which
  // costs about 45 ps a bit at SS.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0]            group_propagate;

  assign group_generate[0]  = (a & b) | WIDTH'((a[0] | b[0]) & carry_in);
  assign group_propagate[0] = a | b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i]  = group_generate[level][i]
                                           | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS], carry_in};

endmodule
