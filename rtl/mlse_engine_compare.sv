// ============================================================================
// mlse_engine_compare.sv: four-way wrapped minimum, ties to lower
// ============================================================================

module mlse_engine_compare
  import mlse_pkg::*;
(
  input  logic [3:0][PM_BITS-1:0] metric,
  output logic [3:0]              winner
);

  // A metric is below another when their difference modulo 512, read as a
  // signed number, is negative. The six tests run side by side to keep the
  // add-compare-select loop shallow.
  function automatic logic below(logic [PM_BITS-1:0] left, logic [PM_BITS-1:0] right);
    logic [PM_BITS-1:0] difference;
    difference = left - right;
    return difference[PM_BITS-1];
  endfunction

  assign winner[0] = !below(metric[1], metric[0]) && !below(metric[2], metric[0]) && !below(metric[3], metric[0]);
  assign winner[1] =  below(metric[1], metric[0]) && !below(metric[2], metric[1]) && !below(metric[3], metric[1]);
  assign winner[2] =  below(metric[2], metric[0]) &&  below(metric[2], metric[1]) && !below(metric[3], metric[2]);
  assign winner[3] =  below(metric[3], metric[0]) &&  below(metric[3], metric[1]) &&  below(metric[3], metric[2]);

endmodule
