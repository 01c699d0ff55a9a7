# ============================================================================
# cts.tcl: top clock trees with the macros' clocks rehung
# ============================================================================

source flow/mlse_top/setup.tcl
open_database detail_place

read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------- regfile clock pins
# The tree builder puts every macro on one macro tree and balances the
# register-file macros like the tiles, by insertion delay. Their rclk and
# wclk pins are therefore taken off clk here and put on the register tree
# below, so that each macro is clocked with the flops around it.
set regfile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $regfile_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {rclk wclk} && $net ne "NULL"} {
            lappend regfile_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 351 "cts: [llength $regfile_pins] register-file clock pins taken off the tree"

# --------------------------------------------------------------- clock tree
# The tiles stay on clk. The tree builder reads each tile's insertion delay
# from the clock tree paths of its timing model and reaches the tile's clk
# pin that much earlier than the top's flops.
repair_clock_inverters

clock_tree_synthesis \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 20 \
    -repair_clock_nets

# ---------------------------------------------------------- rehang regfiles
# A clock net qualifies when it drives flops and leads back to its clock
# port through buffers only, never through a clock gate.
proc ungated_from {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $port} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
            return 0
        }
        set net $next
    }
    return 0
}

proc register_leaves {port} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        set flops 0
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} {
                incr flops
            }
        }
        if {$flops > 0 && [ungated_from $net $port]} {
            lassign [[$driver getInst] getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# Each macro clock pin loads 25 fF, against under 1 fF for a flop, so every
# macro gets a buffer of its own beside its pins, fed from the leaf.
set leaves [dict create]
set hung   [dict create]
foreach entry $regfile_pins {
    lassign $entry iterm port
    if {![dict exists $leaves $port]} {
        dict set leaves $port [register_leaves $port]
        if {[llength [dict get $leaves $port]] == 0} {
            utl::error FLW 352 "cts: no ungated register leaf on $port"
        }
    }
    lassign [[$iterm getInst] getLocation] macro_x macro_y
    set best     ""
    set distance inf
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net x y
        set span [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$span < $distance} {
            set best     $net
            set distance $span
        }
    }
    $iterm connect $best
    dict lappend hung [[$iterm getInst] getName] $iterm
}

foreach macro [dict keys $hung] {
    set pins [dict get $hung $macro]
    set net  [[lindex $pins 0] getNet]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    insert_buffer \
        -buffer_cell BUFx12f_ASAP7_75t_L \
        -net         [$net getName] \
        -load_pins   [lmap pin $pins {string cat $macro / [[$pin getMTerm] getName]}] \
        -location    [list [microns $pin_x] [microns $pin_y]] \
        -buffer_name clkbuf_regfile \
        -net_name    clknet_regfile
    utl::info FLW 353 "cts: $macro on [$net getName]"
}

# The 29 ungated registers of clk are spread over the die, so the tree
# builder leaves trunk wires of up to 151 um. Repeaters every 50 um bring
# the clock-pin slew under 60 ps at the typical corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
report_cts

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/cts.odb
