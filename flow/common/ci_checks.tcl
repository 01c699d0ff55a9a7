# ============================================================================
# ci_checks.tcl: constraint, supply and macro facts for ci_check.py
# ============================================================================
# Each fact is one line 'ci-fact KIND TEXT'. MODE names an SDC mode, or is
# 'layout' for the supplies and macros.

source flow/common/setup.tcl
open_database $::env(CI_STAGE)

set level $::env(LEVEL)
set mode  $::env(MODE)
set block [ord::get_db_block]

proc fact {kind text} {
    puts "ci-fact $kind $text"
}

# Indented lines of a check_setup report are the objects it found.
proc setup_objects {kind flag} {
    utl::teeStringBegin
    check_setup -verbose $flag
    foreach line [split [utl::teeStringEnd] \n] {
        if {[regexp {^\s+(\S.*)$} $line -> name]} {
            fact $kind $name
        }
    }
}

if {$mode ne "layout"} {
    # ----------------------------------------------------------- constraints
    # Any STA warning while the SDC is read (a get_* that matches nothing,
    # most often) counts as an error.
    utl::teeStringBegin
    set failed [catch {read_sdc constraints/$level.$mode.sdc} message]
    set said [utl::teeStringEnd]
    if {$failed} {
        fact sdc "read_sdc stopped: $message"
    }
    foreach line [split $said \n] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            fact sdc $line
        }
    }

    # ------------------------------------------------------------- endpoints
    setup_objects unconstrained -unconstrained_endpoints
    setup_objects unclocked     -no_clock
    setup_objects clocks        -multiple_clock
    setup_objects loop          -loops
    setup_objects generated     -generated_clocks
    fact done $mode
    exit
}

# ---------------------------------------------------------------- supplies
# Cells are not yet legal after global placement, so the grid is checked
# on its own and every cell for its supply pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fact supply "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fact supply "$net does not exist"
        continue
    }
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    set said [utl::teeStringEnd]
    if {$failed} {
        fact supply "check_power_grid -net $net: $message"
    }
    foreach line [split $said \n] {
        if {[regexp {\[(WARNING|ERROR) PSM-\d+\]} $line]} {
            fact supply $line
        }
    }
}

# ------------------------------------------------------------------ macros
# A macro is placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro.
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fact macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fact macro "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fact macro "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fact macro "$name overlaps [$other getName]"
        }
    }
}
fact done layout
