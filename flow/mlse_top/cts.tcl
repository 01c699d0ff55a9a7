# ============================================================================
# cts.tcl: top clock trunk, gated leaf trees and balancing
# ============================================================================

source flow/mlse_top/setup.tcl
source flow/mlse_top/tile_ports.tcl
source flow/mlse_top/schedule.tcl
open_database detail_place

read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
estimate_parasitics -placement

set block [ord::get_db_block]
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer   BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set spare_buffer BUFx4_ASAP7_75t_L
set tap_level    5

proc microns_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

proc pin_name {iterm} {
    return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc driven_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# ------------------------------------------------------------ floorplan
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        lappend tiles $inst
    }
}
set spine_low  0
set spine_high inf
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$tile getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [microns [$box yMin]])}]
    }
}
set core       [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_east  [microns [$core xMax]]
set clock_port [$block findBTerm clk]
set port_box   [[lindex [$clock_port getBPins] 0] getBBox]
set port_x     [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
# The trunk runs along the south side of the spine, clear of the macros.
set trunk_y    [expr {$spine_low + 6.0}]
utl::info FLW 350 [format "cts: spine %.2f to %.2f um, trunk at %.2f um, clk port at x %.2f um" \
    $spine_low $spine_high $trunk_y $port_x]

# ------------------------------------------------------------------ sinks
# Every load of clk is a clock gate, a flop, a tile or a register-file
# clock pin. Anything else stops the stage.
set clock_net [$block findNet clk]
set gates     {}
set flops     {}
set tile_pins {}
set macros    [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {$master eq "mlse_tile"} {
        lappend tile_pins $iterm
    } elseif {[[$inst getMaster] isBlock]} {
        dict lappend macros [$inst getName] $iterm
    } elseif {[[$inst getMaster] isSequential]} {
        lappend flops $iterm
    } else {
        utl::error FLW 351 "cts: unexpected clock load [pin_name $iterm] ($master)"
    }
}
utl::info FLW 352 "cts: [llength $gates] clock gates, [llength $flops] ungated flops,\
    [llength $tile_pins] tiles, [dict size $macros] register files on clk"

# ------------------------------------------------------------ leaf trees
# The tree builder makes the tree below each clock gate, of either clock,
# and hclk's own tree. clk's trunk is built here instead, because the tree
# builder clusters the gates as macros over 160 um and left 220 ps
# between them.
set leaf_nets {hclk}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [driven_net $inst GCLK]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
        lappend leaf_nets [$net getName]
    }
}
utl::info FLW 353 "cts: leaf trees on [llength $leaf_nets] nets"

repair_clock_inverters
clock_tree_synthesis \
    -clk_nets                     [join $leaf_nets " "] \
    -root_buf                     $trunk_buffer \
    -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 20

# A gate that drives a leaf tree is sized up from the RTL's ICGx1, whose
# 58 ps into one buffer would set the latest group.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set sized 0
foreach inst $gates {
    foreach load [[driven_net $inst GCLK] getITerms] {
        if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            $inst swapMaster $gate_master
            incr sized
            break
        }
    }
}
utl::info FLW 355 "cts: $sized clock gates sized to ICGx3"

# ------------------------------------------------------------------ trunk
# Sinks of the trunk: {name {pins} x y}. A register file's two clock pins
# and a tap's ungated flops each get a buffer of their own, so that the
# balancing below can delay them as one.
set sinks {}
foreach inst $gates {
    set iterm [$inst findITerm CLK]
    lassign [microns_xy $iterm] x y
    lappend sinks [list [$inst getName] [list [pin_name $iterm]] $x $y]
}
dict for {name iterms} $macros {
    lassign [microns_xy [lindex $iterms 0]] x y
    lappend sinks [list $name [lmap iterm $iterms {pin_name $iterm}] $x $y]
}
foreach iterm $flops {
    lassign [microns_xy $iterm] x y
    set kind [expr {[string match spare_* [[$iterm getInst] getName]] ? "spare" : "flop"}]
    lappend sinks [list $kind [list [pin_name $iterm]] $x $y]
}

proc buffer_loads {net pins x y name {cell ""}} {
    global trunk_buffer
    insert_buffer \
        -buffer_cell [expr {$cell eq "" ? $trunk_buffer : $cell}] \
        -net         [$net getName] \
        -load_pins   $pins \
        -location    [list $x $y] \
        -buffer_name clktrunk_$name \
        -net_name    clknet_trunk_$name
    set iterm [[ord::get_db_block] findITerm [lindex $pins 0]]
    return [$iterm getNet]
}

proc all_pins {sinks} {
    set pins {}
    foreach sink $sinks {
        lappend pins {*}[lindex $sink 1]
    }
    return $pins
}

