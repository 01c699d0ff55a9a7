# ============================================================================
# model_hold.tcl: tile model against flat timing, hold by pin class
# ============================================================================
# Run from the project's root in OpenSTA:
#   env TILE_OUT=build/signoff/mlse_tile TOP_OUT=build/signoff/mlse_top VIEWS=build/mlse_tile/views \
#       REPORT=build/own/model_hold.rpt sta -no_init -no_splash -threads 3 -exit scripts/model_hold.tcl
# MODES (func shift) and CORNERS (fast typical) may name fewer.

set script  [file normalize [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Each ASAP7 library repeats a timing group on an output pin (STA-1212).
suppress_msg 1212

proc fail {message} {
    puts stderr "model_hold: $message"
    puts "MODEL HOLD FAIL"
    exit 1
}

# Sign-off names its extraction corners SS, TT and FF.
set process_of {slow SS typical TT fast FF}

# Pin classes in the order of the table
set classes {
    srv_data    output {srv_data*}
    srv_control output {srv_valid srv_start srv_best*}
    scan_out    output {scan_out*}
    smp         input  {smp_*}
    cfg_taps    input  {cfg_taps*}
    scan_in     input  {scan_in*}
    control     input  {rst_n scan_en}
}

proc pin_class {port direction} {
    foreach {class way patterns} $::classes {
        if {$way ne $direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $class
            }
        }
    }
    return ""
}

# ============================================================================
# One side, one mode and one corner
# ============================================================================
if {[info exists ::env(SIDE)]} {
    set side   $::env(SIDE)
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    set table  $::env(TABLE)
    set paths  $::env(PATHS)
    set tile_out $::env(TILE_OUT)
    set top_out  $::env(TOP_OUT)
    set views    $::env(VIEWS)
    set process  [dict get $process_of $corner]

    if {[catch {

    # -------------------------------------------------------------- liberty
    # As in flat_timing.tcl, the sequential libraries lose the when
    # condition of the ICG clock arcs, which the sign-off timer drops too.
    set icg_condition {when : "(ENA) + (!ENA * SE)";}
    set lib_copies [file join [file dirname $table] liberty_$process]
    file mkdir $lib_copies
    set libs {}
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
                if {$group eq "SEQ"} {
                    set source [open $lib rb]
                    set text   [read $source]
                    close $source
                    set lib [file join $lib_copies [file tail $lib]]
                    set sink [open $lib wb]
                    puts -nonewline $sink [string map [list $icg_condition ""] $text]
                    close $sink
                }
                lappend libs $lib
            }
        }
    }
    lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
    if {$side eq "model"} {
        lappend libs $views/mlse_tile_[string tolower $process].lib
    }
    foreach lib $libs {
        read_liberty $lib
    }

    # ------------------------------------------------- netlists, parasitics
    if {$side eq "flat"} {
        read_verilog $tile_out/layout/final.v
    }
    read_verilog $top_out/layout/final.v
    link_design -no_black_boxes mlse_top

    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mlse_tile" *] {get_full_name $cell}]]
    if {[llength $tiles] != 8} {
        error "the top holds [llength $tiles] instances of mlse_tile, not 8"
    }

    # The top's SPEF goes first, so that each tile's adds its port nets to
    # the top nets outside them.
    read_spef $top_out/parasitics/$process.spef
    if {$side eq "flat"} {
        foreach tile $tiles {
            read_spef -path $tile $tile_out/parasitics/$process.spef
        }
    }

    # ---------------------------------------------------------- constraints
    # The port budgets count from the register nearest the mean clock
    # arrival. The sign-off timer leaves the blocks' pins out of that mean,
    # and a flat session would count the tiles' 24,240 flops in, which moves
    # the budgets of the top's ports by some picoseconds. Both sides here
    # take the top's own registers, so that a difference at a tile pin is
    # the model's alone.
    set blocks {mlse_tile fakeregfile_64x64 fakeregfile_128x64}
    rename ::sta::all_registers ::sta::all_registers_of_design
    proc ::sta::all_registers {args} {
        set found {}
        foreach object [::sta::all_registers_of_design {*}$args] {
            set instance [expr {[sta::object_type $object] eq "Pin" ? [$object instance] : $object}]
            if {[[$instance cell] name] in $::blocks} continue
            if {[lindex [split [get_full_name $instance] /] 0] in $::tiles} continue
            lappend found $object
        }
        return $found
    }
    set ::clock_tree_built 1
    read_sdc constraints/mlse_top.$mode.sdc

    # ---------------------------------------------------------- pin slacks
    # The worst path through each tile pin, searched from the startpoints
    # of its net's driver, since a search from every startpoint of the flat
    # design takes seconds a pin. Pin slacks (slack_min) are not used: at a
    # gate with inputs from several launching clock pins they read up to
    # 9 ps above the worst path through the pin.
    set rows {}
    set starts_of [dict create]
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set port [string range [get_full_name $pin] [string length $tile/] end]
            if {$port in {clk VDD VSS}} continue
            set direction [get_property $pin direction]
            set drivers {}
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
                    lappend drivers $other
                }
            }
            $connected finish
            set worst INF
            set through ""
            if {[llength $drivers] == 1} {
                set starts [get_fanin -to [lindex $drivers 0] -startpoints_only -flat]
                dict set starts_of [get_full_name $pin] $starts
                set path [lindex [find_timing_paths -path_delay min -from $starts -through $pin \
                    -group_path_count 1] 0]
                if {$path ne ""} {
                    set worst [get_property $path slack]
                    set through [get_full_name [get_property $path endpoint]]
                }
            } elseif {[llength $drivers] > 1} {
                error "[get_full_name $pin] has [llength $drivers] drivers"
            }
            lappend rows [list [get_full_name $pin] $direction $worst $through]
        }
    }
    set sink [open $table w]
    foreach row $rows {
        puts $sink [join $row \t]
    }
    close $sink

    # --------------------------------------------------------- worst paths
    # The worst path through the worst pin of each class, for the cause.
    set worst_of {}
    foreach row $rows {
        lassign $row name direction slack
        set class [pin_class [lindex [split $name /] end] $direction]
        if {$slack eq "INF" || $class eq ""} continue
        if {![dict exists $worst_of $class] || $slack < [lindex [dict get $worst_of $class] 1]} {
            dict set worst_of $class [list $name $slack]
        }
    }
    set sink [open $paths w]
    if {$side eq "model"} {
        foreach tile $tiles {
            puts $sink [format "edge at %s/clk: %.2f ps rising, fastest" $tile \
                [get_property [get_pins $tile/clk] slew_min_rise]]
        }
    }
    close $sink
    foreach {class way patterns} $classes {
        if {![dict exists $worst_of $class]} continue
        set name [lindex [dict get $worst_of $class] 0]
        report_checks -path_delay min -from [dict get $starts_of $name] -through [get_pins $name] \
            -format full_clock_expanded \
            -fields {slew capacitance input_pin} -digits 2 >> $paths
    }
    exit 0

    } message]} {
        puts stderr "$message\n$::errorInfo"
        exit 1
    }
}

