# ============================================================================
# mlse_tile.sdc: tile clock, port budgets and derates
# ============================================================================
# Units are ps and fF. A mode file sets clk_period and scan_en_value first.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------- clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- test mode
# scan_en selects the mode: 0 leaves the chains idle, 1 shifts them.
set_case_analysis $scan_en_value [get_ports scan_en]

# -------------------------------------------------------- drivers and loads
# Every tile input, clk included, comes from a top-level register or
# repeater, taken as a mid-size buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# An output drives about 50 um of top-level wire and one repeater input.
set_load 10 [all_outputs]

# ------------------------------------------------------------- port budgets
# The top takes 65% of the period on its side of every port.
set top_share [expr {0.65 * $clk_period}]
set outside   [at_mean_arrival clk]

set_input_delay  {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0          [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0          [all_outputs]

# ---------------------------------------------------------------------- OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