proc mean_y {sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 3]}]
    }
    return [expr {$total / [llength $sinks]}]
}

# A tap drives its clock gates directly, and each register file and the
# group of ungated flops through a buffer beside them.
# A spare flop stands up to 50 um from the flops of its tap, in a channel
# or the spine's far band, so it gets a buffer of its own beside it. Its
# arrival is not balanced, because its D is tied.
proc build_tap {net sinks name} {
    global tap_buffer spare_buffer
    set flop_pins {}
    set flop_x    0.0
    set flop_y    0.0
    foreach sink $sinks {
        lassign $sink kind pins x y
        if {$kind eq "flop"} {
            lappend flop_pins {*}$pins
            set flop_x [expr {$flop_x + $x}]
            set flop_y [expr {$flop_y + $y}]
        } elseif {$kind eq "spare"} {
            buffer_loads $net $pins $x $y ${name}_[lindex [split [lindex $pins 0] /] 0] $spare_buffer
        } elseif {[llength $pins] == 2} {
            buffer_loads $net $pins $x $y ${name}_macro $tap_buffer
        }
    }
    if {[llength $flop_pins] > 0} {
        set count [llength $flop_pins]
        buffer_loads $net $flop_pins [expr {$flop_x / $count}] [expr {$flop_y / $count}] ${name}_flops $tap_buffer
    }
}

# Binary split by x over equal halves of the span, five levels below the
# spine's centre, so that every tap sits at the same depth and wire length.
proc build_level {net sinks west east level name} {
    global trunk_y tap_level tap_buffer
    if {$level == $tap_level} {
        build_tap $net $sinks $name
        return
    }
    set middle [expr {($west + $east) / 2}]
    foreach {half low high} [list w $west $middle e $middle $east] {
        set part [lmap sink $sinks {
            expr {[lindex $sink 2] >= $low && [lindex $sink 2] < $high ? $sink : [continue]}
        }]
        if {[llength $part] == 0} {
            continue
        }
        set centre [expr {($low + $high) / 2}]
        set last   [expr {$level == $tap_level - 1}]
        set y      [expr {$last ? [mean_y $part] : $trunk_y}]
        set child  [buffer_loads $net [all_pins $part] $centre $y $name$half [expr {$last ? $tap_buffer : ""}]]
        build_level $child $part $low $high [expr {$level + 1}] $name$half
    }
}

# Root buffers from the port up the middle channel to the spine.
set spine_sinks   {}
set channel_sinks {}
foreach sink $sinks {
    if {[lindex $sink 3] < $spine_low} {
        lappend channel_sinks $sink
    } else {
        lappend spine_sinks $sink
    }
}
set all_trunk_pins [concat [all_pins $sinks] [lmap iterm $tile_pins {pin_name $iterm}]]
set net [buffer_loads $clock_net $all_trunk_pins $port_x 2.0 root]
set net [buffer_loads $net $all_trunk_pins $port_x [expr {$spine_low / 2}] channel]
set net [buffer_loads $net $all_trunk_pins $port_x $trunk_y centre]

# The channel's own gates hang from the centre through one buffer.
if {[llength $channel_sinks] > 0} {
    set channel_net [buffer_loads $net [all_pins $channel_sinks] $port_x [mean_y $channel_sinks] south]
    build_tap $channel_net $channel_sinks south
}

# Each tile's clk pin gets a buffer on the trunk below it, one level below
# the centre, which drives the run to the pin. Buffers beside the north
# pins put 60 um stubs on the level's net and 86 ps of slew at TT. A north
# pin lies 60 um from the trunk, and that run alone gave 67 ps of slew at
# the pin at TT, so a tap buffer beside the pin drives it.
set tile_nets {}
foreach half {w e} low [list $core_west [expr {($core_west + $core_east) / 2}]] \
    high [list [expr {($core_west + $core_east) / 2}] $core_east] {
    set part [lmap sink $spine_sinks {
        expr {[lindex $sink 2] >= $low && [lindex $sink 2] < $high ? $sink : [continue]}
    }]
    set half_tiles [lmap iterm $tile_pins {
        expr {[lindex [microns_xy $iterm] 0] >= $low && [lindex [microns_xy $iterm] 0] < $high ? $iterm : [continue]}
    }]
    set pins  [concat [all_pins $part] [lmap iterm $half_tiles {pin_name $iterm}]]
    set child [buffer_loads $net $pins [expr {($low + $high) / 2}] $trunk_y $half]
    foreach iterm $half_tiles {
        lassign [microns_xy $iterm] x pin_y
        set tile [[$iterm getInst] getName]
        set run  [buffer_loads $child [list [pin_name $iterm]] $x $trunk_y $tile]
        if {$pin_y > $spine_high - 1.0} {
            buffer_loads $run [list [pin_name $iterm]] $x [expr {$spine_high - 1.0}] ${tile}_pin $tap_buffer
        }
    }
    build_level $child $part $low $high 2 $half
}

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

