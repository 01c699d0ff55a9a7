# ============================================================================
# model_checks.tcl: derated checks and earliest outputs in a block's model
# ============================================================================
# write_timing_model sets the SDC's derates aside while it measures the
# input checks, so each check in the model lacks the 5% on the block's own
# clock and data paths: about 8 ps of hold on a tile input at FF, and
# 15 ps on the top's inputs, whose clock tree is longer. This file adds
# that share to each input check of the model. The model's clock-to-output
# arcs hold only the latest arrival, which left the top's hold from a tile
# output 18 ps better than flat timing's at FF; for a hold corner this file
# times each output's earliest arrival at every load of its table.
#
# The model's check from input pin P, for a data edge RF, against clock
# edge E of clock C is (for an input delay of 0 relative to C, with no
# uncertainty):
#   hold:  capture latency - data delay + library hold  = -(hold slack)
#   setup: data delay - capture latency + library setup = period - setup slack
# as in write_timing_model, always the largest over the pin's endpoints.

# Walks a model's lines and calls VISIT with the key {pin related_pin
# timing_type edge} of each check value, clock-to-output table and output
# transition table (edge rise_transition or fall_transition), the line's
# head up to the values' text, the text, the line's tail and the table's
# load index. VISIT returns the line to keep. Returns every line kept.
proc walk_model {model visit} {
    set source [open $model r]
    set lines  [split [read $source] \n]
    close $source
    set out {}
    set pin ""
    set related ""
    set type ""
    set rf ""
    set index ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(?:(rise|fall)_constraint|cell_(rise|fall))\(} $line -> check cell]} {
            set rf "$check$cell"
            set index ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
            set rf ${edge}_transition
            set index ""
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail] && $rf ne ""} {
            set line [uplevel 1 [list {*}$visit [list $pin $related $type $rf] $head $values $tail $index]]
            set rf ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set rf ""
        }
        lappend out $line
    }
    return $out
}

# Every check value and clock-to-output table of a model: a dict of
# {pin related_pin timing_type edge} to {values index}. A check has one
# value; an output arc's table has one value for each load of its index.
proc model_arcs {model} {
    set arcs [dict create]
    walk_model $model [list apply {{arcs_name key head values tail index} {
        upvar 1 $arcs_name arcs
        dict set arcs $key [list $values $index]
        return "$head$values$tail"
    }} arcs]
    return $arcs
}

proc model_check_arcs {model} {
    return [dict filter [model_arcs $model] script {arc values} {
        expr {[lindex $arc 2] in {hold_rising setup_rising}}
    }]
}

# Writes new values text for the given arcs; every one must be found.
proc rewrite_model_checks {model values} {
    set written 0
    set out [walk_model $model [list apply {{new written_name key head old tail index} {
        upvar 1 $written_name written
        if {[dict exists $new $key]} {
            incr written
            return "$head[dict get $new $key]$tail"
        }
        return "$head$old$tail"
    }} $values written]]
    if {$written != [dict size $values]} {
        utl::error FLW 91 "model checks: wrote $written of [dict size $values] values into $model"
    }
    set sink [open $model w]
    puts -nonewline $sink [join $out \n]
    close $sink
}

# Arrival at an output port for one edge of a clock's source pin and an
# output edge: {min max} from report_arrival.
proc output_arrival {pin related rf} {
    sta::redirect_string_begin
    report_arrival [get_ports $pin]
    set text [sta::redirect_string_end]
    set clocks [lmap clock [all_clocks] {
        expr {$related in [lmap source [get_property $clock sources] {get_full_name $source}] ? [get_name $clock] : [continue]}
    }]
    if {[llength $clocks] != 1} {
        utl::error FLW 97 "model checks: $related is the source of [llength $clocks] clocks"
    }
    set prefix "([lindex $clocks 0] ^)"
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string first $prefix $line] == 0
                && [regexp {r (\S+):(\S+) f (\S+):(\S+)$} $line -> rmin rmax fmin fmax]} {
            return [expr {$rf eq "rise" ? [list $rmin $rmax] : [list $fmin $fmax]}]
        }
    }
    utl::error FLW 98 "model checks: report_arrival gives no arrival after a rising [lindex $clocks 0] at $pin:\n$text"
}

