# ============================================================================
# stage_timing.tcl: top slack, tile balance and clock slew
# ============================================================================

set ::env(FLOW_CORNERS) "slow typical fast"
source flow/mlse_top/views.tcl
foreach master $regfile_masters {
    dict lappend extra_libs typical $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
}
dict lappend extra_libs typical $tile_views/mlse_tile_tt.lib
source flow/common/setup.tcl
source flow/mlse_top/tile_ports.tcl
source flow/mlse_top/schedule.tcl

set stage      $::env(TIMING_STAGE)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
open_database $stage

# ------------------------------------------------------------- parasitics
# Extracted parasitics are read for each corner on its own, as at the tile.
set ::clock_tree_built 1
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/timing_$stage.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/mlse_top.$mode.sdc
} else {
    read_sdc constraints/mlse_top.$mode.sdc
    estimate_parasitics -$parasitics
}

# ------------------------------------------------------------------ slack
set negative {}
set report $build_dir/timing_${stage}_$mode.rpt
set out [open $report w]
puts $out "mlse_top, $stage.odb, mode $mode, $parasitics parasitics, propagated clocks (ps)"
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
    set scene   [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
    foreach {side figure} [list setup [lindex $figures 0] hold [lindex $figures 2]] {
        if {$figure < 0} {
            lappend negative "$side $figure ps at $corner"
        }
    }
}

# ------------------------------------------------------------ tile balance
# A tile's flops are clocked between its clk pin's arrival plus the model's
# min and max clock tree paths (rising edge). The tree (cts.tcl) brings
# their mean, the clk pin's arrival plus the tile's mean latency, to the
# mean of the top's port flops, those that launch into or capture from the
# tile (tile_ports.tcl). In shift, the top registers that feed a tile are
# the last top flops of its chains (scan_feeders in tile_ports.tcl), and
# most of them are gated: OpenSTA passes no clock through a clock gate
# whose SE pin is held at 1, while the gate passes it on silicon. Their
# arrivals are therefore taken with scan_en at 0, the tree's own, and the
# mode's case is set again for the rest of the report.
proc tile_insertion {lib} {
    set source [open $lib r]
    set text   [read $source]
    close $source
    set start [string first {pin("clk")} $text]
    set times {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)} $kind]
        set found   [regexp -start $start $pattern $text -> time]
        if {!$found} {
            utl::error FLW 361 "$lib: no $kind clock tree path on clk"
        }
        lappend times $time
    }
    return $times
}

if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}
set tree_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set flop_pins [dict create]
dict for {pin times} $tree_latencies {
    dict set flop_pins [string map {\\ ""} [get_full_name [$pin instance]]] $pin
}

