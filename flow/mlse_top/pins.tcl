# ============================================================================
# pins.tcl: top-level pin placement of mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl

open_database floorplan

set block [ord::get_db_block]

proc pins_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {SIGNAL CLOCK} && [string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# -------------------------------------------------------- spine and channel
# The spine lies between the two tile rows, and the middle channel between
# the second and third tiles of the south row.
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    if {[$inst getOrient] eq "R0"} {
        lappend south_row $entry
    } else {
        lappend north_row $entry
    }
}
set south_row [lsort -real -index 0 $south_row]

set spine_low    [tcl::mathfunc::max {*}[lmap tile $south_row {lindex $tile 3}]]
set spine_high   [tcl::mathfunc::min {*}[lmap tile $north_row {lindex $tile 2}]]
set channel_west [lindex $south_row 1 1]
set channel_east [lindex $south_row 2 0]

# -------------------------------------------------------------------- edges
# Samples enter west and decisions leave east, both in bit order within the
# spine's height. Everything else enters on the south edge through the
# middle channel, on M5 and on M7, which passes over the tiles.
set samples   [pins_matching smp_*]
set decisions [pins_matching dec_*]
set south     {}
foreach name [pins_matching *] {
    if {$name ni $samples && $name ni $decisions} {
        lappend south $name
    }
}

set_io_pin_constraint -pin_names $samples   -group -order \
    -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $decisions -group -order \
    -region [format "right:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $south \
    -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

utl::info FLW 321 [format "pins: %d west, %d east, %d south (x %.3f to %.3f)" \
    [llength $samples] [llength $decisions] [llength $south] $channel_west $channel_east]

write_db $build_dir/pins.odb
