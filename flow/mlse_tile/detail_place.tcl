# ============================================================================
# detail_place.tcl: legal placement of the repaired tile
# ============================================================================

source flow/common/setup.tcl
open_database repair

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/detail_place.odb
