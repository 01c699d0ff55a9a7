# ============================================================================
# flat_timing.tcl: both levels timed flat from sign-off outputs
# ============================================================================
# Run from the project's root in OpenSTA, one mode per session:
#   env TILE_OUT=build/signoff/mlse_tile TOP_OUT=build/signoff/mlse_top MODE=func \
#       REPORT=build/flat/flat_func.rpt sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl

set tile_out $::env(TILE_OUT)
set top_out  $::env(TOP_OUT)
set mode     $::env(MODE)
set report   $::env(REPORT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Each ASAP7 library repeats a timing group on an output pin (STA-1212).
suppress_msg 1212

proc fail {message} {
    puts stderr "flat_timing: $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

proc ps {seconds} {
    if {abs($seconds) > 1e10} {
        return "none"
    }
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# ------------------------------------------------------------------ inputs
# Sign-off names its extraction corners SS and FF.
set corners {slow SS fast FF}
set missing {}
foreach level_out [list $tile_out $top_out] {
    set files [list $level_out/layout/final.v]
    foreach {corner process} $corners {
        lappend files $level_out/parasitics/$process.spef
    }
    foreach file $files {
        if {![file isfile $file]} {
            lappend missing $file
        }
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not '$mode'"
}

if {[catch {

# ----------------------------------------------------------------- liberty
# With the when condition on the ICG clock arcs, OpenSTA loses every gated
# clock in shift mode and leaves the registers behind the gates
# unconstrained. Copies of the sequential libraries drop that condition,
# as the sign-off timer does.
set icg_condition {when : "(ENA) + (!ENA * SE)";}
set lib_copies [file join [file dirname $report] liberty_$mode]
file mkdir $lib_copies

proc without_icg_condition {lib} {
    global icg_condition lib_copies
    set source [open $lib rb]
    set text   [read $source]
    close $source
    if {[file extension $lib] eq ".gz"} {
        set text [zlib gunzip $text]
    }
    set copy [file join $lib_copies [string map {.lib.gz .lib} [file tail $lib]]]
    set sink [open $copy wb]
    puts -nonewline $sink [string map [list $icg_condition ""] $text]
    close $sink
    return $copy
}

# The register-file macros have a typical view only. It stands in at both
# corners, and the top's SDC derates it by 10%.
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]
foreach {corner process} $corners {
    set corner_libs($corner) {}
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
                if {$group eq "SEQ"} {
                    set lib [without_icg_condition $lib]
                }
                read_liberty $lib
                lappend corner_libs($corner) $lib
            }
        }
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ---------------------------------------------------------------- netlists
read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -no_black_boxes mlse_top

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mlse_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    fail "the top holds [llength $tiles] instances of mlse_tile, not 8: $tiles"
}

# -------------------------------------------------------------- parasitics
# The top's SPEF must be read first. A tile's SPEF then adds each port net
# to the top net outside it, where a later top read would replace the
# whole network.
foreach {corner process} $corners {
    read_spef -name $corner $top_out/parasitics/$process.spef
    foreach tile $tiles {
        read_spef -name $corner -path $tile $tile_out/parasitics/$process.spef
    }
    define_scene $corner -liberty [concat $corner_libs($corner) $macro_libs] -spef $corner
}

# An unannotated driver counts only when its net has a load. Unused outputs
# (adder carries, clock-tree dummy loads, unread macro bits and inputs)
# have no wire to extract.
proc driver_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return -1
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
            incr loads
        }
    }
    $connected finish
    return $loads
}

set annotation {}
foreach {corner process} $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
            $text -> count listed partial partial_listed]} {
        fail "report_parasitic_annotation at $corner gave no summary:\n$text"
    }
    set drivers [lmap line [split [string trim $listed] \n] {string trim $line}]
    if {[llength $drivers] != $count} {
        fail "report_parasitic_annotation at $corner lists [llength $drivers] drivers and counts $count"
    }
    set loaded {}
    set floating 0
    foreach driver $drivers {
        set loads [driver_loads $driver]
        if {$loads < 0} {
            fail "report_parasitic_annotation at $corner names $driver, which the netlist does not hold"
        }
        if {$loads > 0} {
            lappend loaded $driver
        } else {
            incr floating
        }
    }
    set partial_drivers [lmap line [split [string trim $partial_listed] \n] {
        expr {[string match "  *" $line] ? [continue] : [string trim $line]}
    }]
    dict set annotation $corner [list $loaded $floating $partial $partial_drivers]
}