# ============================================================================
# Both sides, each mode and corner
# ============================================================================
foreach name {TILE_OUT TOP_OUT VIEWS REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set tile_out $::env(TILE_OUT)
set top_out  $::env(TOP_OUT)
set views    $::env(VIEWS)
set report   $::env(REPORT)
set modes    [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "fast typical"}]
set threads  [sta::thread_count]

# ------------------------------------------------------------------ inputs
set missing {}
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail "MODES may hold func and shift, not '$mode'"
    }
    lappend files constraints/mlse_top.$mode.sdc
}
foreach corner $corners {
    if {$corner ni {fast typical}} {
        fail "CORNERS may hold fast and typical, not '$corner'"
    }
    set process [dict get $process_of $corner]
    lappend files $tile_out/parasitics/$process.spef $top_out/parasitics/$process.spef \
        $views/mlse_tile_[string tolower $process].lib
}
lappend files $tile_out/layout/final.v $top_out/layout/final.v
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}

set work [file rootname $report]
file mkdir $work

# ------------------------------------------------------------------ sides
proc run_side {side mode corner} {
    global work script threads tile_out top_out views
    set stem  $work/${side}_${mode}_$corner
    set settings [list SIDE $side MODE $mode CORNER $corner TABLE $stem.tsv PATHS $stem.paths \
        TILE_OUT $tile_out TOP_OUT $top_out VIEWS $views]
    array set ::env $settings
    set failed [catch {exec sta -no_init -no_splash -threads $threads -exit $script >& $stem.log}]
    foreach {name value} $settings {
        unset ::env($name)
    }
    if {$failed || ![file isfile $stem.tsv]} {
        fail "the $side session of $mode at $corner failed; see $stem.log"
    }
    set slacks [dict create]
    set source [open $stem.tsv r]
    foreach line [split [string trim [read $source]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            close $source
            fail "$stem.tsv: unparsed line '$line'"
        }
        lassign $fields name direction slack load
        dict set slacks $name [list $direction $slack $load]
    }
    close $source
    return $slacks
}

