# ============================================================================
# bitslice_report.tcl: bit-slice registers against their planned sites
# ============================================================================

source flow/common/setup.tcl
open_database detail_place

set block     [ord::get_db_block]
set limit     2.0
set planned   [expr {[info exists ::env(BITSLICE_SITES)] ? $::env(BITSLICE_SITES) : "$build_dir/bitslice_sites.tsv"}]
set report    $build_dir/bitslice.rpt

set sites [open $planned]
gets $sites
set rows {}
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend rows [list $name $x $y - - missing]
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [ord::dbu_to_microns $placed_x]
    set placed_y [ord::dbu_to_microns $placed_y]
    lappend rows [list $name $x $y $placed_x $placed_y [expr {hypot($placed_x - $x, $placed_y - $y)}]]
}
close $sites

# ----------------------------------------------------------------- report
set worst  0.0
set failed 0
set out [open $report w]
puts $out "Bit-slice registers of [$block getName], planned site against placed origin (um)"
puts $out "Planned sites: $planned"
puts $out "Limit: $limit um\n"
puts $out [format "%-48s %9s %9s %9s %9s %9s" register planned_x planned_y placed_x placed_y distance]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row name x y placed_x placed_y distance
    if {$distance eq "missing"} {
        puts $out [format "%-48s %9.3f %9.3f %9s %9s %9s  FAIL" [string map {\\ ""} $name] $x $y - - missing]
        incr failed
        continue
    }
    set verdict [expr {$distance > $limit ? "FAIL" : ""}]
    if {$verdict ne ""} {
        incr failed
    }
    set worst [expr {max($worst, $distance)}]
    puts $out [format "%-48s %9.3f %9.3f %9.3f %9.3f %9.3f  %s" [string map {\\ ""} $name] $x $y $placed_x $placed_y $distance $verdict]
}
set summary [format "%d registers, worst %.3f um, %d beyond %.1f um or missing" [llength $rows] $worst $failed $limit]
puts $out "\n$summary"
puts $out [expr {$failed || [llength $rows] == 0 ? "BITSLICE FAIL" : "BITSLICE PASS"}]
close $out

if {$failed || [llength $rows] == 0} {
    utl::error FLW 40 "bitslice: $summary, see $report"
}
utl::info FLW 41 "bitslice: $summary"
