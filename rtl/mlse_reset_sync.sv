// ============================================================================
// mlse_reset_sync.sv: core reset synchronizer with test bypass
// ============================================================================

module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic pipe_stage1;
  logic pipe_stage2;

  // ------------------------------------------------------ asynchronous clear
  // These two flops are the only ones with an asynchronous clear and must
  // stay plain (non-scan) flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // ---------------------------------------------------------- release stages
  always_ff @(posedge clk) begin
    pipe_stage1 <= sync_stage2;
    pipe_stage2 <= pipe_stage1;
  end

  // -------------------------------------------------------------- test bypass
  assign core_rst_n = test_mode ? rst_n : pipe_stage2;

endmodule
