# ============================================================================
# bitslice.tcl: add-compare-select registers in bit-ordered columns
# ============================================================================

source flow/common/setup.tcl
open_database pins

set block [ord::get_db_block]

# -------------------------------------------------------------- registers
# Each pattern captures the engine and the bit of the flattened register,
# and is matched against the name without the netlist's escapes. Every
# engine must show the given number of flops of each kind.
set register_patterns {
    bm_min {^u_engine(\d+)\.bm_min_q\[(\d+)\]}         576
    pm     {^u_engine(\d+)\.path_metric_q\[(\d+)\]}    36
    entry  {^u_engine(\d+)\.survivor_entry\[(\d+)\]}   16
    pick   {^u_engine(\d+)\.survivor_pick_q\[(\d+)\]}  16
}

# A bank serves one next state n and holds, west to east, the BMmin entries
# that states 0 and 1 choose from, PM[n], the survivor entry of n, the
# one-hot survivor pick of n and the entries of states 2 and 3. Each
# register is a column, bit 0 at the bottom.
# BMmin entry 16 a' + 4 b' + n is chosen by state s = 2 (a' mod 2) + (b' mod 2)
# when its survivor's within-subset bits are w = 2 (a' / 2) + b' / 2.
proc slot {kind flat} {
    switch $kind {
        bm_min {
            set entry  [expr {$flat / 9}]
            set prev_a [expr {$entry / 16}]
            set prev_b [expr {$entry / 4 % 4}]
            set state  [expr {2 * ($prev_a % 2) + $prev_b % 2}]
            set option [expr {2 * ($prev_a / 2) + $prev_b / 2}]
            set column [expr {4 * $state + $option + ($state >= 2 ? 3 : 0)}]
            return [list [expr {$entry % 4}] $column [expr {$flat % 9}]]
        }
        pm    {return [list [expr {$flat / 9}] 8 [expr {$flat % 9}]]}
        entry {return [list [expr {$flat / 4}] 9 [expr {$flat % 4}]]}
        pick  {return [list [expr {$flat / 4}] 10 [expr {$flat % 4}]]}
    }
}

set slots  {}
set counts {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {kind pattern expected} $register_patterns {
        if {[regexp $pattern $name -> engine flat]} {
            dict lappend slots $engine [list $inst {*}[slot $kind $flat]]
            dict incr counts "$engine $kind"
        }
    }
}
if {[dict size $slots] == 0} {
    utl::error FLW 30 "bitslice: no register matches the patterns"
}
foreach engine [dict keys $slots] {
    foreach {kind pattern expected} $register_patterns {
        set found [expr {[dict exists $counts "$engine $kind"] ? [dict get $counts "$engine $kind"] : 0}]
        if {$found != $expected} {
            utl::error FLW 33 "bitslice: engine $engine has $found $kind flops, not $expected"
        }
    }
}

# ------------------------------------------------------------- geometry
set core     [$block getCoreArea]
set core_lx  [ord::dbu_to_microns [$core xMin]]
set core_ly  [ord::dbu_to_microns [$core yMin]]
set core_w   [ord::dbu_to_microns [$core dx]]
set core_h   [ord::dbu_to_microns [$core dy]]
set site     0.054
set row      0.27
set engines  [dict size $slots]

# Each engine's columns are centred on its share of the core, west to east.
# Flops sit on every other row, leaving a row for logic between bits, and
# banks leave three bit pitches for the adders and compares between them.
# Columns stand 1.62 to 2.16 um apart, room for a flop and the gates of
# its bit beside it.
set bit_pitch  [expr {2 * $row}]
set bits       9
set banks      4
set columns    19
set bank_pitch [expr {($bits + 3) * $bit_pitch}]
set share_w    [expr {$core_w / $engines}]
set col_pitch  [expr {min(2.16, max(1.62, floor(0.75 * $share_w / $columns / $site) * $site))}]

set block_w [expr {$columns * $col_pitch}]
set block_h [expr {$banks * $bank_pitch}]
if {$block_w > 0.9 * $share_w || $block_h > 0.9 * $core_h} {
    utl::error FLW 31 [format "bitslice: %.1f x %.1f um of columns do not fit an engine's %.1f um" $block_w $block_h $share_w]
}

# Row orientation and tap cells by row, to land every flop on a free site.
set orient_of {}
foreach db_row [$block getRows] {
    dict set orient_of [lindex [$db_row getOrigin] 1] [$db_row getOrient]
}
set taps_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        set box [$inst getBBox]
        dict lappend taps_of [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# ---------------------------------------------------------------- place
set sites [open $build_dir/bitslice_sites.tsv w]
puts $sites "instance\tx_um\ty_um"
set placed 0
dict for {engine items} $slots {
    set left   [expr {$core_lx + ($engine + 0.5) * $share_w - $block_w / 2}]
    set bottom [expr {$core_ly + $core_h / 2 - $block_h / 2}]
    foreach item $items {
        lassign $item inst bank column bit
        set x  [expr {round(($left + $column * $col_pitch - $core_lx) / $site) * $site + $core_lx}]
        set y  [expr {round(($bottom + $bank * $bank_pitch + $bit * $bit_pitch - $core_ly) / $row) * $row + $core_ly}]
        set dx [ord::microns_to_dbu $x]
        set dy [ord::microns_to_dbu $y]
        set width [[$inst getMaster] getWidth]
        if {[dict exists $taps_of $dy]} {
            foreach tap [dict get $taps_of $dy] {
                if {$dx < [lindex $tap 1] && $dx + $width > [lindex $tap 0]} {
                    set dx [lindex $tap 1]
                }
            }
        }
        $inst setOrient [dict get $orient_of $dy]
        $inst setLocation $dx $dy
        $inst setPlacementStatus FIRM
        puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
        incr placed
    }
}
close $sites
utl::info FLW 32 "bitslice: $placed registers placed and held"

write_db $build_dir/bitslice.odb
