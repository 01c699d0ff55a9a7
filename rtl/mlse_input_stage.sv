// ============================================================================
// mlse_input_stage.sv: sample capture and step strobes
// ============================================================================

module mlse_input_stage
  import mlse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  smp_valid,
  input  logic [GROUP_SAMPLES*JOINT_BITS-1:0]   smp_data,
  output logic                                  step,
  output logic                                  step_first,
  output logic [GROUP_SAMPLES*JOINT_BITS-1:0]   step_data
);

  logic                                accepted;
  logic                                capture_q;
  logic [GROUP_SAMPLES*JOINT_BITS-1:0] capture_data_q;
  logic                                capture_clk;
  logic                                step_clk;

  // ------------------------------------------------------------ acceptance
  // smp_valid in the cycle after an accepted cycle is ignored, so each
  // accepted cycle owns the two step cycles that follow it.
  assign accepted = smp_valid & rst_n & !capture_q;

  // ---------------------------------------------------------- step strobes
  // Steps 2q and 2q+1 of accepted cycle q are asserted IN_DELAY and
  // IN_DELAY + 1 cycles after it.  Both strobes are flop outputs because
  // they fan out to every stepped unit of the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q  <= 1'b0;
      step_first <= 1'b0;
      step       <= 1'b0;
    end else begin
      capture_q  <= accepted;
      step_first <= capture_q;
      step       <= capture_q | step_first;
    end
  end

  // ------------------------------------------------------------ edge capture
  mlse_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= smp_data;
  end

  // ------------------------------------------------- corner-turn write data
  mlse_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_data <= capture_data_q;
  end

endmodule
