# ============================================================================
# global_route.tcl: top global route on M2 to M7 and repair
# ============================================================================

set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
source flow/mlse_top/hold.tcl
open_database cts_repair

# The router takes clock nets from the timer, so the constraints come first.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

# ------------------------------------------------------------------ layers
# M7 runs over the tiles, whose own wiring ends on M6. M8 and M9 carry the
# power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------- route
pin_access
global_route \
    -congestion_report_file $build_dir/global_route_congestion.rpt \
    -congestion_iterations  50 \
    -verbose

# ------------------------------------------------------------------ repair
# Repair on global-route parasitics, with the moved cells' nets routed again
# after each legalization. Slew is repaired to 75% of the limit, because
# extraction read up to 29% above this estimate at pins that it put over
# 280 ps (230.2 ps estimated, 295.9 ps extracted), so that the detailed route
# starts no repair round on slew alone.
estimate_parasitics -global_routing
repair_design -slew_margin 25

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -verbose
repair_hold_top -hold_margin 10 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
check_placement -verbose

global_connect
write_db $build_dir/global_route.odb
