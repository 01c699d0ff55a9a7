# ============================================================================
# detail_place.tcl: legal placement of the repaired tile
# ============================================================================

source flow/common/setup.tcl
open_database repair

# optimize_mirroring is left out. It visits nets in the order of a table
# hashed by their addresses, which differ from run to run once other
# threads have allocated, so equal inputs mirrored one instance more or less.
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/detail_place.odb
