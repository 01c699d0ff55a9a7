# ============================================================================
# repair.tcl: port buffers, electrical and setup repair of mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl

open_database global_place
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

# ---------------------------------------------------------------- tie cells
# The macros' unused write-mask and data bits left two tie nets of 772 and
# 321 loads across the spine. Each load gets a tie cell of its own beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# ------------------------------------------------------------------ repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

repair_timing -setup
report_worst_slack -max
report_tns -max

global_connect
write_db $build_dir/repair.odb
