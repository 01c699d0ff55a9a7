# ============================================================================
# handoff_netlist.tcl: final netlist of a level with supply pins
# ============================================================================

set level_setup flow/[file tail $::env(BUILD_DIR)]/setup.tcl
source [expr {[file exists $level_setup] ? $level_setup : "flow/common/setup.tcl"}]
open_database final

# Fill, decap and tap cells stay out, as in final.v.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_NETLIST)
