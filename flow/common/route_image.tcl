# ============================================================================
# route_image.tcl: layout picture of a routed level
# ============================================================================

set level_setup flow/[file tail $::env(BUILD_DIR)]/setup.tcl
source [expr {[file exists $level_setup] ? $level_setup : "flow/common/setup.tcl"}]
open_database final

# Signal and clock wires on M2 to M6, with the supply straps and the fill
# left out so that the routing stays visible.
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1"            visible false
gui::set_display_controls "Misc/Scale bar"       visible true

# The first save of a session fails (GUI-0078), and only a save after it
# and a new fit works. The picture needs an absolute path.
set picture [file normalize $build_dir/final.png]
save_image -width 10 $picture
gui::fit
set die  [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width $picture
if {![file exists $picture]} {
    utl::error FLW 90 "route_image: $picture was not written"
}
