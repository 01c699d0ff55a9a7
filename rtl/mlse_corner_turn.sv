// ============================================================================
// mlse_corner_turn.sv: eight-bank sample store with read lanes
// ============================================================================

module mlse_corner_turn
  import mlse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                step,
  input  logic                                step_first,
  input  logic [GROUP_SAMPLES*JOINT_BITS-1:0] step_data,
  input  logic [1:0]                          lane_valid,
  input  logic [1:0]                          lane_zero,
  input  logic [1:0][2:0]                     lane_bank,
  input  logic [1:0][5:0]                     lane_address,
  output logic [1:0][WORD_BITS-1:0]           lane_data
);

  localparam int BANKS          = 8;
  localparam int LANES          = 2;
  localparam int WORDS_PER_STEP = GROUP_SAMPLES / WORD_SAMPLES;

  // ========================================================== write schedule
  // Step 2q writes words 3q to 3q+2.  Word i lies in bank (i + i/8) mod 8
  // at address (i/8) mod 64.  The bank numbers are worked out a write ahead.
  logic                                write_clk;
  logic [8:0]                          write_word_q;
  logic [WORDS_PER_STEP-1:0][2:0]      write_bank_q;
  logic [WORDS_PER_STEP-1:0][2:0]      next_bank;
  logic [WORDS_PER_STEP-1:0][5:0]      write_row;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][5:0]               bank_write_address;
  logic [BANKS-1:0][63:0]              bank_write_data;

  mlse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (step_first | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_word_q <= '0;
      write_bank_q <= {3'd2, 3'd1, 3'd0};
    end else begin
      write_word_q <= write_word_q + 9'(WORDS_PER_STEP);
      write_bank_q <= next_bank;
    end
  end

  always_comb begin
    for (int x = 0; x < WORDS_PER_STEP; x++) begin
      logic [8:0] word;
      logic [8:0] next_word;

      word         = write_word_q + 9'(x);
      next_word    = word + 9'(WORDS_PER_STEP);
      next_bank[x] = next_word[2:0] + next_word[5:3];
      write_row[x] = word[8:3];
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_write[b]         = 1'b0;
      bank_write_address[b] = '0;
      bank_write_data[b]    = '0;
      for (int x = 0; x < WORDS_PER_STEP; x++) begin
        if (write_bank_q[x] == 3'(b)) begin
          bank_write[b]         = 1'b1;
          bank_write_address[b] = bank_write_address[b] | write_row[x];
          bank_write_data[b]    = bank_write_data[b] | 64'(step_data[WORD_BITS*x +: WORD_BITS]);
        end
      end
    end
  end

  // =========================================================== read lanes
  // Lane h serves tile row h.  The selects follow the read by two steps:
  // the bank register captures in the step after the read and the lane
  // multiplexer uses it in the step after that.
  logic                        control_clk;
  logic [LANES-1:0][BANKS-1:0] lane_select;
  logic [LANES-1:0][BANKS-1:0] lane_select_read_q;
  logic [LANES-1:0][BANKS-1:0] lane_select_data_q;
  logic [BANKS-1:0]            bank_read;
  logic [BANKS-1:0][5:0]       bank_read_address;
  logic [BANKS-1:0]            bank_captured;
  logic [BANKS-1:0][63:0]      bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_select
    logic [LANES-1:0]      lane_hit;
    logic [LANES-1:0]      lane_held;
    logic [LANES-1:0][5:0] lane_row;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_hit[l]       = lane_valid[l] & !lane_zero[l] & (lane_bank[l] == 3'(b));
      assign lane_held[l]      = lane_select_read_q[l][b];
      assign lane_row[l]       = lane_hit[l] ? lane_address[l] : 6'd0;
      assign lane_select[l][b] = lane_hit[l];
    end

    assign bank_read[b]         = |lane_hit;
    assign bank_read_address[b] = lane_row[0] | lane_row[1];
    assign bank_captured[b]     = |lane_held;
  end

  mlse_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      lane_select_read_q <= '0;
      lane_select_data_q <= '0;
    end else begin
      lane_select_read_q <= lane_select;
      lane_select_data_q <= lane_select_read_q;
    end
  end

  // ================================================================= banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mlse_regfile_64x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (step & bank_read[b]),
      .read_address  (bank_read_address[b]),
      .read_capture  (step & bank_captured[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (step_first & bank_write[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .write_mask    ('1)
    );
  end

  // ---------------------------------------------------------- lane multiplex
  // A zero word has no select bit set and leaves the lane at zero.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_data
    logic [BANKS-1:0][WORD_BITS-1:0] bank_word;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_word[b] = lane_select_data_q[l][b] ? bank_read_data[b][WORD_BITS-1:0] : '0;
    end

    assign lane_data[l] = bank_word[0] | bank_word[1] | bank_word[2] | bank_word[3]
                        | bank_word[4] | bank_word[5] | bank_word[6] | bank_word[7];
  end

  // ============================================================ assertions
`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because every register
  // holds an arbitrary value before it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
    if (checks_on && rst_n && step_first) begin
      for (int x = 0; x < WORDS_PER_STEP; x++) begin
        for (int y = x + 1; y < WORDS_PER_STEP; y++) begin
          assert (write_bank_q[x] != write_bank_q[y]);
        end
      end
    end
    if (checks_on && rst_n && step) begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = l + 1; m < LANES; m++) begin
          assert (!(lane_valid[l] && lane_valid[m] && lane_bank[l] == lane_bank[m]));
        end
      end
    end
  end
`endif

endmodule