# --------------------------------------------------------------- balancing
# Every group of registers is brought to the latest group's mean arrival at
# SS by delay buffers ahead of it: a clock gate with its registers, a
# register file and a tap's ungated flops. A tile, whose registers follow
# its clk pin by the mean insertion delay that the tile's views record, is
# brought to its own port registers afterwards.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency_file [open $tile_views/mlse_tile_ss.latency]
set tile_latency [expr {[string trim [read $latency_file]] * 1e-9}]
close $latency_file

proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

proc group_arrivals {} {
    global block gates macros tile_latency
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set by_inst [dict create]
    dict for {pin times} $latencies {
        dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $times slow]
    }
    set groups [dict create]
    foreach inst $gates {
        set times {}
        foreach iterm [[driven_net $inst GCLK] getITerms] {
            # Registers below the gate's leaf tree
            lappend times {*}[leaf_times $iterm $by_inst]
        }
        if {[llength $times] > 0} {
            dict set groups [pin_name [$inst findITerm CLK]] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clktrunk_*_flops* $name] || [string match clktrunk_*_macro* $name]} {
            set times [leaf_times [$inst findITerm Y] $by_inst]
            if {[llength $times] == 0} {
                # A register file's clock pins
                foreach iterm [[driven_net $inst Y] getITerms] {
                    if {[$iterm getIoType] eq "INPUT"} {
                        lappend times [pin_arrival [pin_name $iterm]]
                    }
                }
            }
            dict set groups $name/A [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        } elseif {[[$inst getMaster] getName] eq "mlse_tile"} {
            dict set groups $name/clk [expr {[pin_arrival $name/clk] + $tile_latency}]
        }
    }
    return $groups
}

# Register arrivals below an instance pin, through clock buffers.
proc leaf_times {iterm by_inst} {
    set times {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $by_inst $name]} {
            lappend times [dict get $by_inst $name]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend times {*}[leaf_times [$inst findITerm Y] $by_inst]
        }
    }
    return $times
}

# Delay buffers ahead of a group's clock pin.
proc insert_delay {iterm count} {
    global block delay_buffer trunk_buffer tap_buffer
    set pin [pin_name $iterm]
    # A BUFx2 that drives a tile's clk pin (5.4 fF and its wire) takes
    # about 34 ps at SS, not 18, and left four tiles 16 ps late. A
    # tile's delay buffers go ahead of the buffer that drives its pin
    # instead, which also keeps that pin's edge sharp.
    if {[[[$iterm getInst] getMaster] getName] eq "mlse_tile"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [list $trunk_buffer $tap_buffer]
                || [llength [[$iterm getNet] getITerms]] != 2} {
            utl::error FLW 357 "cts: $pin is not driven by a clock buffer of its own"
        }
        set iterm [[$driver getInst] findITerm A]
    }
    lassign [microns_xy $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer \
            -buffer_cell $delay_buffer \
            -net         [[$iterm getNet] getName] \
            -load_pins   [list [pin_name $iterm]] \
            -location    [list $x $y] \
            -buffer_name clkdelay \
            -net_name    clknet_delay
    }
}

# --------------------------------------------------------------- schedule
# Register files and the input stage are clocked ahead of the target
# (schedule.tcl).
set advance [scheduled_groups]
utl::info FLW 365 "cts: [dict size $advance] groups scheduled early"

# The target is the latest group's arrival before balancing, and stays
# fixed, so that a delay buffer's overshoot never raises it. A group that
# is early by more than two thirds of a buffer gets as many as make up the
# difference. Tiles are balanced after the other groups, against their own
# port registers (below).
set step   18e-12
set groups [group_arrivals]
set target [tcl::mathfunc::max {*}[dict values $groups]]
set tile_groups [lmap iterm $tile_pins {pin_name $iterm}]
set out [open $build_dir/cts_balance_initial.rpt w]
dict for {pin time} $groups {
    puts $out [format "%8.1f  %s" [expr {$time * 1e12}] $pin]
}
close $out
proc goal {pin} {
    global advance target step
    return [expr {$target - ([dict exists $advance $pin] ? [dict get $advance $pin] * $step : 0)}]
}

