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
# moves them to the earliest.
#
# The model's check from input pin P, for a data edge RF, against clock
# edge E of clock C is (for an input delay of 0 relative to C, with no
# uncertainty):
#   hold:  capture latency - data delay + library hold  = -(hold slack)
#   setup: data delay - capture latency + library setup = period - setup slack
# as in write_timing_model, always the largest over the pin's endpoints.

# Walks a model's lines and calls VISIT with the key {pin related_pin
# timing_type edge} of each check value and clock-to-output table, the
# line's head up to the values' text, the text and the line's tail. VISIT
# returns the line to keep. Returns every line kept.
proc walk_model {model visit} {
    set source [open $model r]
    set lines  [split [read $source] \n]
    close $source
    set out {}
    set pin ""
    set related ""
    set type ""
    set rf ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(?:(rise|fall)_constraint|cell_(rise|fall))\(} $line -> check cell]} {
            set rf "$check$cell"
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set rf ""
        } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail] && $rf ne ""} {
            set line [uplevel 1 [list {*}$visit [list $pin $related $type $rf] $head $values $tail]]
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
# {pin related_pin timing_type edge} to the values' text. A check has one
# value; an output arc's table has one value for each load.
proc model_arcs {model} {
    set arcs [dict create]
    walk_model $model [list apply {{arcs_name key head values tail} {
        upvar 1 $arcs_name arcs
        dict set arcs $key $values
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
    set out [walk_model $model [list apply {{new written_name key head old tail} {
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
# write_timing_model gives each clock-to-output arc the latest arrival
# with the derates (one value for each load). With outputs "min", each
# table is moved so that it gives the earliest arrival without derates at
# the SDC's load; the top then derates it early, as flat timing does. The
# top's hold at its registers and macros fed by the block then reads as in
# flat timing, and its setup from the block reads early by the block's
# spread of clock-to-output plus 10%.
#
# The derates are unset at the end, so this runs last in a session.
# Returns a list of {arc model new}, the first value of a table.
proc derate_model_checks {model {outputs max}} {
    set checks [model_check_arcs $model]
    if {![dict size $checks]} {
        utl::error FLW 92 "model checks: $model holds no check arc"
    }
    set clocked [dict filter [model_arcs $model] script {arc values} {
        expr {[lindex $arc 2] eq "rising_edge"}
    }]
    if {$outputs eq "min" && ![dict size $clocked]} {
        utl::error FLW 99 "model checks: $model holds no clock-to-output arc"
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
    }
    set derated [dict create]
    dict for {arc old} $checks {
        dict set derated $arc [measure_model_check {*}$arc]
    }
    set latest [dict create]
    if {$outputs eq "min"} {
        dict for {arc old} $clocked {
            lassign $arc pin related type rf
            dict set latest $arc [lindex [output_arrival $pin $related $rf] 1]
        }
    }
    unset_timing_derate
    set values  [dict create]
    set changes {}
    dict for {arc old} $checks {
        set new [expr {$old + [dict get $derated $arc] - [measure_model_check {*}$arc]}]
        dict set values $arc [format %.5f $new]
        lappend changes [list $arc $old $new]
    }
    if {$outputs eq "min"} {
        dict for {arc old} $clocked {
            lassign $arc pin related type rf
            set shift [expr {[lindex [output_arrival $pin $related $rf] 0] - [dict get $latest $arc]}]
            set table [lmap value [split $old ,] {format %.5f [expr {[string trim $value] + $shift}]}]
            dict set values $arc [join $table ,]
            lappend changes [list $arc [string trim [lindex [split $old ,] 0]] [lindex $table 0]]
        }
    }
    rewrite_model_checks $model $values
    return $changes
}
