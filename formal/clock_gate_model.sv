// ============================================================================
// clock_gate_model.sv: ICGx1 function for formal proofs
// ============================================================================

// The enable latch is open while CLK is low, as in the kit's cell.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
