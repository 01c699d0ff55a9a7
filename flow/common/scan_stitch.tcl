# ============================================================================
# scan_stitch.tcl: scan chain order and wiring by placement
# ============================================================================
# A chain is a list of segments {instance in_pin out_pin}: {flop SI QN} for
# a scan flop, or a hardened block's own chain pins. SDFH has only QN, so
# every flop inverts the shifted data once.

# ------------------------------------------------------------- scan flops
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------ order
# Sweep the west half of the flops southward in bands of band_um, then the
# east half northward, reversing direction in every band. The chain then
# starts and ends at the north side of its area, next to the scan pins.
proc scan_order {flops band_um} {
    set band   [ord::microns_to_dbu $band_um]
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[scan_centre $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set west   [lrange $placed 0 [expr {$half - 1}]]
    set east   [lrange $placed $half end]

    set order {}
    foreach {side downward} [list $west 1 $east 0] {
        set bands {}
        foreach item $side {
            dict lappend bands [expr {[lindex $item 2] / $band}] $item
        }
        set rows [lsort -integer [dict keys $bands]]
        if {$downward} {
            set rows [lreverse $rows]
        }
        set eastward 1
        foreach row $rows {
            set items [lsort -integer -index 1 [dict get $bands $row]]
            if {!$eastward} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend order [lindex $item 0]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# ----------------------------------------------------------------- wiring
# Drop a net that drives nothing any more, with its tie or buffer driver.
proc scan_prune {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads   {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 0} {
        return
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                scan_prune $input
            }
        }
    }
    odb::dbNet_destroy $net
}

proc scan_connect {scan_in segments scan_out} {
    set block  [ord::get_db_block]
    set in_pin [$block findBTerm $scan_in]
    set net    [$in_pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_pin connect $net
    }

    set released {}
    foreach segment $segments {
        lassign $segment inst in out
        set sink [$inst findITerm $in]
        dict set released [$sink getNet] 1
        $sink disconnect
        $sink connect $net
        set net [[$inst findITerm $out] getNet]
    }

    set out_pin [$block findBTerm $scan_out]
    dict set released [$out_pin getNet] 1
    $out_pin disconnect
    $out_pin connect $net

    # Pruned once at the end, because the tie net has thousands of loads.
    foreach old [dict keys $released] {
        if {$old ne "NULL" && [$old getName] ne [$net getName]} {
            scan_prune $old
        }
    }
}

# ----------------------------------------------------------------- report
# chains: a list of {scan_in scan_out segments}
proc scan_report {chains file} {
    set out [open $file w]
    puts $out [format "%-12s %-12s %8s %10s" in out flops inversion]
    foreach chain $chains {
        lassign $chain scan_in scan_out segments
        set flops 0
        foreach segment $segments {
            if {[lindex $segment 2] eq "QN"} {
                incr flops
            }
        }
        puts $out [format "%-12s %-12s %8d %10s" $scan_in $scan_out $flops [expr {$flops % 2 ? "odd" : "even"}]]
    }
    foreach chain $chains {
        lassign $chain scan_in scan_out segments
        puts $out "\nchain $scan_in -> $scan_out"
        foreach segment $segments {
            puts $out "  [[lindex $segment 0] getName] [lindex $segment 1] [lindex $segment 2]"
        }
    }
    close $out
}
