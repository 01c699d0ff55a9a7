// ============================================================================
// mlse_scheduler.sv: window issue and corner-turn read schedule
// ============================================================================

module mlse_scheduler
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         step,

  output logic                         window_issue,
  output logic [31:0]                  window_index,
  input  logic [CFG_BITS-1:0]          window_cfg,
  input  logic                         window_cfg_new,

  output logic [1:0]                   lane_valid,
  output logic [1:0]                   lane_zero,
  output logic [1:0][2:0]              lane_bank,
  output logic [1:0][5:0]              lane_address,

  output logic [TILES-1:0]             tile_load,
  output logic [TILES-1:0]             tile_start,
  output logic [1:0][TAPS_BITS-1:0]    row_taps,

  output logic [TILES-1:0]             tile_traced
);

  // ------------------------------------------------------------- constants
  // Window w starts reading at S0 + 16w + (w mod 4).  It is issued
  // ISSUE_LEAD steps earlier: the issue step registers the configuration,
  // the next step works out the segment position, and the step after that
  // registers the first read request.
  localparam int ROW_TILES      = TILES / 2;
  localparam int WINDOW_SPACING = WINDOW_STEPS / TILES;
  localparam int ISSUE_LEAD     = 3;
  localparam int ISSUE_PHASE    = S0 - ISSUE_LEAD;
  localparam int WINDOW_WORDS   = WINDOW_STEPS / WORD_SAMPLES;
  localparam int HEAD_WORDS     = HEAD_STEPS / WORD_SAMPLES;
  localparam int TAIL_WORD      = WINDOW_WORDS - HEAD_WORDS;
  localparam int STRIDE_WORDS   = KEPT_STEPS / WORD_SAMPLES;

  // ==================================================== step and window count
  logic                    control_clk;
  logic [6:0]              phase_q;
  logic [6:0]              next_phase;
  logic [31:0]             window_q;
  logic                    first_window_q;
  logic                    issue_q;
  logic                    issue_next;
  logic [2:0]              issue_tile;
  logic [TILES-1:0]        tile_active_q;
  logic [TILES-1:0]        tile_traced_q;

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign next_phase   = phase_q + 1'b1;
  assign issue_next   = next_phase[5:0] == 6'(ISSUE_PHASE + (WINDOW_SPACING + 1) * window_q[1:0]);
  assign issue_tile   = window_q[2:0];
  assign window_issue = step & issue_q;
  assign window_index = window_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      phase_q        <= '0;
      window_q       <= '0;
      first_window_q <= 1'b1;
      issue_q        <= 1'b0;
      tile_active_q  <= '0;
      tile_traced_q  <= '0;
    end else begin
      phase_q <= next_phase;
      issue_q <= issue_next;
      if (issue_q) begin
        window_q                  <= window_q + 1'b1;
        first_window_q            <= 1'b0;
        tile_active_q[issue_tile] <= 1'b1;
        tile_traced_q[issue_tile] <= tile_active_q[issue_tile];
      end
    end
  end

  assign tile_traced = tile_traced_q;

  // ============================================================== segments
  // A new configuration restarts the segment count only when it changes the
  // segment length to a value other than 0, so tap updates in a segmented
  // stream keep the segment grid that the equalizer follows.
  logic                    segment_clk;
  logic [SEGMENT_BITS-1:0] segment_length_q;
  logic [SEGMENT_BITS-1:0] cfg_length;
  logic                    segment_restart_q;
  logic                    segment_first_q;
  logic [2:0]              segment_tile_q;
  logic                    segment_pending_q;
  logic [SEGMENT_BITS-1:0] segment_position_q;
  logic [SEGMENT_BITS:0]   position_count;
  logic [SEGMENT_BITS-1:0] position;
  logic                    window_head;

  assign cfg_length = window_cfg[TAPS_BITS +: SEGMENT_BITS];

  mlse_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (window_issue),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_length_q  <= cfg_length;
    segment_restart_q <= first_window_q | (window_cfg_new & (|cfg_length) & (cfg_length != segment_length_q));
    segment_first_q   <= first_window_q;
    segment_tile_q    <= issue_tile;
  end

  // Position of the issued window in its segment.  With a length of 0 only
  // the first window after reset starts a segment.
  assign position_count = {1'b0, segment_position_q} + 1'b1;
  assign position       = (segment_restart_q || position_count >= {1'b0, segment_length_q}) ? '0 : position_count[SEGMENT_BITS-1:0];
  assign window_head    = (segment_length_q == '0) ? segment_first_q : (position == '0);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      segment_pending_q  <= 1'b0;
      segment_position_q <= '0;
    end else begin
      segment_pending_q <= issue_q;
      if (segment_pending_q)
        segment_position_q <= position;
    end
  end

  // ============================================================ tile state
  // Each tile keeps the first corner-turn word of its window and whether
  // the window starts a segment.  The tail of a window is zero when the
  // next window, on the next tile, starts a segment.
  logic [TILES-1:0][8:0] tile_base_q;
  logic [TILES-1:0]      tile_head_q;
  logic [8:0]            issue_base;

  assign issue_base = 9'(STRIDE_WORDS * window_q[5:0]) - 9'(HEAD_WORDS);

  // The stride is a whole number of bank rows, so every base ends in the
  // low bits of -HEAD_WORDS and only the upper bits are registered.
  localparam logic [2:0] BASE_LOW = 3'(-HEAD_WORDS);

  if (STRIDE_WORDS % 8 != 0) begin : g_stride_error
    $error("mlse_scheduler: STRIDE_WORDS must be a multiple of 8");
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic       base_clk;
    logic       head_clk;
    logic [8:3] base_q;
    logic       head_q;

    mlse_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (window_issue & (issue_tile == 3'(t))),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= issue_base[8:3];
    end

    mlse_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (step & segment_pending_q & (segment_tile_q == 3'(t))),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= window_head;
    end

    assign tile_base_q[t] = {base_q, BASE_LOW};
    assign tile_head_q[t] = head_q;
  end

  for (genvar h = 0; h < 2; h++) begin : g_row
    logic                 row_clk;
    logic [TAPS_BITS-1:0] taps_q;

    mlse_clock_gate u_taps_gate (
      .clk       (clk),
      .enable    (window_issue & (issue_tile[2] == 1'(h))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      taps_q <= window_cfg[TAPS_BITS-1:0];
    end

    assign row_taps[h] = taps_q;
  end

  // ========================================================= read requests
  // The requests of the next step are registered.  In step k the tiles
  // (k mod 4) and (k mod 4) + 4 read, one in each row.
  logic [1:0]       next_column;
  logic [1:0]       read_valid;
  logic [1:0]       read_first;
  logic [1:0]       read_zero;
  logic [1:0][2:0]  read_bank;
  logic [1:0][5:0]  read_address;

  assign next_column = next_phase[1:0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0] tile;
      logic [2:0] next_tile;
      logic [4:0] word_index;
      logic [8:0] word;
      logic       head;
      logic       tail;

      tile       = 3'(ROW_TILES * h) + 3'(next_column);
      next_tile  = tile + 1'b1;
      word_index = next_phase[6:2] - 5'(S0 / WORD_SAMPLES) - 5'(4 * next_column) - 5'(16 * h);
      word       = tile_base_q[tile] + 9'(word_index);
      head       = word_index < 5'(HEAD_WORDS);
      tail       = word_index >= 5'(TAIL_WORD);

      read_valid[h]   = tile_active_q[tile];
      read_first[h]   = word_index == '0;
      read_zero[h]    = (head & tile_head_q[tile]) | (tail & tile_head_q[next_tile]);
      read_bank[h]    = word[2:0] + word[5:3];
      read_address[h] = word[8:3];
    end
  end

  // ------------------------------------------------ request and strobe regs
  logic [1:0] row_read_q;
  logic [1:0] row_first_q;
  logic [1:0] row_load_q;
  logic [1:0] row_start_q;
  logic [1:0] row_load_next_q;
  logic [1:0] row_start_next_q;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      row_read_q       <= '0;
      row_first_q      <= '0;
      row_load_next_q  <= '0;
      row_start_next_q <= '0;
      row_load_q       <= '0;
      row_start_q      <= '0;
    end else begin
      row_read_q       <= read_valid;
      row_first_q      <= read_valid & read_first;
      row_load_next_q  <= row_read_q;
      row_start_next_q <= row_first_q;
      row_load_q       <= row_load_next_q;
      row_start_q      <= row_start_next_q;
    end
  end

  always_ff @(posedge control_clk) begin
    lane_zero    <= read_zero;
    lane_bank    <= read_bank;
    lane_address <= read_address;
  end

  assign lane_valid = row_read_q;

  // A word read in step k reaches its tile in step k + 2, when the column
  // that reads is two further on.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic column_match;

      column_match  = phase_q[1:0] - 2'd2 == 2'(t % ROW_TILES);
      tile_load[t]  = row_load_q[t / ROW_TILES] & column_match;
      tile_start[t] = row_start_q[t / ROW_TILES] & column_match;
    end
  end

endmodule
