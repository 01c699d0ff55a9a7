# ============================================================================
# fill.tcl: filler and decap cells in every free site
# ============================================================================

set level_setup flow/[file tail $::env(BUILD_DIR)]/setup.tcl
source [expr {[file exists $level_setup] ? $level_setup : "flow/common/setup.tcl"}]
# The top fills its database after the hold ECO.
open_database [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "detail_route"}]

# --------------------------------------------------------------------- fill
# The platform's fill list in both flavours, because a gap next to an SLVT
# cell takes a filler of the same implant.
set fill_cells {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
write_db $build_dir/fill.odb
