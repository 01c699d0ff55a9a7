# ============================================================================
# repair.tcl: port buffers, electrical and setup repair after placement
# ============================================================================

source flow/common/setup.tcl
open_database global_place

read_flow_constraints constraints/mlse_tile.func.sdc scan_en

# Release the bit-slice registers, so that repair may size them and detailed
# placement legalize them. Their report afterwards holds them to the sites.
# The spare cells stay fixed.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

repair_timing -setup
report_worst_slack -max
report_tns -max

global_connect
write_db $build_dir/repair.odb