# The check of one arc, measured from its input pin with an input delay
# of 0 and no uncertainty: for hold, -(slack); for setup, period - slack.
# An arc under a path delay exception gets the period where its bound
# belongs, which the difference between two measurements cancels.
proc measure_model_check {pin related type rf} {
    switch -- $type {
        hold_rising  { set side min }
        setup_rising { set side max }
        default {
            utl::error FLW 93 "model checks: $pin has a $type arc, which this file does not measure"
        }
    }
    set clocks [lmap clock [all_clocks] {
        expr {$related in [lmap source [get_property $clock sources] {get_full_name $source}] ? $clock : [continue]}
    }]
    if {[llength $clocks] != 1} {
        utl::error FLW 94 "model checks: $related is the source of [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set_input_delay -clock $clock 0 [get_ports $pin]
    set path [lindex [find_timing_paths -${rf}_from [get_ports $pin] -to $clock -path_delay $side] 0]
    if {$path eq ""} {
        utl::error FLW 95 "model checks: no $side path from $pin ($rf) to $clock, though the model has one"
    }
    # A port has no hierarchy separator; the model holds no output check.
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string first / $endpoint] < 0} {
        utl::error FLW 96 "model checks: the worst path from $pin ends at port $endpoint"
    }
    # Both properties are in the SDC's time unit (ps).
    set slack [get_property $path slack]
    if {$side eq "min"} {
        return [expr {-$slack}]
    }
    return [expr {[get_property $clock period] - $slack}]
}

# Each check arc of the model gains the share of the loaded SDC's derates:
# its value measured with them, less its value measured without them.
#
# With outputs "min", each clock-to-output table and its transition table
# are timed again at every load of their index: the earliest arrival
# without derates and the fastest edge at the port. The top then derates
# the arc early, as flat timing does. write_timing_model's tables are kept
# for setup only. Each of them holds the arrival at the SDC's load plus the
# driver's delay from the port's own net to the index load, so it counts
# the load twice, and the tile's TT and FF tables moved by one shift read
# 2 to 5 ps late at the top's loads. The extraction is read again after
# each set_load, because the timer keeps the reduced parasitics of the
# first load timed and ignores a smaller one after it. SPEF names the file
# read into the session, and each early table is moved MARGIN earlier.
#
# The derates are unset at the end, so this runs last in a session.
# Returns a list of {arc model new}, the first value of a table.
proc derate_model_checks {model {outputs max} {spef ""} {margin 0}} {
    set checks [model_check_arcs $model]
    if {![dict size $checks]} {
        utl::error FLW 92 "model checks: $model holds no check arc"
    }
    set arcs [model_arcs $model]
    set clocked [dict filter $arcs script {arc table} {
        expr {[lindex $arc 2] eq "rising_edge" && [lindex $arc 3] in {rise fall}}
    }]
    if {$outputs eq "min" && ![dict size $clocked]} {
        utl::error FLW 99 "model checks: $model holds no clock-to-output arc"
    }
    if {$outputs eq "min" && ![file isfile $spef]} {
        utl::error FLW 89 "model checks: earliest outputs need the session's extraction, not '$spef'"
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
    }
    set derated [dict create]
    dict for {arc table} $checks {
        dict set derated $arc [measure_model_check {*}$arc]
    }
    unset_timing_derate
    set values  [dict create]
    set changes {}
    dict for {arc table} $checks {
        set old [lindex $table 0]
        set new [expr {$old + [dict get $derated $arc] - [measure_model_check {*}$arc]}]
        dict set values $arc [format %.5f $new]
        lappend changes [list $arc $old $new]
    }

    # Earliest outputs, one load at a time
    if {$outputs eq "min"} {
        set loads {}
        dict for {arc table} $clocked {
            set index [lindex $table 1]
            if {![llength $index] || [llength $index] != [llength [split [lindex $table 0] ,]]} {
                utl::error FLW 88 "model checks: the table of $arc has no load index that matches its values"
            }
            lappend loads {*}$index
        }
        set early [dict create]
        foreach load [lsort -real -unique $loads] {
            set_load $load [all_outputs]
            read_spef $spef
            dict for {arc table} $clocked {
                lassign $arc pin related type rf
                if {$load in [lindex $table 1]} {
                    dict set early $arc $load [lindex [output_arrival $pin $related $rf] 0]
                    dict set early [lreplace $arc 3 3 ${rf}_transition] $load \
                        [get_property [get_ports $pin] slew_min_$rf]
                }
            }
        }
        dict for {arc table} $clocked {
            set rf [lindex $arc 3]
            set transition [lreplace $arc 3 3 ${rf}_transition]
            if {![dict exists $arcs $transition]} {
                utl::error FLW 87 "model checks: $arc has no transition table"
            }
            set timed [lmap load [lindex $table 1] {format %.5f [expr {[dict get $early $arc $load] - $margin}]}]
            dict set values $arc [join $timed ,]
            set timed [lmap load [lindex [dict get $arcs $transition] 1] {format %.5f [dict get $early $transition $load]}]
            dict set values $transition [join $timed ,]
            lappend changes [list $arc [string trim [lindex [split [lindex $table 0] ,] 0]] \
                [lindex [split [dict get $values $arc] ,] 0]]
        }
    }
    rewrite_model_checks $model $values
    return $changes
}
