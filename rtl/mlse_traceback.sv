// ============================================================================
// mlse_traceback.sv: traceback of one tile's windows
// ============================================================================

module mlse_traceback
  import mlse_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step,
  input  logic                  tile_traced,
  input  logic [ENTRY_BITS-1:0] entry_odd,
  input  logic [ENTRY_BITS-1:0] entry_even,
  input  logic [1:0]            best_state,
  output logic                  read_valid,
  output logic [6:0]            read_address,
  output logic [3:0]            symbol,
  output logic                  symbol_valid,
  output logic                  symbol_last
);

  // ------------------------------------------------------------- constants
  // The unit reads window step 127 - m of its tile's window w at step
  // TB(w) + m and decides it two steps later, when the read register is
  // loaded.  START_PHASE is TB(w) mod 128 for w = TILE.
  localparam int START_PHASE = (S0 + (WINDOW_STEPS / TILES) * TILE + WINDOW_STEPS + TB_BASE + 2 * TILE - TILE % 4) % WINDOW_STEPS;
  localparam int READ_LAST   = WINDOW_STEPS - HEAD_STEPS - 2;
  localparam int DECIDE_LAG  = 2;
  localparam int DECIDE_LAST = READ_LAST + 1 + DECIDE_LAG;
  localparam int KEEP_FIRST  = HEAD_STEPS + DECIDE_LAG;
  localparam int WORD_FIRST  = HEAD_STEPS + 15 + DECIDE_LAG;

  logic       arm;
  logic       deciding;
  logic       first;

  // ======================================================== control state
  // The offset counts steps from TB(w) modulo 128.  The unit is armed one
  // step before the first traceback of its tile's first window.  The half
  // toggles at every start, from 1 after reset, so the first window reads
  // half 0.
  logic       control_clk;
  logic [6:0] offset_q;
  logic       armed_q;
  logic       half_q;
  logic       symbol_valid_q;
  logic       symbol_last_q;

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign arm      = tile_traced & (offset_q == 7'(WINDOW_STEPS - 1));
  assign deciding = armed_q & (offset_q >= 7'(DECIDE_LAG)) & (offset_q <= 7'(DECIDE_LAST));
  assign first    = offset_q == 7'(DECIDE_LAG);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      offset_q       <= 7'(-START_PHASE);
      armed_q        <= 1'b0;
      half_q         <= 1'b1;
      symbol_valid_q <= 1'b0;
      symbol_last_q  <= 1'b0;
    end else begin
      offset_q <= offset_q + 1'b1;
      if (arm) begin
        armed_q <= 1'b1;
        half_q  <= !half_q;
      end
      symbol_valid_q <= deciding & (offset_q >= 7'(KEEP_FIRST));
      symbol_last_q  <= deciding & (offset_q >= 7'(WORD_FIRST)) & (offset_q[3:0] == 4'(WORD_FIRST));
    end
  end

  // ----------------------------------------------------------------- reads
  // One read on every even offset, for the two window steps of a word.
  assign read_valid   = armed_q & !offset_q[0] & (offset_q <= 7'(READ_LAST));
  assign read_address = {half_q, 6'd63 - offset_q[6:1]};

  // ========================================================= trellis walk
  logic                  state_clk;
  logic [1:0]            state_q;
  logic [1:0]            state;
  logic [3:0]            node;
  logic [ENTRY_BITS-1:0] entry;

  assign entry = offset_q[0] ? entry_even : entry_odd;
  assign state = first ? best_state : state_q;
  assign node  = entry[4 * state +: 4];

  mlse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (step & deciding),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // Node bits: [1:0] predecessor, [2] wA, [3] wB.  The decided symbol of a
  // lane is 2w + q, q being its subset bit in the state, and leaves Gray
  // coded, lane A in [1:0].
  always_ff @(posedge state_clk) begin
    state_q <= node[1:0];
    symbol  <= {node[3], node[3] ^ state[0], node[2], node[2] ^ state[1]};
  end

  assign symbol_valid = symbol_valid_q;
  assign symbol_last  = symbol_last_q;

endmodule
