# ============================================================================
# cts_repair.tcl: setup and hold repair on the clock tree
# ============================================================================

# Repair sees the slow and the fast corner together.
set ::env(FLOW_CORNERS) "slow fast"
source flow/common/setup.tcl
open_database cts

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_tile.func.sdc scan_en
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# A hold margin of 6 ps is kept, because the tile's hold paths read up to
# that much worse in flat timing of both levels than in the tile alone.
repair_design
repair_timing -setup -hold -hold_margin 6 -verbose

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
