# ============================================================================
# views.tcl: routed tile abstract and one-corner timing model
# ============================================================================

source flow/common/setup.tcl
source flow/common/latency.tcl
source flow/common/model_checks.tcl

# With several corners loaded, every model gets the slow corner's
# clock-to-output, which hides hold at the top.
if {[llength $corners] != 1} {
    utl::error FLW 80 "views: load one corner, not $corners"
}
set suffix [dict get {slow ss typical tt fast ff} $corners]
set views  $build_dir/views
file mkdir $views

open_database final

# ------------------------------------------------------------- parasitics
# extract_parasitics does not annotate the timer: the extraction is written
# and read back. Without it the views of run 11 had no wire delay, and the
# tile's clock latency at FF read 99.8 ps for 111.7 on one register.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views_$suffix.spef
read_spef $build_dir/views_$suffix.spef

# ------------------------------------------------------------ constraints
# The constraints are read without set_driving_cell, which
# write_timing_model would fold into every arc (about 25 ps on the clock
# port). write_timing_model sets the derates aside: the top derates the
# model's output arcs, and flow/common/model_checks.tcl measures the input
# checks again with the derates.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/mlse_tile.func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# The top drives each tile's clk pin from a clock buffer beside it
# (flow/mlse_top/cts.tcl). The views take the edge that the top's tree
# delivered there at global route, worst tile, 16.1, 12.8 and 11.3 ps at
# SS, TT and FF; the top's stage timing reports it for every run ("tile"
# in its clock slew table). A faster edge at the pin reaches the registers
# earlier than the views assume: about 1 ps for 5 ps of edge.
set_input_transition [dict get {ss 16 tt 13 ff 11} $suffix] [get_ports clk]

# ------------------------------------------------------------------- views
set model $views/mlse_tile_$suffix.lib
write_timing_model -library_name mlse_tile_$suffix -cell_name mlse_tile $model
if {$suffix eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mlse_tile.lef
}

write_mean_latency clk $views/mlse_tile_$suffix.latency

# Last, since it unsets the derates. Setup binds at SS, where the model
# keeps each output's latest arrival. Hold binds at FF, and the TT and FF
# models give each output's earliest arrival and fastest edge at every
# load of its table; their setup from the tile then reads early by the
# outputs' spread, against more than 200 ps of setup slack at the top at
# TT and FF.
#
# The TT and FF outputs are then moved earlier by the most that the
# load-timed model still read above flat timing at the top (3.8 ps at FF,
# 4.6 ps at TT, specification section 10.3) and about 1 ps more for the
# hold repair's changes to the top, before the top's 0.95 early derate. The
# rest comes from the top's wire behind each output, which a lumped load at
# the port overstates, and from the faster edge that the top delivers at
# clk.
set early_margin [dict get {ss 0 tt 6 ff 5} $suffix]
set changes [derate_model_checks $model [expr {$suffix eq "ss" ? "max" : "min"}] \
    $build_dir/views_$suffix.spef $early_margin]
set report [open $build_dir/views_$suffix.checks w]
puts $report [format "%-20s %-6s %-13s %-5s %10s %10s" pin clock type edge model derated]
foreach change $changes {
    lassign $change arc old new
    puts $report [format "%-20s %-6s %-13s %-5s %10.2f %10.2f" {*}$arc $old $new]
}
close $report
utl::info FLW 81 "views: [llength $changes] checks and output arcs measured again"
