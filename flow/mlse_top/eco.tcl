# ============================================================================
# eco.tcl: hold repair of the routed top on extracted parasitics
# ============================================================================

set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
open_database detail_route

# ------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/eco.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------ repair
# The routed cells are locked, so that only the new hold buffers move in
# legalization. A hold margin of 5 ps covers the difference between this
# extraction and sign-off's.
set block    [ord::get_db_block]
set existing [dict create]
set locked   {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -verbose
report_worst_slack -min
detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- reroute
# A detailed route of a routed database, in a session of its own, rerouted
# every net and left 412,909 violations. When cells are added, every
# signal wire is therefore removed and the whole top routed again along
# the guides, which global_route keeps up to date for the changed nets.
set added [expr {[llength [$block getInsts]] - [dict size $existing]}]
utl::info FLW 380 "eco: $added cells added"
global_route -end_incremental

if {$added > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route \
        -output_drc      $build_dir/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
    utl::info FLW 381 "eco: [detailed_route_num_drvs] violations"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 382 "eco: some nets are not routed"
}

global_connect
write_db $build_dir/eco.odb
