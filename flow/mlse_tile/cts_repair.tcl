# ============================================================================
# cts_repair.tcl: setup and hold repair on the clock tree
# ============================================================================

# Repair sees the slow and the fast corner together.
set ::env(FLOW_CORNERS) "slow fast"
source flow/common/setup.tcl
open_database cts
hold_spare_flops

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_flow_constraints constraints/mlse_tile.func.sdc scan_en
estimate_parasitics -placement

# ------------------------------------------------------------------ repair
# A hold margin of 10 ps is kept. Extraction took 5.2 ps of a 6 ps margin
# at FF, so about 4 ps remain for flat timing of both levels. Setup is
# repaired to a 20 ps margin, because repair stops at zero and the global
# route's estimate reads the longest paths up to 53 ps slower than this one.
repair_design
repair_timing -setup -hold -setup_margin 20 -hold_margin 10 -verbose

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