proc figure {value} {
    return [expr {$value eq "INF" ? "none" : [format %.1f $value]}]
}

set failed 0
set out [open $report w]
puts $out "mlse_tile model against flat timing of both levels, hold slack through each tile pin (ps)"
puts $out "Tile: $tile_out"
puts $out "Top:  $top_out"
puts $out "Views: $views"
set summary {}

foreach mode $modes {
    foreach corner $corners {
        set model [run_side model $mode $corner]
        set flat  [run_side flat $mode $corner]
        if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
            fail "the sides time different tile pins in $mode at $corner"
        }

        # Per class: pins timed, pins that only the model checks, worst of
        # each side, and the largest model less flat with its pin.
        set figures [dict create]
        set optimistic {}
        dict for {name row} $model {
            lassign $row direction model_slack model_load
            lassign [dict get $flat $name] - flat_slack flat_load
            set class [pin_class [lindex [split $name /] end] $direction]
            if {$class eq ""} {
                fail "$name ($direction) belongs to no pin class"
            }
            if {![dict exists $figures $class]} {
                dict set figures $class {0 0 INF INF INF "" }
            }
            lassign [dict get $figures $class] count model_only worst_model worst_flat largest where
            if {$model_slack eq "INF" && $flat_slack eq "INF"} continue
            if {$flat_slack eq "INF"} {
                incr model_only
            } elseif {$model_slack eq "INF"} {
                lappend optimistic "$name: flat $flat_slack ps to $flat_load, no check in the model"
            } else {
                incr count
                set difference [expr {$model_slack - $flat_slack}]
                if {$largest eq "INF" || $difference > $largest} {
                    set largest $difference
                    set where   $name
                }
                if {$difference > 0} {
                    lappend optimistic [format "%s: model %.2f ps to %s, flat %.2f ps to %s" \
                        $name $model_slack $model_load $flat_slack $flat_load]
                }
            }
            if {$model_slack ne "INF" && ($worst_model eq "INF" || $model_slack < $worst_model)} {
                set worst_model $model_slack
            }
            if {$flat_slack ne "INF" && ($worst_flat eq "INF" || $flat_slack < $worst_flat)} {
                set worst_flat $flat_slack
            }
            dict set figures $class [list $count $model_only $worst_model $worst_flat $largest $where]
        }

        puts $out "\nmode $mode, corner $corner"
        puts $out [format "%-12s %5s %10s %11s %10s %16s  %s" class pins model_only worst_model worst_flat \
            model_less_flat pin]
        foreach {class way patterns} $classes {
            if {![dict exists $figures $class]} continue
            lassign [dict get $figures $class] count model_only worst_model worst_flat largest where
            puts $out [format "%-12s %5d %10d %11s %10s %16s  %s" $class $count $model_only \
                [figure $worst_model] [figure $worst_flat] [figure $largest] $where]
        }
        puts $out "optimistic pins: [llength $optimistic]"
        foreach line [lrange $optimistic 0 19] {
            puts $out "    $line"
        }
        if {[llength $optimistic]} {
            set failed 1
        }
        lappend summary "$mode $corner: [llength $optimistic] optimistic pins"
    }
}

set verdict [expr {$failed ? "MODEL HOLD FAIL" : "MODEL HOLD PASS"}]
puts $out "\n$verdict"
close $out

set source [open $report r]
puts -nonewline [read $source]
close $source
puts "report: $report"
exit $failed