# ------------------------------------------------------------- constraints
# Only the top's SDC is read. Each tile is timed in the real context of
# the top's clock tree, drivers and loads.
set ::clock_tree_built 1
read_sdc constraints/mlse_top.$mode.sdc

# Registers without a clock, and endpoints without a check. An endpoint
# that only set_max_delay bounds (rst_n in shift, with its hold cut by a
# written exception) is listed apart and passes.
set unclocked [concat {*}[lmap finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {lrange $finding 1 end}]]
set unchecked {}
set bounded   {}
foreach name [concat {*}[lmap finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {lrange $finding 1 end}]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports $name]
    }
    if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
        lappend bounded $name
    } else {
        lappend unchecked $name
    }
}

# ------------------------------------------------------------------ report
set failed 0
set out [open $report w]
puts $out "mlse_top flat with [llength $tiles] mlse_tile, mode $mode, extracted parasitics, propagated clocks (ps)"
puts $out "Tile: $tile_out"
puts $out "Top:  $top_out\n"

puts $out [format "%-8s %-4s %20s %18s %18s" corner spef unannotated_loaded floating_drivers partially_annotated]
foreach {corner process} $corners {
    lassign [dict get $annotation $corner] loaded floating partial partial_drivers
    puts $out [format "%-8s %-4s %20d %18d %18d" $corner $process [llength $loaded] $floating $partial]
    foreach driver [lrange [concat $loaded $partial_drivers] 0 19] {
        puts $out "    $driver"
    }
    if {[llength $loaded] || $partial} {
        set failed 1
    }
}

puts $out "\nregisters without a clock: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
    puts $out "    $name"
}
puts $out "endpoints without a check: [llength $unchecked]"
foreach name [lrange $unchecked 0 19] {
    puts $out "    $name"
}
puts $out "endpoints bounded by set_max_delay alone: [llength $bounded]"
foreach name [lrange $bounded 0 19] {
    puts $out "    $name"
}
if {[llength $unclocked] || [llength $unchecked]} {
    set failed 1
}

puts $out ""
puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
set summary {}
foreach {corner process} $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        set worst [sta::worst_slack_scene $scene $side]
        lappend figures [ps $worst] [ps [sta::total_negative_slack_scene_cmd $scene $side]]
        if {$worst < 0} {
            set failed 1
        }
    }
    puts $out [format "%-8s %10s %10s %10s %10s" $corner {*}$figures]
    lappend summary [format "%s %s setup WNS %s TNS %s, hold WNS %s TNS %s" $mode $corner {*}$figures]
}
close $out

# ------------------------------------------------------------------- paths
# The worst path of each group, then the worst through a tile port, which
# only a flat run can time.
set ports [get_pins [lmap tile $tiles {string cat $tile /*}]]
foreach {corner process} $corners {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay $side -scenes $corner -through $ports -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report
    }
}

set verdict [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
set out [open $report a]
puts $out $verdict
close $out

foreach line $summary {
    puts $line
}
puts "registers without a clock [llength $unclocked], endpoints without a check [llength $unchecked],\
    endpoints bounded by set_max_delay alone [llength $bounded]"
foreach {corner process} $corners {
    lassign [dict get $annotation $corner] loaded floating partial
    puts "$corner parasitics: [llength $loaded] loaded drivers unannotated, $partial partially annotated, $floating floating left out"
}
puts "report: $report"
puts $verdict
exit $failed

} message]} {
    fail "$message\n$::errorInfo"
}
