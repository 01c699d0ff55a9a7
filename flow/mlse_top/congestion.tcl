# ============================================================================
# congestion.tcl: global route and spine congestion of placed mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl
open_database detail_place

# The routing layers come with the database from floorplan.
set_global_routing_layer_adjustment M2-M7 0.25

file delete -force $build_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose

# ------------------------------------------------------------------ spine
# The router lists each overflowing gcell in its congestion report, which
# it writes only when there is overflow. The report gives the direction,
# not the layer, so overflow is summed by direction inside the spine (the
# band between the two tile rows) and outside it.
set block      [ord::get_db_block]
set spine_low  0
set spine_high [microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [microns [$box yMin]])}]
    }
}

set overflow [dict create spine_Horizontal 0 spine_Vertical 0 outside_Horizontal 0 outside_Vertical 0]
if {[file exists $build_dir/congestion.rpt]} {
    set source [open $build_dir/congestion.rpt r]
    foreach line [split [read $source] \n] {
        regexp {violation type: (\w+) congestion} $line -> direction
        regexp {overflow:\s*(\d+)} $line -> amount
        if {[regexp {bbox = \(\s*[-\d.]+,\s*([-\d.]+)\s*\) - \(\s*[-\d.]+,\s*([-\d.]+)\s*\)} $line -> y0 y1]} {
            set y     [expr {($y0 + $y1) / 2.0}]
            set place [expr {$y > $spine_low && $y < $spine_high ? "spine" : "outside"}]
            dict incr overflow ${place}_$direction $amount
        }
    }
    close $source
}

set report [open $build_dir/congestion_spine.rpt w]
puts $report [format "spine y %.3f to %.3f um" $spine_low $spine_high]
puts $report [format "%-8s %10s %10s" region horizontal vertical]
foreach place {spine outside} {
    puts $report [format "%-8s %10d %10d" $place [dict get $overflow ${place}_Horizontal] \
        [dict get $overflow ${place}_Vertical]]
}
close $report
puts [exec cat $build_dir/congestion_spine.rpt]

write_db $build_dir/congestion.odb
