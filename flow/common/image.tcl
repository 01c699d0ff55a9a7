# ============================================================================
# image.tcl: layout picture of a placed level
# ============================================================================

source flow/common/setup.tcl
open_database $::env(IMAGE_STAGE)

gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Nets/Power"           visible true
gui::set_display_controls "Nets/Ground"          visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1"            visible false
gui::set_display_controls "Layers/M2"            visible false
gui::set_display_controls "Misc/Scale bar"       visible true
# The first save of a session fails (GUI-0078), and only a save after it
# and a new fit works. The picture needs an absolute path.
set picture [file normalize $build_dir/$::env(IMAGE_STAGE).png]
save_image -width 10 $picture
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width $picture
if {![file exists $picture]} {
    utl::error FLW 60 "image: $picture was not written"
}
