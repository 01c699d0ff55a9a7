# ============================================================================
# tile_ports.tcl: the top's registers that launch into or capture from a tile
# ============================================================================
# port_flops is used by the tree's balancing (cts.tcl) and by the tile
# balance report (stage_timing.tcl), so that both judge a tile against the
# same registers; scan_feeders by the report in shift.

# Flops within eight cells of a tile's signal pins, through any logic.
proc port_flops {tile} {
    set found    [dict create]
    set frontier {}
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "clk" && [$net getSigType] eq "SIGNAL"} {
            lappend frontier [list $net [$iterm getIoType]]
        }
    }
    set visited [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net direction
            if {[dict exists $visited $net,$direction] || [llength [$net getITerms]] > 64} {
                continue
            }
            dict set visited $net,$direction 1
            # Toward the tile's inputs the search goes to drivers, from its
            # outputs to loads.
            set wanted [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$inst eq $tile || [$iterm getIoType] ne $wanted} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    dict set found [string map {\\ ""} [$inst getName]] 1
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq $direction && [$other getNet] ne "NULL"
                        && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [list [$other getNet] $direction]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

# In shift, the top registers that feed a tile are the last top flops of
# the chains that enter it: the flops that drive its scan_in pins through
# buffers and lock-up latches. A scan_in pin driven by a tile's scan_out
# has none.
proc scan_feeders {tile} {
    set found [dict create]
    foreach iterm [$tile getITerms] {
        if {![regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                utl::error FLW 378 "tile ports: [$tile getName]/[[$iterm getMTerm] getName] is fed from a port"
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                break
            } elseif {[string match SDFH* $master]} {
                dict set found [string map {\\ ""} [$inst getName]] 1
                break
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                set net [[$inst findITerm A] getNet]
            } elseif {[string match DLL* $master]} {
                set net [[$inst findITerm D] getNet]
            } else {
                utl::error FLW 379 "tile ports: [$inst getName] ($master) drives the chain into\
                    [$tile getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [dict keys $found]
}
