// ============================================================================
// mlse_output_stage.sv: dec_valid behind the data clock gate
// ============================================================================

module mlse_output_stage
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       group_valid,
  input  logic [4*GROUP_SAMPLES-1:0] group_data,
  output logic                       dec_valid,
  output logic [4*GROUP_SAMPLES-1:0] dec_data
);

  logic data_clk;

  // A group still in flight when the core reset asserts is dropped, so that
  // dec_data holds while dec_valid is 0.
  mlse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (group_valid & rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dec_valid <= group_valid;
    dec_data  <= group_data;
  end

endmodule
