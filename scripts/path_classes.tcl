# ============================================================================
# path_classes.tcl: tile setup slack by path class at SS
# ============================================================================
# Run from the project's root in OpenROAD on a routed tile, with the core
# period of the grade to be judged:
#   env MLSE_CLK_PERIOD=1066.7 DATABASE=build/mlse_tile/final.odb \
#       SPEF=build/signoff/mlse_tile/parasitics/SS.spef REPORT=build/path_classes.rpt \
#       openroad -no_init -exit -threads 4 scripts/path_classes.tcl

set ::env(FLOW_CORNERS) slow
set ::env(BUILD_DIR)    [file dirname $::env(DATABASE)]
source flow/common/setup.tcl

proc fail {message} {
    puts stderr "path_classes: $message"
    exit 1
}

foreach name {DATABASE SPEF REPORT MLSE_CLK_PERIOD} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

read_db $::env(DATABASE)
design_ready
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/mlse_tile.func.sdc

# ----------------------------------------------------------------- classes
# A path belongs to the first class whose start and end patterns match the
# names of its launching and capturing registers or ports.
set classes {
    branch_minimum   {u_engine\d+\.error_[ab]_q}                          {u_engine\d+\.bm_min_q}
    add_compare      {u_engine\d+\.(survivor_pick_q|path_metric_q|window_first_q|bm_min_q)}
                     {u_engine\d+\.(survivor_pick_q|path_metric_q|survivor_entry)}
    error            {u_engine\d+\.sample_q|u_levels\.level_}             {u_engine\d+\.error_[ab]_q}
    sample_select    {u_engine\d+\.word_q}                                {u_engine\d+\.sample_q}
    level_sums       {^taps_q}                                            {u_levels\.}
    level_table      {u_levels\.}                                         {u_levels\.level_}
    best_state       {u_engine\d+\.path_metric_q}                         {u_engine\d+\.best_state}
    input_port       {^[^/]+$}                                            {.}
    output_port      {.}                                                  {^[^/]+$}
    control          {.}                                                  {.}
}

proc path_class {start end} {
    global classes
    foreach {name start_pattern end_pattern} $classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            return $name
        }
    }
    return none
}

# ------------------------------------------------------------------- paths
# The worst path to each endpoint.
set worst  [dict create]
set failed [dict create]
set total  [dict create]
set period [get_property [get_clocks clk] period]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
    if {$slack < 0} {
        dict incr failed $class
        dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
    }
}
if {[dict size $worst] == 0} {
    fail "no timing path was found"
}

set out [open $::env(REPORT) w]
puts $out "mlse_tile setup at SS by path class, clk period [format %.1f $period] ps"
puts $out "database $::env(DATABASE), parasitics $::env(SPEF)"
puts $out ""
puts $out [format "%-16s %10s %8s %10s  %s" class slack_ps failing tns_ps "worst path"]
foreach {class slack} [lsort -stride 2 -index 1 -real [concat {*}[dict map {class row} $worst {lindex $row 0}]]] {
    lassign [dict get $worst $class] slack start end
    set count [expr {[dict exists $failed $class] ? [dict get $failed $class] : 0}]
    set sum   [expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}]
    puts $out [format "%-16s %10.1f %8d %10.1f  %s -> %s" $class $slack $count $sum $start $end]
}
close $out
puts [exec cat $::env(REPORT)]
