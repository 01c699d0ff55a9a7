// ============================================================================
// mlse_regfile_64x64.sv: 64x64 two-port macro with read register
// ============================================================================

module mlse_regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        read_capture,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] macro_data;
  logic        capture_clk;

  fakeregfile_64x64 u_macro (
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
  // The macro output arrives 218 ps after the clock on a typical-only view,
  // so it is registered here before any logic sees it.
  mlse_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