proc names_of {objects} {
    return [lmap object $objects {string map {\\ ""} [get_full_name $object]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set feeders [expr {$mode eq "shift" ? "the last top flops of its scan chains" : "the top's port flops"}]
puts $out "\ntile balance: tile flops (clk pin + the tile's mean latency and the model's clock tree paths)"
puts $out "against $feeders, clocked by the tree"
puts $out [format "%-8s %-8s %9s %9s %9s %9s %6s %9s %9s %9s %7s" corner tile clk_pin tile_mean tile_min tile_max \
    flops top_mean top_min top_max offset]
set balance_worst [dict create]
foreach tile [lsort -dictionary [names_of [get_cells u_tile*]]] {
    set clock_pin [get_pins $tile/clk]
    set inst [[ord::get_db_block] findInst $tile]
    set port_flops [lmap name [expr {$mode eq "shift" ? [scan_feeders $inst] : [port_flops $inst]}] {
        expr {[dict exists $flop_pins $name] ? $name : [continue]}
    }]
    if {[llength $port_flops] == 0} {
        utl::error FLW 380 "tile balance: no clocked register feeds $tile in $mode"
    }

    set vertex [lindex [$clock_pin vertices] 0]
    set at_pin [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    foreach corner $corners {
        set suffix    [dict get {slow ss typical tt fast ff} $corner]
        lassign [tile_insertion $tile_views/mlse_tile_$suffix.lib] first last
        set latency_file [open $tile_views/mlse_tile_$suffix.latency]
        set latency  [expr {[string trim [read $latency_file]] * 1000.0}]
        close $latency_file
        set pin_time [sta::time_sta_ui [dict get $at_pin $corner]]
        set times    [lmap name $port_flops {sta::time_sta_ui [dict get $tree_latencies [dict get $flop_pins $name] $corner]}]
        set top_mean [mean $times]
        set offset   [expr {$pin_time + $latency - $top_mean}]
        puts $out [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f %6d %9.1f %9.1f %9.1f %7.1f" $corner $tile $pin_time \
            [expr {$pin_time + $latency}] [expr {$pin_time + $first}] [expr {$pin_time + $last}] [llength $times] \
            $top_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $offset]
        if {![dict exists $balance_worst $corner] || abs($offset) > abs([dict get $balance_worst $corner])} {
            dict set balance_worst $corner $offset
        }
    }
}
foreach corner $corners {
    puts $out [format "%-8s largest offset of a tile's mean flop from the mean of %s %.1f ps" $corner $feeders \
        [dict get $balance_worst $corner]]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
} else {
    set latencies $tree_latencies
}

# ------------------------------------------------------------- clock tree
# The skew is taken over the flops of the balanced groups. Those of the
# early groups (schedule.tcl) and the scan chains' lock-up latches, which
# open on the falling edge, are given against the balanced mean. The spare
# flops hang on buffers of their own outside every group and are left out.
set advance   [scheduled_groups]
set by_corner {}
set early     {}
dict for {pin times} $latencies {
    if {[string match spare_* [get_full_name [$pin instance]]]} {
        continue
    }
    set group [clock_group [sta::sta_to_db_pin $pin]]
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq "fall"} {
        set kind latches
    } elseif {[dict exists $advance $group]} {
        set kind early[dict get $advance $group]
    } else {
        set kind balanced
    }
    dict for {corner time} $times {
        dict lappend by_corner $kind,$corner [sta::time_sta_ui $time]
    }
    dict incr early $kind
}
puts $out "\nclk at [dict size $latencies] top register clock pins"
puts $out [format "%-8s %-10s %6s %10s %10s %10s %10s %12s" corner registers count mean_delay min_delay max_delay skew \
    from_balanced]
foreach corner $corners {
    set balanced [mean [dict get $by_corner balanced,$corner]]
    foreach kind [lsort [dict keys $early]] {
        set times [dict get $by_corner $kind,$corner]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        puts $out [format "%-8s %-10s %6d %10.1f %10.1f %10.1f %10.1f %12.1f" $corner $kind [dict get $early $kind] \
            [mean $times] $low $high [expr {$high - $low}] [expr {[mean $times] - $balanced}]]
    }
}

# Sinks are register, gate and macro clock pins, and tree pins the inputs
# of the tree's own buffers.
set worst [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set cell   [get_property [$pin instance] ref_name]
    set kind   [expr {[get_property $pin is_register_clock] || [string match ICG* $cell]
        || $cell in [concat $regfile_masters mlse_tile] ? "sink" : "tree"}]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
            if {![dict exists $worst $corner,$kind] || $slew > [lindex [dict get $worst $corner,$kind] 0]} {
                dict set worst $corner,$kind [list $slew [get_full_name $pin]]
            }
            # The tile views assume a rising edge at clk (views.tcl).
            if {$cell eq "mlse_tile" && $edge eq "rise"
                    && (![dict exists $worst $corner,tile] || $slew > [lindex [dict get $worst $corner,tile] 0])} {
                dict set worst $corner,tile [list $slew [get_full_name $pin]]
            }
        }
    }
}
puts $out "\nclock slew, worst pin"
puts $out [format "%-8s %-5s %8s  %s" corner pins slew pin]
foreach corner $corners {
    foreach kind {sink tree tile} {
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

puts [exec cat $report | sed -n {1,/^Startpoint/p}]

if {$::env(SLACK_CHECK) && [llength $negative] > 0} {
    utl::error FLW 362 "negative slack after repair: [join $negative {, }]"
}
