# ============================================================================
# handoff_top.tcl: top timing model and abstract for integration
# ============================================================================

source flow/mlse_top/setup.tcl
source flow/common/model_checks.tcl

# With several corners loaded, every model gets the slow corner's
# clock-to-output.
if {[llength $corners] != 1} {
    utl::error FLW 401 "handoff: load one corner, not $corners"
}
set suffix  [dict get {slow ss typical tt fast ff} $corners]
set handoff $::env(HANDOFF_DIR)

open_database final

# --------------------------------------------------------------- parasitics
# The extraction that sign-off reads, not a new one.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# -------------------------------------------------------------- constraints
# Read without set_driving_cell, which write_timing_model would fold into
# every arc.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/mlse_top.func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# ------------------------------------------------------------ timing model
set model $handoff/liberty/mlse_top_$suffix.lib
write_timing_model -library_name mlse_top_$suffix -cell_name mlse_top $model
# write_timing_model sets the derates aside while it measures the input
# checks, and gives each output its latest arrival: the checks are
# measured again with the derates, and the FF model gives each output its
# earliest arrival at every load of its table, timed on the session's own
# extraction (flow/common/model_checks.tcl).
set changes [derate_model_checks $model [expr {$suffix eq "ss" ? "max" : "min"}] $::env(HANDOFF_SPEF)]
utl::info FLW 402 "handoff: [llength $changes] checks and output arcs measured again"

set source [open $model r]
set text   [read $source]
close $source
set target [open $model w]
puts $target "/*"
puts $target " * mlse_top at [string toupper $suffix] in func mode, from the routed top and the sign-off"
puts $target " * extraction. The fakeregfile macros have a typical view only, which stands"
puts $target " * in at this corner with the SDC's 10% derate, so every arc through a"
puts $target " * register file is an estimate."
puts $target " */"
puts -nonewline $target $text
close $target

# ----------------------------------------------------------------- abstract
# Written once, at the slow corner. The script that runs this session keeps
# the obstructions of M1 to M8 and the M9 power pins.
if {$suffix eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff/lef/mlse_top.abstract.lef
}
