# ============================================================================
# mlse_top.sdc: top clocks, port budgets, crossings and derates
# ============================================================================
# Units are ps and fF. A mode file sets clk_period, hclk_period and
# test_value first.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------- clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------- hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ---------------------------------------------------------------- test mode
# scan_en and test_mode select the mode: both 0 in func, both 1 in shift.
set_case_analysis $test_value [get_ports scan_en]
# test_mode bypasses the core reset synchronizer only in test.
set_case_analysis $test_value [get_ports test_mode]

# -------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 2  [get_ports {smp_valid smp_data[*]}]
set_load 10 [get_ports {dec_valid dec_data[*]}]
set_load 4  [get_ports ahb_*]
set_load 4  [get_ports {scan_out[*]}]

# ---------------------------------------------------- samples and decisions
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 450 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max 510 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {dec_valid dec_data[*]}]

# ---------------------------------------------------------------- AHB-Lite
set fabric       [at_mean_arrival hclk]
set ahb_inputs   [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*]
                             ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready hresetn}]
set ahb_outputs  [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]

set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# -------------------------------------------------------------------- scan
# Chains 0 to 15 shift on clk and chain 16 on hclk. The test controller
# is given half the period on each side.
set core_inputs  {}
set core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

set_input_delay  {*}$core   -max [expr {0.5 * $clk_period}]  $core_inputs
set_input_delay  {*}$core   -min 0                           $core_inputs
set_output_delay {*}$core   -max [expr {0.5 * $clk_period}]  $core_outputs
set_output_delay {*}$core   -min 0                           $core_outputs
set_input_delay  {*}$fabric -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric -min 0                           [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0                           [get_ports {scan_out[16]}]

# ------------------------------------------------------------ core reset
# rst_n is asserted asynchronously and meets only the reset synchronizer
# (or, with test_mode 1, the core reset net). One core period bounds its
# delay, and hold is left to the synchronizer.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------- clk and hclk
# Taps, control and status cross as held data under a request and
# acknowledge handshake with two-flop synchronizers. One core period bounds
# every crossing, which keeps the data ahead of its request.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Hold between the clocks is meaningless, since their phase is arbitrary.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ---------------------------------------------------------------------- OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only, so they carry 10%.
set regfiles [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late  1.10 -cell_delay $regfiles
