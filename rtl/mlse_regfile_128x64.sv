// ============================================================================
// mlse_regfile_128x64.sv: 128x64 two-port macro with read register
// ============================================================================

module mlse_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        read_capture,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] macro_data;
  logic        capture_clk;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ------------------------------------------------------------ read register
  // Only bits [15:0] and [47:32] are registered, the two entries of the
  // survivor layout.  The macro output arrives 218 ps after the clock on a
  // typical-only view, so it is registered here before any logic sees it.
  mlse_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= {macro_data[47:32], macro_data[15:0]};
  end

endmodule
