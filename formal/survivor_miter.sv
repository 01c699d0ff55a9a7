// ============================================================================
// survivor_miter.sv: survivor memory and traceback, original against mutant
// ============================================================================

module survivor_miter
  import mlse_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,
  input  logic                  srv_valid,
  input  logic                  srv_start,
  input  logic [ENTRY_BITS-1:0] srv_data,
  input  logic                  tile_traced,
  input  logic [1:0]            best_state
);

  // ================================================================== start
  // The invariants below are assumed until the first clock edge.  The
  // all-zero start meets them.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // ================================================================== copies
  // Scan shift is off in functional operation.
  logic                    original_read_valid;
  logic [6:0]              original_read_address;
  logic [2*ENTRY_BITS-1:0] original_read_data;
  logic [3:0]              original_symbol;
  logic                    original_symbol_valid;
  logic                    original_symbol_last;

  logic                    mutant_read_valid;
  logic [6:0]              mutant_read_address;
  logic [2*ENTRY_BITS-1:0] mutant_read_data;
  logic [3:0]              mutant_symbol;
  logic                    mutant_symbol_valid;
  logic                    mutant_symbol_last;

  mlse_survivor_memory u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .srv_valid    (srv_valid),
    .srv_start    (srv_start),
    .srv_data     (srv_data),
    .read_valid   (original_read_valid),
    .read_address (original_read_address),
    .read_data    (original_read_data)
  );

  mlse_traceback #(
    .TILE (TILE)
  ) u_original_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .tile_traced  (tile_traced),
    .entry_odd    (original_read_data[ENTRY_BITS +: ENTRY_BITS]),
    .entry_even   (original_read_data[0 +: ENTRY_BITS]),
    .best_state   (best_state),
    .read_valid   (original_read_valid),
    .read_address (original_read_address),
    .symbol       (original_symbol),
    .symbol_valid (original_symbol_valid),
    .symbol_last  (original_symbol_last)
  );

  mlse_survivor_memory_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .srv_valid    (srv_valid),
    .srv_start    (srv_start),
    .srv_data     (srv_data),
    .read_valid   (mutant_read_valid),
    .read_address (mutant_read_address),
    .read_data    (mutant_read_data)
  );

  mlse_traceback #(
    .TILE (TILE)
  ) u_mutant_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .tile_traced  (tile_traced),
    .entry_odd    (mutant_read_data[ENTRY_BITS +: ENTRY_BITS]),
    .entry_even   (mutant_read_data[0 +: ENTRY_BITS]),
    .best_state   (best_state),
    .read_valid   (mutant_read_valid),
    .read_address (mutant_read_address),
    .symbol       (mutant_symbol),
    .symbol_valid (mutant_symbol_valid),
    .symbol_last  (mutant_symbol_last)
  );

  // ================================================================ outputs
  always_comb begin
    port_symbol:       assert (mutant_symbol == original_symbol);
    port_symbol_valid: assert (mutant_symbol_valid == original_symbol_valid);
    port_symbol_last:  assert (mutant_symbol_last == original_symbol_last);
  end

  // ============================================================ invariants
  // Both copies hold the same state apart from the read register.  The
  // original loads it in the step after each read, the mutant in every
  // step, so the two agree whenever the traceback uses it.
  localparam int READ_LAST = WINDOW_STEPS - HEAD_STEPS - 2;

  logic [6:0]              offset;
  logic [6:0]              previous_offset;
  logic                    armed;
  logic                    deciding;
  logic                    settled;
  logic                    last_read;
  logic [2*ENTRY_BITS-1:0] macro_data;
  logic                    equal_state;
  logic                    invariant;

  assign offset          = u_original_traceback.offset_q;
  assign armed           = u_original_traceback.armed_q;
  assign previous_offset = offset - 7'd1;
  assign deciding        = armed && offset >= 7'd2 && offset <= 7'(READ_LAST + 3);
  assign settled         = armed && offset >= 7'd2 && (!offset[0] || offset > 7'(READ_LAST + 2));
  assign last_read       = armed && offset[0] && previous_offset <= 7'(READ_LAST);
  assign macro_data      = {u_original.u_regfile.macro_data[47:32], u_original.u_regfile.macro_data[15:0]};

  assign equal_state = u_mutant_traceback.offset_q       == u_original_traceback.offset_q
                    && u_mutant_traceback.armed_q        == u_original_traceback.armed_q
                    && u_mutant_traceback.half_q         == u_original_traceback.half_q
                    && u_mutant_traceback.symbol_valid_q == u_original_traceback.symbol_valid_q
                    && u_mutant_traceback.symbol_last_q  == u_original_traceback.symbol_last_q
                    && u_mutant_traceback.state_q        == u_original_traceback.state_q
                    && u_mutant_traceback.symbol         == u_original_traceback.symbol
                    && u_mutant.write_half_q             == u_original.write_half_q
                    && u_mutant.write_count_q            == u_original.write_count_q;

  assign invariant = equal_state
                  && u_original.read_last_q == last_read
                  && (!deciding || mutant_read_data == original_read_data)
                  && (!settled || original_read_data == macro_data)
                  && (!settled || mutant_read_data == macro_data);

  always_comb begin
    if (!started_q)
      assume (invariant);
    helper_invariant: assert (invariant);
  end

  // ================================================================= macros
  // The two register files get the same inputs in every cycle, which is
  // asserted, and start with the same contents.  Their read outputs are
  // therefore taken as equal, instead of comparing 128 words in each step.
  always_comb begin
    macro_inputs: assert (u_mutant.u_regfile.read_enable   == u_original.u_regfile.read_enable
                       && u_mutant.u_regfile.read_address  == u_original.u_regfile.read_address
                       && u_mutant.u_regfile.write_enable  == u_original.u_regfile.write_enable
                       && u_mutant.u_regfile.write_address == u_original.u_regfile.write_address
                       && u_mutant.u_regfile.write_data    == u_original.u_regfile.write_data
                       && u_mutant.u_regfile.write_mask    == u_original.u_regfile.write_mask);
    macro_outputs: assume (u_mutant.u_regfile.macro_data == u_original.u_regfile.macro_data);
  end

endmodule
