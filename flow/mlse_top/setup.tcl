# ============================================================================
# setup.tcl: top views and procedures over the common setup
# ============================================================================

source flow/mlse_top/views.tcl
source flow/common/setup.tcl

set top_lefs $kit_lefs
foreach master $regfile_masters {
    lappend top_lefs $lef_dir/$master.lef
}
if {$with_tile} {
    lappend top_lefs $tile_views/mlse_tile.lef
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}
