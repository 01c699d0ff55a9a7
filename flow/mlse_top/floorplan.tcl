# ============================================================================
# floorplan.tcl: outline, tiles and spine macros of mlse_top
# ============================================================================

source flow/mlse_top/setup.tcl

foreach lef $top_lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design mlse_top
design_ready

source flow/common/scan_swap.tcl

proc snap {value pitch {direction up}} {
    set steps [expr {$value / $pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {$steps * $pitch}]
}

proc instances_of {master_name {pattern *}} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# ------------------------------------------------------------------ outline
# The spine and the vertical margins are held to the row height (0.27 um).
# Tile origins in x are placed on a 0.432 um grid, the least common multiple
# of the site width (0.054 um) and the M5 track pitch (0.048 um). place_macro
# moves a macro until its M5 pins lie on tracks, and on this grid it has
# nothing to move, so the tiles stay on the site grid and the channels stay
# as computed.
set row_height   0.27
set tile_grid    0.432
set margin_x     [snap 5.0 $tile_grid]
set margin_y     [snap 5.0 $row_height]
set spine_height [snap 65.0 $row_height]

set tile_master [[ord::get_db] findMaster mlse_tile]
set tile_size   [microns [$tile_master getWidth]]
if {abs($tile_size - [microns [$tile_master getHeight]]) > 0.1} {
    utl::error FLW 311 "the mlse_tile abstract is not square"
}
set tile_pitch [snap [expr {$tile_size + 10.0}] $tile_grid down]
set channel    [expr {$tile_pitch - $tile_size}]

set die_width  [expr {2 * $margin_x + 4 * $tile_size + 3 * $channel}]
set die_height [expr {2 * $margin_y + 2 * $tile_size + $spine_height}]
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals route on M2 to M7, with M7 over the tiles. M8 and M9 carry power
# only.
set_routing_layers -signal M2-M7 -clock M4-M7

utl::info FLW 312 [format "outline %.3f x %.3f um, tile %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $tile_size $channel $spine_height]

# -------------------------------------------------------------------- tiles
# u_tile0 to u_tile3 form the south row at R0 and u_tile4 to u_tile7 the
# north row at MX, so that every tile's pin edge faces the spine.
set tiles [instances_of mlse_tile u_tile*]
if {[llength $tiles] != 8} {
    utl::error FLW 313 "expected 8 mlse_tile instances, found [llength $tiles]"
}

set spine_bottom [expr {$margin_y + $tile_size}]
set spine_centre [expr {$spine_bottom + $spine_height / 2.0}]

foreach tile $tiles {
    regexp {u_tile(\d+)$} [$tile getName] -> index
    set x [expr {$margin_x + ($index % 4) * $tile_pitch}]
    if {$index < 4} {
        set y      $margin_y
        set orient R0
    } else {
        set y      [expr {$spine_bottom + $spine_height}]
        set orient MX
    }
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient

    # A tile that place_macro moved would change a channel.
    lassign [$tile getLocation] placed_x placed_y
    if {abs([microns $placed_x] - $x) > 0.0005 || abs([microns $placed_y] - $y) > 0.0005} {
        utl::error FLW 318 [format "%s placed at (%.3f, %.3f) um instead of (%.3f, %.3f) um" \
            [$tile getName] [microns $placed_x] [microns $placed_y] $x $y]
    }
}

# ---------------------------------------------------------- survivor macros
# A tile's survivor macro is the fakeregfile_128x64 that its srv_* outputs
# reach first in the netlist.
proc survivor_of {tile} {
    set frontier {}
    foreach iterm [$tile getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match srv_* [[$iterm getMTerm] getName]]
            && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set visited [dict create]
    for {set level 0} {$level < 6 && [llength $frontier] > 0} {incr level} {
        set hits [dict create]
        set next {}
        foreach net $frontier {
            if {[dict exists $visited $net]} {
                continue
            }
            dict set visited $net 1
            set loads [$net getITerms]
            if {[llength $loads] > 64} {
                continue
            }
            foreach load $loads {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$load getInst]
                if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
                    dict incr hits [$inst getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[dict size $hits] > 0} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $hits]
            if {[dict size $hits] > 1 && [lindex $ranked 1] == [lindex $ranked 3]} {
                utl::error FLW 314 "[$tile getName] reaches several survivor macros: $hits"
            }
            return [[ord::get_db_block] findInst [lindex $ranked 0]]
        }
        set frontier $next
    }
    utl::error FLW 315 "no survivor macro found behind [$tile getName]"
}

foreach tile $tiles {
    regexp {u_tile(\d+)$} [$tile getName] -> index
    set survivor($index) [survivor_of $tile]
}

# ---------------------------------------------------------------- macro row
# The macros stand upright in one row, paired face to face around a pin
# channel. West to east: survivor macros of tile columns 0 and 1, the
# corner-turn banks, survivor macros of columns 2 and 3, reorder banks.
set pin_channel 12.0
set io_band     12.0

set corner_turn [instances_of fakeregfile_64x64 *corner_turn*]
set reorder     [instances_of fakeregfile_64x64 *reorder*]
if {[llength $corner_turn] != 8 || [llength $reorder] != 4} {
    utl::error FLW 316 "expected 8 corner-turn and 4 reorder banks,\
        found [llength $corner_turn] and [llength $reorder]"
}

set pairs [list \
    [list $survivor(0) $survivor(4)] \
    [list $survivor(1) $survivor(5)] \
    [lrange $corner_turn 0 1] \
    [lrange $corner_turn 2 3] \
    [lrange $corner_turn 4 5] \
    [lrange $corner_turn 6 7] \
    [list $survivor(2) $survivor(6)] \
    [list $survivor(3) $survivor(7)] \
    [lrange $reorder 0 1] \
    [lrange $reorder 2 3]]

set macro_width [microns [[[lindex $corner_turn 0] getMaster] getWidth]]
set pair_width  [expr {2 * $macro_width + $pin_channel}]
set row_west    [expr {$margin_x + $io_band}]
set row_east    [expr {$die_width - $margin_x - $io_band}]
set pair_count  [llength $pairs]
set pair_gap    [expr {($row_east - $row_west - $pair_count * $pair_width) / ($pair_count - 1)}]
if {$pair_gap < 0} {
    utl::error FLW 317 [format "the macro row is %.1f um too long for the spine" \
        [expr {-$pair_gap * ($pair_count - 1)}]]
}

# The west macro of each pair is mirrored (MY) to turn its pin edge toward
# the channel.
set x $row_west
foreach pair $pairs {
    foreach inst $pair orient {MY R0} offset [list 0 [expr {$macro_width + $pin_channel}]] {
        set height [microns [[$inst getMaster] getHeight]]
        place_macro -macro_name [$inst getName] -orientation $orient \
            -location [list [expr {$x + $offset}] [expr {$spine_centre - $height / 2.0}]]
    }
    set x [expr {$x + $pair_width + $pair_gap}]
}

# --------------------------------------------------------------------- rows
# Row pieces shorter than 5 um, between the backs of two pairs, are removed.
# Rows keep 1.3 um from a macro's top and bottom edges, because the core
# grid's M5 straps stop a 1 um halo short of each macro and reach no rail
# below that. A row 1.08 um from a tile had its VDD rail fed along M1 only
# and dropped 4.7%.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   1.0 \
    -halo_width_y   1.3 \
    -row_min_width  5.0

# ------------------------------------------------------------------- report
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan_macros.txt w]
puts $report [format "%-44s %-20s %9s %9s %s" instance master x y orient]
foreach inst [concat $tiles {*}$pairs] {
    lassign [$inst getLocation] x y
    puts $report [format "%-44s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient]]
}
close $report
puts [exec cat $build_dir/reports/floorplan_macros.txt]

write_db $build_dir/floorplan.odb
