# ============================================================================
# pins.tcl: tile pins on the north edge, by engine
# ============================================================================

source flow/common/setup.tcl
open_database pdn

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer M5]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set top   [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ------------------------------------------------------------ pin groups
# A bus bit belongs to the engine whose share of the bus holds it. Engine e
# takes the e-th slice of the edge, west to east.
set word_bits    56
set engines      [expr {[llength [get_ports {smp_data[*]}]] / $word_bits}]
set engine_buses {smp_data srv_data srv_best}
set tap_half     [expr {[llength [get_ports {cfg_taps[*]}]] / 2}]
set engine_pins  {}
set shared_pins  {}

# Shared pins sit in the middle, with clk between the two halves of the taps.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit  0
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    if {[info exists bus] && $bus in $engine_buses} {
        set bus_width [llength [get_ports "$bus\[*\]"]]
        set engine    [expr {$bit * $engines / $bus_width}]
        dict lappend engine_pins $engine [list [lsearch $engine_buses $bus] $bit $name]
    } else {
        switch -glob $name {
            scan_in*  {set rank 0}
            rst_n     {set rank 1}
            smp_*     {set rank 2}
            clk       {set rank 4}
            cfg_taps* {set rank [expr {$bit < $tap_half ? 3 : 5}]}
            srv_*     {set rank 6}
            scan_en   {set rank 7}
            default   {set rank 8}
        }
        lappend shared_pins [list $rank $bit $name]
    }
    unset -nocomplain bus
}

# ---------------------------------------------------------------- slots
# Pins go on M5 tracks at the north edge, clear of the M5 straps, which end
# at the core edge below them.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
            }
        }
    }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    set x [ord::dbu_to_microns $x]
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1} {
            set clear 0
        }
    }
    if {$clear} {
        lappend tracks $x
    }
}

# Spread names evenly over the free tracks inside the given x intervals.
proc place_group {names intervals} {
    global tracks top
    set free {}
    foreach x $tracks {
        foreach interval $intervals {
            if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
                lappend free $x
            }
        }
    }
    set count [llength $names]
    set step  [expr {double([llength $free] - 1) / max($count - 1, 1)}]
    if {$step < 2} {
        utl::error FLW 20 "pins: $count pins do not fit $intervals with two tracks each"
    }
    set first [expr {$count > 1 ? 0 : [llength $free] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set x [lindex $free [expr {$first + int(round($index * $step))}]]
        place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x [expr {$top - 0.15}]] \
            -pin_size {0.024 0.3} -force_to_die_boundary
    }
}

# ------------------------------------------------------------- placement
set centre_low  [expr {0.40 * $width}]
set centre_high [expr {0.60 * $width}]
set edge_keep   [expr {0.06 * $width}]

place_group [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $shared_pins]] {lindex $item 2}] \
    [list [list $centre_low $centre_high]]

for {set engine 0} {$engine < $engines} {incr engine} {
    set low  [expr {max($edge_keep, $engine * $width / $engines)}]
    set high [expr {min($width - $edge_keep, ($engine + 1) * $width / $engines)}]
    set intervals {}
    foreach {from to} [list $low [expr {min($high, $centre_low)}] [expr {max($low, $centre_high)}] $high] {
        if {$to > $from} {
            lappend intervals [list $from $to]
        }
    }
    set pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $engine_pins $engine]]]
    place_group [lmap item $pins {lindex $item 2}] $intervals
}

write_db $build_dir/pins.odb
