# ============================================================================
# global_route.tcl: tile global route on M2 to M6
# ============================================================================

set ::env(FLOW_CORNERS) "slow fast"
source flow/common/setup.tcl
open_database cts_repair

# The router takes clock nets from the timer, so the constraints come first.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_tile.func.sdc scan_en

# ------------------------------------------------------------------ layers
# Signals stay on M2 to M6 and clocks on M4 to M6, so that the top can run
# M7 over the tile.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ------------------------------------------------------------------- route
pin_access
global_route \
    -congestion_report_file $build_dir/congestion.rpt \
    -congestion_iterations  50 \
    -verbose

# ------------------------------------------------------------------ repair
# Repair on global-route parasitics, with the moved cells' nets routed again
# after each legalization. Slew is repaired to 75% of the limit, because the
# extracted slew of a long 44-load net read 23% above this estimate
# (404 ps at FF against 329 ps, limit 320 ps).
estimate_parasitics -global_routing
repair_design -slew_margin 25

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose

global_connect
write_db $build_dir/global_route.odb
