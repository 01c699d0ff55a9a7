# ============================================================================
# latency.tcl: mean register clock latency of a block
# ============================================================================

# The top's tree reaches each tile's clk pin early by the mean latency of
# the tile's registers from that pin. Written in ns, one corner a file.
proc write_mean_latency {clock file_name} {
    global corners
    set_propagated_clock [all_clocks]
    set times {}
    dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock] {
        lappend times [dict get $by_corner $corners]
    }
    set output [open $file_name w]
    puts $output [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]]
    close $output
}