# In the first round, buffers that every group on a tap's net needs go
# ahead of the tap, shared, so that the paths between those groups see
# them as common clock path.
proc shared_delay {counts} {
    global block
    set shared 0
    # Drivers are taken in the order of their names. Handles name memory
    # addresses, so an order by handle changes from one session to the
    # next, and with it the delay buffers' names and what follows.
    set drivers [dict create]
    dict for {pin count} $counts {
        set driver [[[$block findITerm $pin] getNet] getFirstOutput]
        dict set drivers [pin_name $driver] $driver
    }
    foreach name [lsort -dictionary [dict keys $drivers]] {
        set driver [dict get $drivers $name]
        set loads [lmap iterm [[$driver getNet] getITerms] {
            expr {[$iterm getIoType] eq "INPUT" ? [pin_name $iterm] : [continue]}
        }]
        if {[llength $loads] < 2 || [llength [lmap pin $loads {expr {[dict exists $counts $pin] ? $pin : [continue]}}]] < [llength $loads]} {
            continue
        }
        set common [tcl::mathfunc::min {*}[lmap pin $loads {dict get $counts $pin}]]
        if {$common < 1} {
            continue
        }
        insert_delay [[$driver getInst] findITerm A] $common
        foreach pin $loads {
            dict incr counts $pin [expr {-$common}]
        }
        incr shared $common
    }
    utl::info FLW 366 "cts: $shared delay buffers shared ahead of taps"
    return [list $counts $shared]
}

for {set round 1} {$round <= 6} {incr round} {
    set added  0
    set counts [dict create]
    dict for {pin time} $groups {
        if {$pin ni $tile_groups} {
            dict set counts $pin [expr {max(0, int(([goal $pin] - $time) / $step + 1.0 / 3))}]
        }
    }
    if {$round == 1} {
        lassign [shared_delay $counts] counts added
    }
    dict for {pin count} $counts {
        if {$count > 0} {
            insert_delay [$block findITerm $pin] $count
            incr added $count
        }
    }
    if {$added > 0} {
        detailed_placement
        estimate_parasitics -placement
    }
    set groups [group_arrivals]
    set offsets [lmap {pin time} $groups {expr {$pin in $tile_groups ? [continue] : $time - [goal $pin]}}]
    set spread [expr {-[tcl::mathfunc::min {*}$offsets] * 1e12}]
    set late   [expr {[tcl::mathfunc::max {*}$offsets] * 1e12}]
    utl::info FLW 354 [format "cts: balancing round %d, %d delay buffers, %d groups up to %.1f ps early and %.1f ps late" \
        $round $added [llength $offsets] $spread $late]
    if {$added == 0} {
        break
    }
}

# A tile is brought to the mean arrival of the top registers that launch
# into it or capture from it (tile_ports.tcl), one delay buffer a round
# while it is early by more than half a buffer's delay ahead of its pin
# driver (19.9 ps at SS). Balanced to the latest group instead, the south
# tiles took two buffers each, and u_tile0 and u_tile3 stood 14.6 and
# 17.4 ps after their port registers at the tree, 20.6 and 21.7 ps once
# routed.
set tile_step 19.9e-12
proc tile_port_means {} {
    global block tile_pins
    set by_inst [dict create]
    dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set by_inst [string map {\\ ""} [[sta::sta_to_db_inst [$pin instance]] getName]] [dict get $times slow]
    }
    set means [dict create]
    foreach iterm $tile_pins {
        set times [lmap name [port_flops [$iterm getInst]] {
            expr {[dict exists $by_inst $name] ? [dict get $by_inst $name] : [continue]}
        }]
        if {[llength $times] == 0} {
            utl::error FLW 358 "cts: no port registers found for [[$iterm getInst] getName]"
        }
        dict set means [pin_name $iterm] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}
set tile_report {}
for {set round 1} {$round <= 4} {incr round} {
    set groups [group_arrivals]
    set means  [tile_port_means]
    set added  0
    set tile_report {}
    dict for {pin mean} $means {
        set early [expr {$mean - [dict get $groups $pin]}]
        lappend tile_report [format "%8.1f  %8.1f  %s" [expr {[dict get $groups $pin] * 1e12}] [expr {$mean * 1e12}] $pin]
        if {$early > $tile_step / 2} {
            insert_delay [$block findITerm $pin] 1
            incr added
        }
    }
    utl::info FLW 359 "cts: tile round $round, $added delay buffers"
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

set out [open $build_dir/cts_balance.rpt w]
puts $out "group mean arrival and its goal at SS (ps), placement parasitics"
dict for {pin time} [group_arrivals] {
    set aim [expr {$pin in $tile_groups ? "tile" : [format %.1f [expr {[goal $pin] * 1e12}]]}]
    puts $out [format "%8.1f  %8s  %s" [expr {$time * 1e12}] $aim $pin]
}
puts $out "\ntile mean arrival and its port registers' mean at SS (ps), placement parasitics"
puts $out [join $tile_report \n]
close $out

report_cts
check_placement -verbose

global_connect
write_db $build_dir/cts.odb
