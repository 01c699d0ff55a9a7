// ============================================================================
// mlse_fabric.sv: AHB-Lite register slave and commit request
// ============================================================================

module mlse_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  input  logic        core_in_reset,
  output logic        commit_req,
  output logic [55:0] commit_cfg,
  input  logic        commit_ack,
  input  logic [31:0] commit_window,
  input  logic        scan_en
);

  import mlse_pkg::*;

  // ------------------------------------------------------------- register map
  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_CONTROL      = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_FIRST_WINDOW = 10'h003;
  localparam logic [9:0]  WORD_SEGMENT      = 10'h004;
  localparam logic [9:0]  WORD_TAP_MAIN_A   = 10'h008;
  localparam logic [31:0] ID_VALUE          = 32'h4D4C5345;
  localparam logic [2:0]  SIZE_WORD         = 3'd2;

  // Configuration registers in commit_cfg order: mA, pA, xA, mB, pB, xB,
  // then SEGMENT.
  localparam int          CFG_REGS          = 7;
  localparam int          SEGMENT_REG       = 6;

  logic                       hresetn_sync;
  logic                       fabric_reset;
  logic                       core_reset_sync;
  logic                       ack_sync;

  logic [9:0]                 word;
  logic                       hit_id;
  logic                       hit_control;
  logic                       hit_status;
  logic                       hit_first_window;
  logic [CFG_REGS-1:0]        hit_cfg;
  logic                       mapped;
  logic                       read_only;
  logic                       bad_transfer;
  logic                       accept;
  logic                       accept_write;
  logic                       accept_read;

  logic [CFG_REGS-1:0]        write_cfg;
  logic                       write_control;
  logic [CFG_BITS-1:0]        cfg_value;
  logic [CFG_BITS-1:0]        cfg_forward;
  logic                       commit_start;
  logic                       commit_pending;

  logic                       hold_clk;
  logic                       first_window_load;
  logic                       commit_finishing;
  logic [1:0]                 finishing_history;
  logic                       commit_finished;
  logic                       first_window_clear;
  logic                       first_window_kept;
  logic                       first_window_clk;
  logic [31:0]                first_window;

  logic [31:0]                read_value;
  logic                       rdata_clk;
  logic                       readyout;
  logic                       resp;
  logic [31:0]                rdata;

  // ------------------------------------------------------------- fabric reset
  mlse_sync2 u_hresetn_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hresetn_sync)
  );

  // Assertion waits for the synchronizer. Release acts at once, because
  // hresetn rises synchronously and the next address phase must be served.
  assign fabric_reset = ~hresetn & ~hresetn_sync;

  // ------------------------------------------------------- crossings from clk
  mlse_sync2 u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  mlse_sync2 u_ack_sync (
    .clk      (hclk),
    .async_in (commit_ack),
    .sync_out (ack_sync)
  );

  // ------------------------------------------------------------ address phase
  assign word           = ahb_addr[11:2];
  assign hit_id         = word == WORD_ID;
  assign hit_control    = word == WORD_CONTROL;
  assign hit_status     = word == WORD_STATUS;
  assign hit_first_window = word == WORD_FIRST_WINDOW;

  for (genvar i = 0; i < SEGMENT_REG; i++) begin : g_hit_tap
    assign hit_cfg[i] = word == WORD_TAP_MAIN_A + 10'(i);
  end

  assign hit_cfg[SEGMENT_REG] = word == WORD_SEGMENT;

  assign mapped    = hit_id | hit_control | hit_status | hit_first_window | (|hit_cfg);
  assign read_only = hit_id | hit_status | hit_first_window;

  assign bad_transfer = (ahb_size != SIZE_WORD)
                      | (ahb_addr[1:0] != 2'd0)
                      | ~mapped
                      | (ahb_write & read_only)
                      | (ahb_write & hit_control & commit_pending);

  assign accept       = ahb_sel & ahb_ready & ahb_trans[1] & ~fabric_reset;
  assign accept_write = accept & ahb_write & ~bad_transfer;
  assign accept_read  = accept & ~ahb_write;

  // --------------------------------------------------------------- data phase
  always_ff @(posedge hclk) begin
    write_cfg     <= hit_cfg & {CFG_REGS{accept_write}};
    write_control <= hit_control & accept_write;
  end

  // --------------------------------------------------- configuration registers
  for (genvar i = 0; i < CFG_REGS; i++) begin : g_cfg
    logic                cfg_clk;
    logic [TAP_BITS-1:0] value;

    mlse_clock_gate u_gate (
      .clk       (hclk),
      .enable    (write_cfg[i] | fabric_reset),
      .scan_en   (scan_en),
      .gated_clk (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      if (fabric_reset)
        value <= '0;
      else
        value <= ahb_wdata[TAP_BITS-1:0];
    end

    assign cfg_value[TAP_BITS*i +: TAP_BITS]   = value;
    assign cfg_forward[TAP_BITS*i +: TAP_BITS] = write_cfg[i] ? ahb_wdata[TAP_BITS-1:0] : value;
  end

  // ------------------------------------------------------------ commit request
  assign commit_start   = write_control & ahb_wdata[0] & ~fabric_reset;
  assign commit_pending = commit_req | ack_sync | commit_start;

  // The hold register has no reset. It changes only when a commit starts,
  // which cannot happen while one is pending.
  mlse_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (commit_start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    commit_cfg <= cfg_value;
  end

  // The fabric reset alone leaves a commit in flight. Only both resets
  // together abandon it.
  always_ff @(posedge hclk) begin
    if (commit_start)
      commit_req <= 1'b1;
    else if (ack_sync)
      commit_req <= 1'b0;
    else if (fabric_reset && core_reset_sync)
      commit_req <= 1'b0;
  end

  // -------------------------------------------------------------- FIRST_WINDOW
  // A commit pending when hresetn falls, or at any time during the fabric
  // reset, must leave its window in FIRST_WINDOW after the reset, so the clear
  // stops once the window has been loaded. The fabric reset asserts two hclk
  // edges after hresetn falls, so finishing_history carries the end of a
  // commit in those two cycles into the reset's first cycle. A core reset in
  // the same fabric reset abandons the commit and lets the clear resume, which
  // also makes the register defined after power-up.
  assign first_window_load  = commit_req & ack_sync;
  assign commit_finishing   = ack_sync & ~commit_req;
  assign commit_finished    = commit_finishing | (|finishing_history);
  assign first_window_clear = fabric_reset & ~first_window_kept & ~commit_finished;

  always_ff @(posedge hclk) begin
    finishing_history <= {finishing_history[0], commit_finishing};
  end

  always_ff @(posedge hclk) begin
    if (!fabric_reset || core_reset_sync)
      first_window_kept <= 1'b0;
    else if (first_window_load || commit_finished)
      first_window_kept <= 1'b1;
  end

  mlse_clock_gate u_first_window_gate (
    .clk       (hclk),
    .enable    (first_window_load | first_window_clear),
    .scan_en   (scan_en),
    .gated_clk (first_window_clk)
  );

  always_ff @(posedge first_window_clk) begin
    if (first_window_load)
      first_window <= commit_window;
    else
      first_window <= '0;
  end

  // -------------------------------------------------------------- read data
  // Configuration reads take the value written in the current data phase.
  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_status)
      read_value = {30'd0, core_reset_sync, commit_pending};
    if (hit_first_window)
      read_value = first_window;
    for (int i = 0; i < CFG_REGS; i++) begin
      if (hit_cfg[i])
        read_value[TAP_BITS-1:0] = cfg_forward[TAP_BITS*i +: TAP_BITS];
    end
  end

  mlse_clock_gate u_rdata_gate (
    .clk       (hclk),
    .enable    (accept_read | fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (fabric_reset || bad_transfer)
      rdata <= '0;
    else
      rdata <= read_value;
  end

  // ----------------------------------------------------------------- response
  // ERROR takes two cycles: readyout low with resp high, then both high.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      readyout <= 1'b1;
      resp     <= 1'b0;
    end else if (accept && bad_transfer) begin
      readyout <= 1'b0;
      resp     <= 1'b1;
    end else begin
      readyout <= 1'b1;
      resp     <= ~readyout;
    end
  end

  assign ahb_readyout = readyout;
  assign ahb_resp     = resp;
  assign ahb_rdata    = rdata;

endmodule
