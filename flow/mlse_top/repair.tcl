# ============================================================================
# repair.tcl: port buffers, electrical and setup repair of mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl

open_database global_place
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

repair_timing -setup
report_worst_slack -max
report_tns -max

global_connect
write_db $build_dir/repair.odb
