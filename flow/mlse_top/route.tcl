# ============================================================================
# route.tcl: top detailed route with its extracted repair
# ============================================================================

set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
open_database global_route

set block [ord::get_db_block]

# ------------------------------------------------------------------- route
set start [clock seconds]
detailed_route \
    -output_drc      $build_dir/detail_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1
utl::info FLW 370 "route: [detailed_route_num_drvs] violations after [expr {([clock seconds] - $start) / 60}] minutes"
if {![design_is_routed -verbose]} {
    utl::error FLW 371 "route: some nets are not routed"
}
global_connect
write_db $build_dir/detail_route.odb

# ------------------------------------------------------------------ repair
# Hold and electrical repair on the routed top's own extraction, in the
# session that routed it, so that the second detailed_route reroutes only
# the nets that the repair created or changed. In a new session the router
# took every net again (412,909 violations in run 07). The 5 ps hold margin
# covers the reroute of the changed nets, which moved the repaired paths by
# up to 7.4 ps when the whole top was rerouted in run 09.
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set signatures [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $signatures
}

proc read_extraction {name} {
    global build_dir corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
read_extraction route
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

set hold_margin 5
for {set round 1} {$round <= 3} {incr round} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    utl::info FLW 372 [format "route: round %d, hold %.1f ps, %d slew and %d capacitance violations" \
        $round $hold $slew $caps]
    if {$hold >= 0 && $slew == 0 && $caps == 0} {
        break
    }

    set before   [wire_signatures]
    set existing [llength [$block getInsts]]
    set locked   {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $hold_margin -verbose
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    set start [clock seconds]
    detailed_route \
        -output_drc      $build_dir/eco_drc_$round.rpt \
        -droute_end_iter 64 \
        -verbose         1
    set minutes [expr {([clock seconds] - $start) / 60.0}]

    set after   [wire_signatures]
    set changed 0
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            incr changed
        }
    }
    utl::info FLW 373 [format "route: round %d added %d cells; %d nets changed their wires;\
        reroute %.1f minutes, %d violations" $round [expr {[llength [$block getInsts]] - $existing}] \
        $changed $minutes [detailed_route_num_drvs]]
    if {![design_is_routed -verbose]} {
        utl::error FLW 374 "route: some nets are not routed after repair"
    }
    read_extraction route
}

global_connect
write_db $build_dir/eco.odb
