# ============================================================================
# scan_order.tcl: scan chains ordered by clock branch, lock-up latches
# ============================================================================

# Both corners, as in the repair that follows.
set ::env(FLOW_CORNERS) "slow fast"
source flow/mlse_top/setup.tcl
source flow/common/scan_stitch.tcl
open_database cts

set ::clock_tree_built 1
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------ chains
# A chain is kept as {scan_in scan_out segments head tail}, traced back
# from scan_out: head is the net that feeds the first segment (behind the
# scan_in port's buffer) and tail the pin that the last segment drives.
proc trace_chain {scan_in scan_out} {
    set tail     [[ord::get_db_block] findBTerm $scan_out]
    set sink     $tail
    set net      [$tail getNet]
    set segments {}
    set visited  [dict create]
    while {$scan_in ni [lmap port [$net getBTerms] {$port getName}]} {
        if {[dict exists $visited [$net getName]]} {
            utl::error FLW 334 "scan order: chain $scan_out loops at net [$net getName]"
        }
        dict set visited [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 335 "scan order: $scan_out reaches net [$net getName], which has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            set segment [list $inst SI QN]
        } elseif {[string match DLL* $master] && $pin eq "Q"} {
            set segment [list $inst D Q]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
            set segment [list $inst "scan_in\[$bit\]" $pin]
        } elseif {[string match BUF* $master]} {
            set sink [$inst findITerm A]
            set net  [$sink getNet]
            continue
        } else {
            utl::error FLW 336 "scan order: [$inst getName]/$pin ($master) drives chain $scan_out"
        }
        if {[llength $segments] == 0} {
            set tail $sink
        }
        lappend segments $segment
        set sink [[lindex $segment 0] findITerm [lindex $segment 1]]
        set net  [$sink getNet]
    }
    set segments [lreverse $segments]
    return [list $scan_in $scan_out $segments [segment_net [lindex $segments 0] in] $tail]
}

proc segment_net {segment side} {
    lassign $segment inst in out
    return [[$inst findITerm [expr {$side eq "in" ? $in : $out}]] getNet]
}

proc chain_rewire {chain} {
    lassign $chain scan_in scan_out segments head tail
    set released [dict create]
    set net      $head
    foreach segment $segments {
        set sink [[lindex $segment 0] findITerm [lindex $segment 1]]
        if {[$sink getNet] ne $net} {
            dict set released [$sink getNet] 1
            $sink disconnect
            $sink connect $net
        }
        set net [segment_net $segment out]
    }
    if {[$tail getNet] ne $net} {
        dict set released [$tail getNet] 1
        $tail disconnect
        $tail connect $net
    }
    foreach old [dict keys $released] {
        if {$old ne "NULL"} {
            scan_prune $old
        }
    }
}

set chains {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]] {
    regexp {\[(\d+)\]} $port -> index
    lappend chains [trace_chain $port "scan_out\[$index\]"]
}

