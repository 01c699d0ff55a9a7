# ============================================================================
# schedule.tcl: clock groups that the top's tree reaches early
# ============================================================================
# Used by the tree (cts.tcl) and by its stage report (stage_timing.tcl).
# The advance of each group is given in the tree's delay buffers, about
# 18 ps each at SS (specification section 10.3).

set regfile_advance 5
set input_advance   2

# The group of a register or macro clock pin: the clock gate above it, or
# the tap buffer of a register file or of ungated flops.
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]/CLK
        }
        if {[regexp {^clktrunk_.*_(flops|macro)} [$inst getName]]} {
            return [$inst getName]/A
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 364 "schedule: no clock group above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers whose D pin the nets reach through logic: a dict of instance
# to clock group.
proc data_registers {nets} {
    set found   [dict create]
    set visited [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found $inst [clock_group [$inst findITerm CLK]]
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Scheduled groups: a dict of group pin to advance in delay buffers.
# Register files are the hard macros other than the tile. The input
# stage is the registers behind the sample ports and those that they feed.
proc scheduled_groups {} {
    global regfile_advance input_advance
    set block   [ord::get_db_block]
    set advance [dict create]
    foreach cell [get_cells *] {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {![$master isBlock] || [$master getName] eq "mlse_tile"} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                dict set advance [clock_group [sta::sta_to_db_pin $pin]] $regfile_advance
            }
        }
    }

    set sample_nets {}
    foreach port [$block getBTerms] {
        if {[string match smp_* [$port getName]] && [$port getNet] ne "NULL"} {
            lappend sample_nets [$port getNet]
        }
    }
    set capture   [data_registers $sample_nets]
    set following [data_registers [lmap inst [dict keys $capture] {[$inst findITerm QN] getNet}]]
    foreach group [concat [dict values $capture] [dict values $following]] {
        dict set advance $group $input_advance
    }
    return $advance
}
