# ============================================================================
# tile_views.tcl: mlse_tile abstract and one-corner timing model
# ============================================================================

set with_tile 0
source flow/mlse_top/views.tcl
source flow/common/setup.tcl
source flow/common/latency.tcl

if {[llength $corners] != 1} {
    utl::error FLW 301 "write the tile views with one corner loaded, not $corners"
}
set suffix [dict get {slow ss typical tt fast ff} $corners]
file mkdir $tile_views

read_db $::env(TILE_DB)
design_ready

# The tile constraints are read without set_driving_cell, which
# write_timing_model would otherwise fold into every arc (about 25 ps).
# Its derates stay in, so the top counts the 5% twice on the tile's output
# arcs, which errs on the slow side.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/mlse_tile.func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

estimate_parasitics -placement

# -------------------------------------------------------------------- views
if {$suffix eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $tile_views/mlse_tile.lef
}
set view $tile_views/mlse_tile_$suffix.lib
write_timing_model -library_name mlse_tile_$suffix -cell_name mlse_tile $view

# Before the tile has a clock tree, its clock gates drive their registers
# unbuffered, and the model's clock tree path reaches about 2.3 ns. The top,
# timed with ideal clocks, then moves every tile output about 2 ns early.
# Such a view is written without its clock tree paths.
set clock_tree 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set clock_tree 1
        break
    }
}
if {!$clock_tree} {
    set source [open $view r]
    set lines  [split [read $source] \n]
    close $source
    set kept  {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
                lappend kept {*}$group
            }
            continue
        }
        lappend kept $line
    }
    set target [open $view w]
    puts -nonewline $target [join $kept \n]
    close $target
    utl::warn FLW 302 "$view: no clock tree in the tile, clock tree paths left out"
}

write_mean_latency clk $tile_views/mlse_tile_$suffix.latency
