// ============================================================================
// mlse_reorder.sv: decision packing and stream-order read-out
// ============================================================================

module mlse_reorder
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       step,
  input  logic                       step_first,
  input  logic [TILES-1:0][3:0]      symbol,
  input  logic [TILES-1:0]           symbol_valid,
  input  logic [TILES-1:0]           symbol_last,
  output logic                       group_valid,
  output logic [4*GROUP_SAMPLES-1:0] group_data
);

  // ------------------------------------------------------------- constants
  // The last symbol of the k-th word that tile i completes in window w
  // reaches this unit at step WRITE_OFFSET + 16 (w + k) + 2i - (i mod 4).
  // The word is written in the next step.  Group g is read in step
  // 2 (g + D_OUT), the first step of accepted cycle g + D_OUT.
  localparam int BANKS         = 4;
  localparam int WORD_SYMBOLS  = 16;
  localparam int WINDOW_WORDS  = KEPT_STEPS / WORD_SYMBOLS;
  localparam int DECIDE_LAG    = 2;
  localparam int WRITE_OFFSET  = S0 + WINDOW_STEPS + TB_BASE + HEAD_STEPS + WORD_SYMBOLS - 1 + DECIDE_LAG + 1;
  localparam int OUTPUT_START  = 2 * D_OUT - 1 - WRITE_OFFSET;

  // ========================================================== step counter
  // The count runs WRITE_OFFSET behind the step number, modulo 2048.
  logic        control_clk;
  logic [10:0] step_count_q;
  logic        output_on_q;

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      step_count_q <= 11'(-WRITE_OFFSET);
      output_on_q  <= 1'b0;
    end else begin
      step_count_q <= step_count_q + 1'b1;
      if (step_count_q == 11'(OUTPUT_START))
        output_on_q <= 1'b1;
    end
  end

  // ================================================================ packing
  logic [TILES-1:0][4*WORD_SYMBOLS-5:0] pack_q;

  for (genvar u = 0; u < TILES; u++) begin : g_pack
    logic                      pack_clk;
    logic [4*WORD_SYMBOLS-5:0] symbols_q;

    mlse_clock_gate u_pack_gate (
      .clk       (clk),
      .enable    (step & symbol_valid[u]),
      .scan_en   (scan_en),
      .gated_clk (pack_clk)
    );

    // Symbols arrive from the highest sample down, so the first one ends in
    // the top nibble.
    always_ff @(posedge pack_clk) begin
      symbols_q <= {symbols_q[4*WORD_SYMBOLS-9:0], symbol[u]};
    end

    assign pack_q[u] = symbols_q;
  end

  // ----------------------------------------------------------- word address
  // Only tile {slot[3], slot[1:0]} can complete a word in this step.  From
  // Q = w + k and the tile follow k = (Q - i) mod 8 and the stream word
  // 6w + 5 - k = 6Q + 5 - 7k.
  logic [3:0] slot;
  logic [6:0] slot_sum;
  logic [2:0] slot_tile;
  logic [2:0] slot_word;
  logic [7:0] slot_stream_word;

  assign slot             = step_count_q[3:0];
  assign slot_sum         = step_count_q[10:4];
  assign slot_tile        = {slot[3], slot[1:0]};
  assign slot_word        = slot_sum[2:0] - slot_tile;
  assign slot_stream_word = 8'(6 * slot_sum) + 8'(WINDOW_WORDS - 1) - 8'(7 * slot_word);

  // ------------------------------------------------------------- word write
  logic                        write_clk;
  logic                        write_valid_q;
  logic [1:0]                  write_bank_q;
  logic [5:0]                  write_row_q;
  logic [4*WORD_SYMBOLS-1:0]   write_data_q;
  logic [4*WORD_SYMBOLS-1:0]   complete_word;

  always_comb begin
    complete_word = '0;
    for (int u = 0; u < TILES; u++) begin
      complete_word = complete_word | (symbol_last[u] ? {pack_q[u], symbol[u]} : '0);
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= |symbol_last;
  end

  mlse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (step & (|symbol_last)),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= slot_stream_word[1:0];
    write_row_q  <= slot_stream_word[7:2];
    write_data_q <= complete_word;
  end

  // ============================================================ read order
  // Group g takes samples 12g to 12g+11, which start at nibble 12g mod 16
  // of word 3g/4 and reach into the next word for g mod 4 = 1 or 2.
  logic       read_clk;
  logic [7:0] read_word_q;
  logic [1:0] read_phase_q;
  logic [7:0] next_word;
  logic       read_now;
  logic       two_words;

  assign read_now  = step_first & output_on_q;
  assign next_word = read_word_q + 1'b1;
  assign two_words = read_phase_q == 2'd1 || read_phase_q == 2'd2;

  mlse_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_now | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_word_q  <= '0;
      read_phase_q <= '0;
    end else begin
      read_word_q  <= (read_phase_q == 2'd0) ? read_word_q : next_word;
      read_phase_q <= read_phase_q + 1'b1;
    end
  end

  // ----------------------------------------------------- output pipeline
  // From the read on, the path runs in cycles, not steps, so that every
  // group leaves a fixed number of cycles after its accepted cycle.
  logic [BANKS-1:0]                          bank_read;
  logic [BANKS-1:0][5:0]                     bank_read_address;
  logic [BANKS-1:0]                          bank_read_q;
  logic [BANKS-1:0][4*WORD_SYMBOLS-1:0]      bank_read_data;
  logic                                      read_issued_q;
  logic                                      read_loaded_q;
  logic                                      issued_clk;
  logic                                      loaded_clk;
  logic [3:0]                                select_issued_q;
  logic [3:0]                                select_loaded_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b]         = read_now & ((read_word_q[1:0] == 2'(b)) | (two_words & (next_word[1:0] == 2'(b))));
      bank_read_address[b] = (read_word_q[1:0] == 2'(b)) ? read_word_q[7:2] : next_word[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q   <= '0;
      read_issued_q <= 1'b0;
      read_loaded_q <= 1'b0;
    end else begin
      bank_read_q   <= bank_read;
      read_issued_q <= read_now;
      read_loaded_q <= read_issued_q;
    end
  end

  mlse_clock_gate u_issued_gate (
    .clk       (clk),
    .enable    (read_now),
    .scan_en   (scan_en),
    .gated_clk (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    select_issued_q <= {read_phase_q, read_word_q[1:0]};
  end

  mlse_clock_gate u_loaded_gate (
    .clk       (clk),
    .enable    (read_issued_q),
    .scan_en   (scan_en),
    .gated_clk (loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    select_loaded_q <= select_issued_q;
  end

  // ================================================================= banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mlse_regfile_64x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (bank_read[b]),
      .read_address  (bank_read_address[b]),
      .read_capture  (bank_read_q[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (step & write_valid_q & (write_bank_q == 2'(b))),
      .write_address (write_row_q),
      .write_data    (write_data_q),
      .write_mask    ('1)
    );
  end

  // -------------------------------------------------------- group assembly
  logic [1:0]                first_bank;
  logic [1:0]                group_phase;
  logic [4*WORD_SYMBOLS-1:0] first_data;
  logic [4*WORD_SYMBOLS-1:0] second_data;

  assign first_bank  = select_loaded_q[1:0];
  assign group_phase = select_loaded_q[3:2];
  assign first_data  = bank_read_data[first_bank];
  assign second_data = bank_read_data[first_bank + 1'b1];

  always_comb begin
    case (group_phase)
      2'd0:    group_data = first_data[47:0];
      2'd1:    group_data = {second_data[31:0], first_data[63:48]};
      2'd2:    group_data = {second_data[15:0], first_data[63:32]};
      default: group_data = first_data[63:16];
    endcase
  end

  assign group_valid = read_loaded_q;

  // ============================================================ assertions
`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because every register
  // holds an arbitrary value before it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (checks_on && rst_n && step) begin
      for (int u = 0; u < TILES; u++) begin
        if (symbol_last[u]) begin
          assert (3'(u) == slot_tile && !slot[2] && slot_word < 3'(WINDOW_WORDS));
          for (int v = u + 1; v < TILES; v++) begin
            assert (!symbol_last[v]);
          end
        end
      end
      if (write_valid_q) begin
        assert (!(bank_read[write_bank_q] && bank_read_address[write_bank_q] == write_row_q));
      end
    end
  end
`endif

endmodule
