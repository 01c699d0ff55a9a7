# ============================================================================
# detail_place.tcl: legal placement of mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl

open_database repair

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/detail_place.odb
