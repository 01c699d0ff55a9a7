# ============================================================================
# global_place.tcl: timing-driven global placement and scan chains
# ============================================================================

source flow/common/setup.tcl
open_database spares

read_flow_constraints constraints/mlse_tile.func.sdc scan_en

# --------------------------------------------------------------- placement
global_placement -timing_driven -density 0.72

# ------------------------------------------------------------ scan chains
# Four chains in strips of equal flop count, west to east, each starting
# and ending at the north side next to its scan pins.
source flow/common/scan_stitch.tcl

set chains_wanted [llength [get_ports {scan_in[*]}]]
set by_x {}
foreach flop [scan_flops] {
    lappend by_x [list $flop [lindex [scan_centre $flop] 0]]
}
set by_x  [lmap item [lsort -integer -index 1 $by_x] {lindex $item 0}]
set share [expr {double([llength $by_x]) / $chains_wanted}]

set chains {}
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
    set strip    [lrange $by_x [expr {int(round($chain * $share))}] [expr {int(round(($chain + 1) * $share)) - 1}]]
    set segments [lmap flop [scan_order $strip 1.08] {list $flop SI QN}]
    scan_connect "scan_in\[$chain\]" $segments "scan_out\[$chain\]"
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" $segments]
}
scan_report $chains $build_dir/scan_chains.rpt

global_connect
write_db $build_dir/global_place.odb
