# ============================================================================
# views.tcl: routed tile abstract and one-corner timing model
# ============================================================================

source flow/common/setup.tcl
source flow/common/latency.tcl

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------ constraints
# The constraints are read without set_driving_cell, which
# write_timing_model would fold into every arc (about 25 ps on the clock
# port). The derates stay in, so the top counts 5% twice on the tile's
# output arcs, which is pessimistic for both setup and hold.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/mlse_tile.func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# ------------------------------------------------------------------- views
write_timing_model -library_name mlse_tile_$suffix -cell_name mlse_tile $views/mlse_tile_$suffix.lib
if {$suffix eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mlse_tile.lef
}

write_mean_latency clk $views/mlse_tile_$suffix.latency
