// ============================================================================
// xcheck_tb.sv: four-state reset bench of mlse_top
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD       = 1.1294;
  localparam real HCLK_PERIOD      = 2.0;
  localparam real HCLK_PHASE       = 0.37;
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  BOTH_RESET_MIN   = 8;
  localparam int  IDLE_CYCLES      = 64;
  localparam int  MAX_REPORTS      = 20;

  // Register map and reset values
  localparam int  REGISTERS        = 11;

  function automatic logic [11:0] address_of(input int index);
    case (index)
      0:       return 12'h000;
      1:       return 12'h004;
      2:       return 12'h008;
      3:       return 12'h00C;
      4:       return 12'h010;
      default: return 12'h020 + 12'(4 * (index - 5));
    endcase
  endfunction

  function automatic logic [31:0] reset_value_of(input int index);
    return index == 0 ? 32'h4D4C5345 : 32'h0;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk     = 1'b0;
  logic         hclk    = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         ahb_sel   = 1'b0;
  logic [11:0]  ahb_addr  = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size  = 3'd2;
  wire          dec_valid;
  wire  [47:0]  dec_data;
  wire          ahb_readyout;
  wire  [31:0]  ahb_rdata;
  wire          ahb_resp;
  wire  [16:0]  scan_out;

  mlse_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (1'b0),
    .smp_data     ('0),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    ('0),
    .ahb_prot     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Tile control outputs inside the top
  wire [7:0] srv_valid = {dut.u_tile7.srv_valid, dut.u_tile6.srv_valid, dut.u_tile5.srv_valid,
                          dut.u_tile4.srv_valid, dut.u_tile3.srv_valid, dut.u_tile2.srv_valid,
                          dut.u_tile1.srv_valid, dut.u_tile0.srv_valid};
  wire [7:0] srv_start = {dut.u_tile7.srv_start, dut.u_tile6.srv_start, dut.u_tile5.srv_start,
                          dut.u_tile4.srv_start, dut.u_tile3.srv_start, dut.u_tile2.srv_start,
                          dut.u_tile1.srv_start, dut.u_tile0.srv_start};

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures       = 0;
  int  samples        = 0;
  bit  core_checked   = 1'b0;
  bit  fabric_checked = 1'b0;
  bit  released       = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("XCHECK FAIL %.3f ns: %s", $realtime, text);
  endtask

  // dec_valid is 0 from the third rising clk edge after rst_n falls
  initial begin
    repeat (3) @(posedge clk);
    core_checked = 1'b1;
  end

  always @(negedge clk) begin
    samples += core_checked + 2 * released;
    if (core_checked && dec_valid !== 1'b0)
      fail($sformatf("dec_valid is %b", dec_valid));
    if (released && $isunknown(srv_valid))
      fail($sformatf("tile srv_valid is %b", srv_valid));
    if (released && $isunknown(srv_start))
      fail($sformatf("tile srv_start is %b", srv_start));
  end

  // The fabric reset asserts at the second rising hclk edge after hresetn
  // falls, and holds ahb_readyout at 1 with an OKAY response.
  initial begin
    repeat (2) @(posedge hclk);
    fabric_checked = 1'b1;
  end

  always @(negedge hclk) begin
    samples += 2 * fabric_checked;
    if (fabric_checked && ahb_readyout !== 1'b1)
      fail($sformatf("ahb_readyout is %b", ahb_readyout));
    if (fabric_checked && ahb_resp !== 1'b0)
      fail($sformatf("ahb_resp is %b", ahb_resp));
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets fall together at time 0 with every flop unknown. The fabric
  // reset is released synchronously after the power-up overlap, the core
  // reset asynchronously after its own minimum.
  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (BOTH_RESET_MIN) @(posedge hclk);
        hresetn <= 1'b1;
      end
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("XCHECK resets released at %.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);

    // Register reads back to back, each checked in its data phase
    @(posedge hclk);
    for (int index = 0; index <= REGISTERS; index++) begin
      ahb_sel   <= index < REGISTERS;
      ahb_trans <= index < REGISTERS ? 2'b10 : 2'b00;
      ahb_addr  <= index < REGISTERS ? address_of(index) : 12'h000;
      @(negedge hclk);
      samples += index > 0;
      if (index > 0 && ahb_rdata !== reset_value_of(index - 1))
        fail($sformatf("register 0x%03h reads %h, reset value %h", address_of(index - 1), ahb_rdata,
                       reset_value_of(index - 1)));
      @(posedge hclk);
    end

    repeat (4) @(posedge hclk);
    $display("XCHECK %0d samples checked", samples);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d findings", failures);
    $finish;
  end

endmodule
