# ============================================================================
# route.tcl: top detailed route with its extracted repair
# ============================================================================

set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
source flow/mlse_top/hold.tcl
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
# Extraction drops the router's patches from every wire, so each routed
# state is written before it is extracted.
global_connect
write_db $build_dir/detail_route.odb
write_db $build_dir/eco.odb

# ------------------------------------------------------------------ repair
# Hold and electrical repair on the routed top's own extraction, in the
# session that routed it, so that the second detailed_route starts from the
# routed wires. In a new session the router took every net again (412,909
# violations in run 07). The second route still revisits every region, so
# the result is extracted and timed again until it holds. A round runs
# only while hold is negative, since the tile's models read hold no better
# than flat timing at any pin (scripts/model_hold.tcl). It repairs to 10 ps
# for the rerouted wires: a path repaired to 10 ps read 0.1 ps after the
# reroute in run 15.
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
set routed [wire_signatures]
read_extraction route
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

set hold_floor  0
set hold_margin 10
for {set round 1} {$round <= 3} {incr round} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    utl::info FLW 372 [format "route: round %d, hold %.1f ps, %d slew and %d capacitance violations" \
        $round $hold $slew $caps]
    if {$hold >= $hold_floor && $slew == 0 && $caps == 0} {
        break
    }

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
    repair_hold_top -hold_margin $hold_margin -verbose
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

    # Nets whose wires differ from the first route's, with its patches
    set changed 0
    dict for {name signature} [wire_signatures] {
        if {![dict exists $routed $name] || [dict get $routed $name] ne $signature} {
            incr changed
        }
    }
    utl::info FLW 373 [format "route: round %d added %d cells; %d of %d nets changed their wires;\
        reroute %.1f minutes, %d violations" $round [expr {[llength [$block getInsts]] - $existing}] \
        $changed [dict size $routed] $minutes [detailed_route_num_drvs]]
    if {![design_is_routed -verbose]} {
        utl::error FLW 374 "route: some nets are not routed after repair"
    }
    global_connect
    write_db $build_dir/eco.odb
    read_extraction route
}
