# ============================================================================
# cts_repair.tcl: top setup and hold repair on the clock tree
# ============================================================================

# Repair sees the slow and the fast corner together.
set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
open_database scan_order

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# A hold margin of 10 ps is kept for the paths across the tiles' edges,
# because the tile's model stands in for flat timing of both levels.
repair_design
repair_timing -setup -hold -hold_margin 10 -max_buffer_percent 60 -verbose

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/cts_repair.odb
