# ============================================================================
# image.tcl: layout picture of placed mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl
open_database detail_place

# The M7 to M9 mesh covers the whole die, so the picture leaves out every
# wire and shows the tiles, macros and cells.
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar"       visible true
gui::set_display_controls "Misc/Detailed view"   visible true

# A throwaway save comes first, because the first save of a session fails
# (GUI-0078). save_image also needs an absolute path.
set picture [file normalize $build_dir/detail_place.png]
save_image -width 10 $picture
gui::fit
set die  [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $corner}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $width $picture
if {![file exists $picture]} {
    utl::error FLW 341 "image: $picture was not written"
}
