# ============================================================================
# views.tcl: Liberty of the top's macros and of the tile
# ============================================================================
# Sourced ahead of flow/common/setup.tcl, which reads extra_libs. A stage
# sets with_tile to 0 to work before the tile views exist.

set tile_views      $::env(TILE_VIEWS)
set regfile_masters {fakeregfile_64x64 fakeregfile_128x64}
if {![info exists with_tile]} {
    set with_tile 1
}

# The fakeregfile macros have a typical view only, which stands in at both
# corners with the 10% derate of the SDC.
set extra_libs [dict create]
foreach {corner suffix} {slow ss fast ff} {
    foreach master $regfile_masters {
        dict lappend extra_libs $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
    }
    if {$with_tile} {
        dict lappend extra_libs $corner $tile_views/mlse_tile_$suffix.lib
    }
}
