# ============================================================================
# cts_repair.tcl: top setup and hold repair on the clock tree
# ============================================================================

# Repair sees the slow and the fast corner together.
set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
source flow/mlse_top/hold.tcl
open_database scan_order
hold_spare_flops

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# The 10 ps hold margin covers placement and global-route estimates
# against the routed extraction, which moved register-file inputs by +9.3
# to -8.9 ps in run 07.
repair_design
repair_timing -setup -verbose
repair_hold_top -hold_margin 10 -max_buffer_percent 60 -verbose

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ---------------------------------------------------------------- legalize
# optimize_mirroring is left out. It visits nets in the order of a table
# hashed by their addresses, which differ from run to run once other
# threads have allocated, so equal inputs mirrored one instance more or less.
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/cts_repair.odb
