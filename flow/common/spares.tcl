# ============================================================================
# spares.tcl: spare cell groups, tied off and fixed
# ============================================================================
# Sourced by a level's spares stage after it sets spare_groups, a list of
# {name x_um y_um clock_port}. Each group is one run of abutted cells on the
# free row nearest its point, on one tie-low net.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------- mix
# The flow's own sizes (it keeps *xp* cells out), so a fix uses cells that
# the design is timed with. The kit has no two-to-one mux, so AO22 with a
# spare inverter on its select serves.
set spare_mix {
    flop   SDFHx1_ASAP7_75t_L
    inv    INVx1_ASAP7_75t_L
    inv    INVx1_ASAP7_75t_L
    nand   NAND2x1_ASAP7_75t_L
    nand   NAND2x1_ASAP7_75t_L
    tie    TIELOx1_ASAP7_75t_L
    nor    NOR2x1_ASAP7_75t_L
    nor    NOR2x1_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L
    aoi    AOI21x1_ASAP7_75t_L
    oai    OAI21x1_ASAP7_75t_L
    select AO22x1_ASAP7_75t_L
}

set group_width 0
foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 60 "spares: $master_name is not in the libraries"
    }
    incr group_width [$master getWidth]
}

# ------------------------------------------------------------- free sites
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments {}
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$db_row getOrient]]
}

set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc span_free {y low high} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach used [dict get $taken $y] {
        if {$low < [lindex $used 1] && $high > [lindex $used 0]} {
            return 0
        }
    }
    return 1
}

# The nearest row first, then the nearest start in it; a start is tried in
# site steps outwards from the point.
proc free_run {x y width} {
    global row_segments site_w
    set rows [lsort -integer [dict keys $row_segments]]
    set by_distance [lsort -integer -index 0 [lmap row_y $rows {list [expr {abs($row_y - $y)}] $row_y}]]
    foreach item [lrange $by_distance 0 59] {
        set row_y [lindex $item 1]
        for {set step 0} {$step < 400} {incr step} {
            foreach segment [dict get $row_segments $row_y] {
                lassign $segment low high orient
                set origin [expr {$low + (($x - $width / 2 - $low) / $site_w) * $site_w}]
                foreach start [list [expr {$origin + $step * $site_w}] [expr {$origin - $step * $site_w}]] {
                    if {$start >= $low && $start + $width <= $high && [span_free $row_y $start [expr {$start + $width}]]} {
                        return [list $start $row_y $orient]
                    }
                }
            }
        }
    }
    return {}
}

# ------------------------------------------------------------- groups
set report [open $build_dir/spares.tsv w]
puts $report "instance\tcell\tkind\tx_um\ty_um\tclock"
set created 0
set untouchable {}
foreach group $spare_groups {
    lassign $group name x_um y_um clock_port
    set clock_term [$block findBTerm $clock_port]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        utl::error FLW 61 "spares: group $name names clock $clock_port, which is not a connected port"
    }
    set clock_net [$clock_term getNet]

    set place [free_run [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um] $group_width]
    if {$place eq ""} {
        utl::error FLW 62 "spares: no free run of [ord::dbu_to_microns $group_width] um near group $name"
    }
    lassign $place x y orient

    set low_net [odb::dbNet_create $block spare_${name}_low]
    set count {}
    foreach {kind master_name} $spare_mix {
        set master [$db findMaster $master_name]
        dict incr count $kind
        set inst_name [expr {$kind eq "tie" || $kind eq "flop" || $kind eq "xor" || $kind eq "aoi" || $kind eq "oai" || $kind eq "select"
                             ? "spare_${name}_$kind" : "spare_${name}_${kind}_[expr {[dict get $count $kind] - 1}]"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $low_net
            } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low_net
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind ne "flop"} {
            lappend untouchable $inst
        }
        dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $inst_name $master_name $kind \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$kind eq "flop" ? $clock_port : "-"}]]
        set x [expr {$x + [$master getWidth]}]
        incr created
    }
    lappend untouchable $low_net
}
close $report
utl::info FLW 63 "spares: $created cells in [llength $spare_groups] groups"

# Supplies first, since global_connect skips a cell that is not to be
# touched. The tree builder stops on such a flop (ODB-0370), so the flops
# get the mark once the tree is built.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
