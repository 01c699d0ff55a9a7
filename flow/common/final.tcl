# ============================================================================
# final.tcl: routed database, DEF, netlist and SPEF
# ============================================================================

set level_setup flow/[file tail $::env(BUILD_DIR)]/setup.tcl
source [expr {[file exists $level_setup] ? $level_setup : "flow/common/setup.tcl"}]
open_database fill

global_connect
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# ------------------------------------------------------------------ netlist
# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# --------------------------------------------------------------- parasitics
# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