# ------------------------------------------------------------------- order
proc point_of {object} {
    if {[string match *dbBTerm $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[string match *dbInst $object]} {
        return [scan_centre $object]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        return [scan_centre [$object getInst]]
    }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Open path from start to end, nearest neighbour and then 2-opt
proc path_order {points start end} {
    set left  [lsearch -all $points *]
    set order {}
    set here  $start
    while {[llength $left] > 0} {
        set best [lindex $left 0]
        foreach index $left {
            if {[distance $here [lindex $points $index]] < [distance $here [lindex $points $best]]} {
                set best $index
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here [lindex $points $best]
    }

    set path [list $start {*}[lmap index $order {lindex $points $index}] $end]
    set count [llength $order]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set gain [expr {[distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
                    + [distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]
                    - [distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
                    - [distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
                if {$gain > 0} {
                    set path  [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

proc branch_of {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Clock tree cells above a flop, root first
proc ancestry {inst} {
    set path {}
    set net  [branch_of $inst]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell  [$driver getInst]
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            utl::error FLW 348 "scan order: [$cell getName] in the clock tree of [$inst getName] has no clock input"
        }
        lappend path $cell
        set net [$input getNet]
    }
    return [lreverse $path]
}

# Items {flop ancestry point} are split by their tree cell at depth, and
# the parts are taken in a path by their centres. Consecutive flops then
# share the deepest possible part of the tree, because the clock
# pessimism of a crossing grows with the tree below the common cell.
proc tree_order {items depth start end} {
    set parts [dict create]
    foreach item $items {
        dict lappend parts [lindex $item 1 $depth] $item
    }
    if {[dict size $parts] == 1 && [lindex [dict keys $parts] 0] ne ""} {
        return [tree_order $items [expr {$depth + 1}] $start $end]
    }
    if {[dict size $parts] == 1} {
        return [lmap index [path_order [lmap item $items {lindex $item 2}] $start $end] {
            lindex $items $index 0
        }]
    }

    set keys     [dict keys $parts]
    set centres  [lmap key $keys {mean_point [lmap item [dict get $parts $key] {lindex $item 2}]}]
    set sequence [path_order $centres $start $end]
    set ordered  {}
    set here     $start
    foreach index $sequence position [lsearch -all $sequence *] {
        set next [expr {$position + 1 < [llength $sequence]
            ? [lindex $centres [lindex $sequence [expr {$position + 1}]]] : $end}]
        lappend ordered {*}[tree_order [dict get $parts [lindex $keys $index]] [expr {$depth + 1}] $here $next]
        set here [point_of [lindex $ordered end]]
    }
    return $ordered
}

# ------------------------------------------------------ balanced chain ends
# The last top flop of a chain feeds its first tile segment in shift, and
# the tree clocks each tile at the target with the balanced groups. The
# early groups (schedule.tcl) are clocked ahead of it, so a chain that feeds
# a tile ends on a balanced flop (specification section 9).
source flow/mlse_top/schedule.tcl
set early_groups [scheduled_groups]

proc is_early {flop} {
    return [dict exists $::early_groups [clock_group [$flop findITerm CLK]]]
}

proc chain_flops {chain} {
    return [lmap segment [lindex $chain 2] {expr {[lindex $segment 2] eq "QN" ? [lindex $segment 0] : [continue]}}]
}

proc balanced_flops {flops} {
    return [lmap flop $flops {expr {[is_early $flop] || [string match *stage1* [$flop getName]] ? [continue] : $flop}}]
}

proc replace_flop {chain old new} {
    set segments [lindex $chain 2]
    set position [lsearch -exact -index 0 $segments $old]
    return [lreplace $chain 2 2 [lreplace $segments $position $position [list $new SI QN]]]
}

# A chain that feeds a tile and has no balanced flop takes the balanced
# flop nearest its first tile segment from another chain that feeds a tile
# (a core chain, so that no chain mixes clock domains) and keeps one of its
# own, and gives back its own flop nearest to that one. Both chains keep
# their lengths.
proc exchange_flops {chains} {
    set exchanged {}
    foreach receiver [lsearch -all $chains *] {
        set flops  [chain_flops [lindex $chains $receiver]]
        set others [lrange [lindex $chains $receiver 2] [llength $flops] end]
        if {[llength $others] == 0 || [llength $flops] == 0 || [llength [balanced_flops $flops]] > 0} {
            continue
        }
        set end  [point_of [[lindex $others 0 0] findITerm [lindex $others 0 1]]]
        set best {}
        foreach donor [lsearch -all $chains *] {
            set donor_flops [chain_flops [lindex $chains $donor]]
            if {$donor == $receiver || [llength [lindex $chains $donor 2]] == [llength $donor_flops]} {
                continue
            }
            set balanced [balanced_flops $donor_flops]
            if {[llength $balanced] < 2} {
                continue
            }
            foreach flop $balanced {
                set gap [distance $end [point_of $flop]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $donor $flop]
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 375 "scan order: chain [lindex $chains $receiver 0] has no balanced flop, and no other chain can give one"
        }
        lassign $best gap donor given
        set taken {}
        foreach flop $flops {
            if {![string match *stage1* [$flop getName]] && ($taken eq ""
                    || [distance [point_of $given] [point_of $flop]] < [distance [point_of $given] [point_of $taken]])} {
                set taken $flop
            }
        }
        lset chains $receiver [replace_flop [lindex $chains $receiver] $taken $given]
        lset chains $donor    [replace_flop [lindex $chains $donor] $given $taken]
        lappend exchanged "[lindex $chains $receiver 0] [$given getName] <-> [lindex $chains $donor 0] [$taken getName]"
    }
    utl::info FLW 376 "scan order: [llength $exchanged] flops exchanged between chains"
    foreach line $exchanged {
        utl::info FLW 377 "scan order: exchanged $line"
    }
    return $chains
}

# The tree order's last flops, where they belong to early groups, change
# places with the balanced flops before them.
proc balanced_tail {ordered} {
    set early_start [llength $ordered]
    while {$early_start > 0 && [is_early [lindex $ordered [expr {$early_start - 1}]]]} {
        incr early_start -1
    }
    if {$early_start == 0 || $early_start == [llength $ordered]} {
        return $ordered
    }
    set balanced_start $early_start
    while {$balanced_start > 0 && ![is_early [lindex $ordered [expr {$balanced_start - 1}]]]} {
        incr balanced_start -1
    }
    return [concat [lrange $ordered 0 [expr {$balanced_start - 1}]] [lrange $ordered $early_start end] \
        [lrange $ordered $balanced_start [expr {$early_start - 1}]]]
}

# A synchronizer's first stage that would end its branch or the chain
# changes place with the flop before it, so that no latch follows it.
proc order_chain {chain} {
    lassign $chain scan_in scan_out segments head tail
    set flops  [lmap segment $segments {expr {[lindex $segment 2] eq "QN" ? [lindex $segment 0] : [continue]}}]
    set others [lrange $segments [llength $flops] end]
    if {[lsearch -index 2 -exact $others QN] >= 0} {
        utl::error FLW 337 "scan order: the flops of chain $scan_in are not all ahead of its tile segments"
    }

    set driver  [$head getFirstOutput]
    set start   [point_of [expr {$driver eq "NULL" ? [[ord::get_db_block] findBTerm $scan_in] : $driver}]]
    set end     [point_of [expr {[llength $others] > 0 ? [[lindex $others 0 0] findITerm [lindex $others 0 1]] : $tail}]]
    set items   [lmap flop $flops {list $flop [ancestry $flop] [point_of $flop]}]
    set ordered [tree_order $items 0 $start $end]
    if {[llength $others] > 0} {
        set ordered [balanced_tail $ordered]
    }

    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set flop [lindex $ordered $index]
        set next [lindex $ordered [expr {$index + 1}]]
        set before [lindex $ordered [expr {$index - 1}]]
        if {[string match *stage1* [$flop getName]] && ($next eq "" || [branch_of $next] ne [branch_of $flop])
                && [branch_of $before] eq [branch_of $flop] && ![string match *stage1* [$before getName]]} {
            set ordered [lreplace $ordered [expr {$index - 1}] $index $flop $before]
        }
    }
    if {[llength $others] == 0 && [string match *stage1* [[lindex $ordered end] getName]]} {
        utl::error FLW 338 "scan order: chain $scan_in would end on [[lindex $ordered end] getName]"
    }
    set segments [concat [lmap flop $ordered {list $flop SI QN}] $others]
    return [list $scan_in $scan_out $segments $head $tail]
}

# Pin-to-pin distance along a chain
proc chain_wire_length {chain} {
    set total 0
    set here  {}
    foreach segment [lindex $chain 2] {
        set point [point_of [[lindex $segment 0] findITerm [lindex $segment 1]]]
        if {$here ne ""} {
            incr total [distance $here $point]
        }
        set here [point_of [[lindex $segment 0] findITerm [lindex $segment 2]]]
    }
    return [ord::dbu_to_microns $total]
}

set placed_length [tcl::mathop::+ {*}[lmap chain $chains {chain_wire_length $chain}]]
set chains        [lmap chain [exchange_flops $chains] {order_chain $chain}]
foreach chain $chains {
    chain_rewire $chain
}
set ordered_length [tcl::mathop::+ {*}[lmap chain $chains {chain_wire_length $chain}]]
utl::info FLW 339 [format "scan order: %d chains, scan wire %.0f um in placement order, %.0f um in tree order" \
    [llength $chains] $placed_length $ordered_length]

# ---------------------------------------------------------------- crossings
estimate_parasitics -placement

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrivals {inst pin} {
    set vertex [lindex [[sta_pin [$inst findITerm $pin]] vertices] 0]
    set times  [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
    return [list [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
}

proc hold_slack {iterm} {
    return [get_property [sta_pin $iterm] slack_min]
}

proc is_flop {segment} {
    return [expr {[lindex $segment 2] eq "QN"}]
}

proc is_latch {segment} {
    return [expr {[lindex $segment 2] eq "Q"}]
}

# Links {scan_in position kind launch capture pin hold_slack}
proc chain_links {chain} {
    lassign $chain scan_in scan_out segments head tail
    set links {}
    foreach previous [lrange $segments 0 end-1] segment [lrange $segments 1 end] \
        position [lrange [lsearch -all $segments *] 1 end] {
        lassign $segment capture pin
        set launch [lindex $previous 0]
        if {[is_flop $segment] || [is_latch $segment]} {
            set kind [expr {[is_flop $previous] && [branch_of $launch] eq [branch_of $capture] ? "same" : "branch"}]
        } else {
            set kind [expr {[is_flop $previous] || [is_latch $previous] ? "tile" : "tile-tile"}]
        }
        lappend links [list $scan_in $position $kind $launch $capture $pin [hold_slack [$capture findITerm $pin]]]
    }
    return $links
}

proc worst {values} {
    return [expr {[llength $values] > 0 ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}

set links [concat {*}[lmap chain $chains {chain_links $chain}]]
foreach kind {same branch tile tile-tile} {
    set slacks [lmap link $links {expr {[lindex $link 2] eq $kind ? [lindex $link 6] : [continue]}}]
    utl::info FLW 345 "scan order: [llength $slacks] $kind links, worst hold [worst $slacks] ps"
}
set first [lmap chain $chains {hold_slack [[lindex $chain 2 0 0] findITerm [lindex $chain 2 0 1]]}]
utl::info FLW 347 "scan order: worst hold from a scan_in port [worst $first] ps"

# ---------------------------------------------------------- lock-up latches
# A crossing under latch_below of hold gets a latch open while the
# launching flop's clock is low, clocked from that flop's net, so that the
# capture pin is held by the falling edge. The repair keeps 10 ps, and
# 5 ps covers the drift of these slacks to global-route parasitics.
set latch_below  15.0
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set crossings    [dict create]
foreach link $links {
    if {[lindex $link 2] in {branch tile}} {
        dict set crossings [lindex $link 0],[lindex $link 1] $link
    }
}

set latched {}
set chains [lmap chain $chains {
    lassign $chain scan_in scan_out segments head tail
    set result {}
    foreach segment $segments position [lsearch -all $segments *] {
        if {[dict exists $crossings $scan_in,$position]} {
            lassign [lrange [dict get $crossings $scan_in,$position] 2 end] kind launch capture pin slack
            if {$slack < $latch_below && ![string match *stage1* [$launch getName]]} {
                regexp {\[(\d+)\]} $scan_in -> index
                set name  scan_lockup_${index}_[llength $latched]
                set latch [odb::dbInst_create $block $latch_master $name]
                $latch setLocation {*}[$launch getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [branch_of $launch]
                [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
                lappend result [list $latch D Q]
                lappend latched $name
            }
        }
        lappend result $segment
    }
    list $scan_in $scan_out $result $head $tail
}]
foreach chain $chains {
    chain_rewire $chain
}
set tight [dict filter $crossings script {key link} {expr {[lindex $link 6] < $latch_below}}]
utl::info FLW 346 [format "scan order: %d crossings, %d under %.1f ps of hold, %d lock-up latches" \
    [dict size $crossings] [dict size $tight] $latch_below [llength $latched]]

# Every chain is traced again from its scan_out port.
proc segment_names {segments} {
    return [lmap segment $segments {list [[lindex $segment 0] getName] {*}[lrange $segment 1 2]}]
}
foreach chain $chains {
    lassign $chain scan_in scan_out segments
    if {[segment_names [lindex [trace_chain $scan_in $scan_out] 2]] ne [segment_names $segments]} {
        utl::error FLW 349 "scan order: chain $scan_in does not trace back in its new order"
    }
}

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------ report
set now [dict create]
foreach link [concat {*}[lmap chain $chains {chain_links $chain}]] {
    lassign $link scan_in position kind launch capture pin slack
    dict set now [$capture getName]/$pin $slack
}

set out [open $build_dir/reports/scan_crossings.txt w]
puts $out "scan chain crossings, clock arrivals at SS and FF and hold slack before the latches and now,"
puts $out "worst of SS and FF, placement parasitics (ps); a tile's arrival is at its clk pin"
puts $out [format "%-12s %-6s %9s %9s %10s %10s %7s %7s %7s  %s" chain kind launch_ss launch_ff capture_ss \
    capture_ff before latch_d capture "launch -> capture"]
dict for {key link} $crossings {
    lassign $link scan_in position kind launch capture pin slack
    lassign [arrivals $launch CLK] launch_ss launch_ff
    lassign [arrivals $capture [expr {$kind eq "tile" ? "clk" : "CLK"}]] capture_ss capture_ff
    set latch_d "-"
    set driver  [[[$capture findITerm $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $latch_master} {
        set latch_d [format %.1f [hold_slack [[$driver getInst] findITerm D]]]
    }
    puts $out [format "%-12s %-6s %9.1f %9.1f %10.1f %10.1f %7.1f %7s %7.1f  %s -> %s" $scan_in $kind \
        $launch_ss $launch_ff $capture_ss $capture_ff $slack $latch_d [dict get $now [$capture getName]/$pin] \
        [$launch getName] [$capture getName]/$pin]
}
close $out
scan_report [lmap chain $chains {lrange $chain 0 2}] $build_dir/reports/scan_chains_cts.txt

global_connect
write_db $build_dir/scan_order.odb
