// ============================================================================
// mlse_tile_feed.sv: repeater stages from the spine to one tile
// ============================================================================

module mlse_tile_feed
  import mlse_pkg::*;
#(
  parameter int STAGES = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 step,
  input  logic                 load,
  input  logic                 start,
  input  logic [WORD_BITS-1:0] data,
  input  logic [TAPS_BITS-1:0] taps,
  output logic                 tile_rst_n,
  output logic                 smp_step,
  output logic                 smp_load,
  output logic                 smp_start,
  output logic [WORD_BITS-1:0] smp_data,
  output logic [TAPS_BITS-1:0] cfg_taps
);

  // ------------------------------------------------------------ tile reset
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // ------------------------------------------------------- repeater stages
  // The stages run in every cycle and carry the qualifier with the data.
  // Data and taps are clocked only when they carry a word or a window start,
  // because the tile ignores them otherwise.
  wire [STAGES:0]                 stage_step;
  wire [STAGES:0]                 stage_load;
  wire [STAGES:0]                 stage_start;
  wire [STAGES:0][WORD_BITS-1:0]  stage_data;
  wire [STAGES:0][TAPS_BITS-1:0]  stage_taps;

  assign stage_step[0]  = step;
  assign stage_load[0]  = load;
  assign stage_start[0] = start;
  assign stage_data[0]  = data;
  assign stage_taps[0]  = taps;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                 data_clk;
    logic                 taps_clk;
    logic                 step_q;
    logic                 load_q;
    logic                 start_q;
    logic [WORD_BITS-1:0] data_q;
    logic [TAPS_BITS-1:0] taps_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_q  <= 1'b0;
        load_q  <= 1'b0;
        start_q <= 1'b0;
      end else begin
        step_q  <= stage_step[s];
        load_q  <= stage_load[s];
        start_q <= stage_start[s];
      end
    end

    mlse_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (stage_step[s] & stage_load[s]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= stage_data[s];
    end

    mlse_clock_gate u_taps_gate (
      .clk       (clk),
      .enable    (stage_step[s] & stage_start[s]),
      .scan_en   (scan_en),
      .gated_clk (taps_clk)
    );

    always_ff @(posedge taps_clk) begin
      taps_q <= stage_taps[s];
    end

    assign stage_step[s+1]  = step_q;
    assign stage_load[s+1]  = load_q;
    assign stage_start[s+1] = start_q;
    assign stage_data[s+1]  = data_q;
    assign stage_taps[s+1]  = taps_q;
  end

  assign smp_step  = stage_step[STAGES];
  assign smp_load  = stage_load[STAGES];
  assign smp_start = stage_start[STAGES];
  assign smp_data  = stage_data[STAGES];
  assign cfg_taps  = stage_taps[STAGES];

endmodule
