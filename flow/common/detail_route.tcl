# ============================================================================
# detail_route.tcl: detailed route and its violations
# ============================================================================

# The top adds its macros' views to the common setup.
set level_setup flow/[file tail $::env(BUILD_DIR)]/setup.tcl
source [expr {[file exists $level_setup] ? $level_setup : "flow/common/setup.tcl"}]
open_database global_route

# ------------------------------------------------------------------- route
# The layers, M2 to M6, come with the database. ASAP7 has no antenna rules,
# so no diode repair follows.
detailed_route \
    -output_drc      $build_dir/detail_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

set violations [detailed_route_num_drvs]
utl::info FLW 70 "detail_route: $violations violations"
if {![design_is_routed -verbose]} {
    utl::error FLW 71 "detail_route: some nets are not routed"
}

global_connect
write_db $build_dir/detail_route.odb
