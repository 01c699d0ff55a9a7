// ============================================================================
// scan_shift_tb.sv: scan shift bench of a level's netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam int  CYCLES    = `SCAN_CYCLES;
  localparam int  SNAPSHOTS = `SCAN_SNAPSHOTS;
  localparam real PERIOD    = 10.0;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string             stimulus_file;

  // ================================================================== design
  // Functional inputs are held at 0 and both clocks run together, since no
  // chain mixes clock domains.
`ifdef SCAN_TOP
  mlse_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (clk),
    .hresetn      (1'b1),
    .smp_valid    (1'b0),
    .smp_data     ('0),
    .dec_valid    (),
    .dec_data     (),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_burst    ('0),
    .ahb_prot     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_rdata    (),
    .ahb_resp     (),
    .scan_en      (scan_en),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  mlse_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_step  (1'b0),
    .smp_load  (1'b0),
    .smp_start (1'b0),
    .smp_data  ('0),
    .cfg_taps  ('0),
    .srv_valid (),
    .srv_start (),
    .srv_data  (),
    .srv_best  (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Chain contents in report order, written for the netlist under test
  `include "scan_shift_state.svh"

  always #(PERIOD / 2) clk = !clk;

  // ================================================================== shift
  // scan_in changes and scan_out is sampled at the falling edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan shift: no +stimulus file");
    $readmemb(stimulus_file, stimulus);

    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle >= CYCLES - SNAPSHOTS)
        show_state(cycle);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
