# ============================================================================
# stage_timing.tcl: tile slack and clock tree by corner
# ============================================================================

set ::env(FLOW_CORNERS) "slow typical fast"
source flow/common/setup.tcl

set stage      $::env(TIMING_STAGE)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
open_database $stage

# ------------------------------------------------------------- parasitics
# Extracted parasitics are read for each corner on its own. ASAP7 has one
# set of extraction rules, and one SPEF read for all corners left the fast
# corner's hold off by several ps.
set ::clock_tree_built 1
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/timing_$stage.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/mlse_tile.$mode.sdc
} else {
    read_sdc constraints/mlse_tile.$mode.sdc
    estimate_parasitics -$parasitics
}

# ------------------------------------------------------------------ slack
set report $build_dir/timing_${stage}_$mode.rpt
set out [open $report w]
puts $out "mlse_tile, $stage.odb, mode $mode, $parasitics parasitics, propagated clocks (ps)"
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
    set scene   [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
}

# ------------------------------------------------------------- clock tree
# Insertion delay and skew are taken over the registers' clock pins, each
# pin at the mean of its early and late arrival.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set by_corner {}
dict for {pin times} $latencies {
    dict for {corner time} $times {
        dict lappend by_corner $corner [sta::time_sta_ui $time]
    }
}
puts $out "\nclk at [dict size $latencies] register clock pins"
puts $out [format "%-8s %10s %10s %10s %10s" corner mean_delay min_delay max_delay skew]
foreach corner $corners {
    set times [dict get $by_corner $corner]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner $mean $low $high [expr {$high - $low}]]
}

# Slew at every pin of the clock network, split into the sinks (register and
# gate clock pins) and the tree's own buffer inputs.
set worst [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set kind   [expr {[get_property $pin is_register_clock] || [string match ICG* [get_property [$pin instance] ref_name]] ? "sink" : "tree"}]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
            if {![dict exists $worst $corner,$kind] || $slew > [lindex [dict get $worst $corner,$kind] 0]} {
                dict set worst $corner,$kind [list $slew [get_full_name $pin]]
            }
        }
    }
}
puts $out "\nclock slew, worst pin"
puts $out [format "%-8s %-5s %8s  %s" corner pins slew pin]
foreach corner $corners {
    foreach kind {sink tree} {
        if {[dict exists $worst $corner,$kind]} {
            lassign [dict get $worst $corner,$kind] slew name
            puts $out [format "%-8s %-5s %8.1f  %s" $corner $kind $slew $name]
        }
    }
}
close $out

# ------------------------------------------------------------------ paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec head -14 $report]
