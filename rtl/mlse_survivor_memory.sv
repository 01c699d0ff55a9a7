// ============================================================================
// mlse_survivor_memory.sv: survivor store of one tile
// ============================================================================

module mlse_survivor_memory
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    step,
  input  logic                    srv_valid,
  input  logic                    srv_start,
  input  logic [ENTRY_BITS-1:0]   srv_data,
  input  logic                    read_valid,
  input  logic [6:0]              read_address,
  output logic [2*ENTRY_BITS-1:0] read_data
);

  // ================================================================= writes
  // Entries are written as they arrive, in any cycle.  Entry s of a window
  // goes to word s/2 of the window's half, bits [15:0] for even s and
  // [47:32] for odd s.
  logic        write_clk;
  logic        write_half_q;
  logic [6:0]  write_count_q;
  logic        write_half;
  logic [6:0]  write_entry;
  logic [6:0]  write_address;
  logic [63:0] write_mask;

  mlse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (srv_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The half register resets to 1, so the first window after reset lands
  // in half 0.
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_half_q  <= 1'b1;
      write_count_q <= '0;
    end else begin
      write_half_q  <= write_half;
      write_count_q <= write_entry + 1'b1;
    end
  end

  assign write_half    = srv_start ? !write_half_q : write_half_q;
  assign write_entry   = srv_start ? '0 : write_count_q;
  assign write_address = {write_half, write_entry[6:1]};
  assign write_mask    = write_entry[0] ? 64'h0000_FFFF_0000_0000 : 64'h0000_0000_0000_FFFF;

  // ================================================================== reads
  // The read register is loaded in the step after the read and holds both
  // entries of the word for the two steps that use them.
  logic control_clk;
  logic read_last_q;

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      read_last_q <= 1'b0;
    else
      read_last_q <= read_valid;
  end

  mlse_regfile_128x64 u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (step & read_valid),
    .read_address  (read_address),
    .read_capture  (step & read_last_q),
    .read_data     (read_data),
    .write_enable  (srv_valid),
    .write_address (write_address),
    .write_data    ({4{srv_data}}),
    .write_mask    (write_mask)
  );

  // ============================================================ assertions
  // A traceback reads its window's half while the tile writes the other
  // half (the next window) or, later, the same half again (the window after
  // that).  The first read (word 63) must find the next window started, and
  // no read may find its word already rewritten or written in the same
  // cycle.
`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because every register
  // holds an arbitrary value before it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (checks_on && rst_n && step && read_valid) begin
      assert (!(read_address[5:0] == 6'd63 && write_half_q == read_address[6]));
      assert (!(write_half_q == read_address[6] && write_count_q > {read_address[5:0], 1'b0}));
      assert (!(srv_valid && write_address == read_address));
    end
  end
`endif

endmodule
