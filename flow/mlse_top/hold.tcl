# ============================================================================
# hold.tcl: the top's hold repair with the kit's delay cells
# ============================================================================

# The platform bars every *xp* cell to ease congestion, HB1xp67 to HB4xp67
# among them, which leaves BUFx2 as the hold buffer at about 12 ps a cell
# at FF. HB4xp67 gives about 30 ps at FF and 52 ps at SS for 1.4 times the
# area of a BUFx2 (LVT tables, first slew, smallest load), so a hold miss
# takes fewer cells: on run 28's tree the repair at the clock tree put in
# 447 HB4xp67 where it had put 995 BUFx2. The top's logic fills under a
# tenth of its core, so their small pins cost no routing room. They are
# freed for the hold repair alone, and setup and electrical repair keep the
# platform's cells. Only the LVT cells are freed, and they stay out of the
# tile, whose core stands at the top of its utilization window.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold_top {args} {
    global hold_delay_cells corners
    set cells {}
    foreach name $hold_delay_cells {
        lappend cells {*}[get_lib_cells */$name]
    }
    if {[llength $cells] != [llength $hold_delay_cells] * [llength $corners]} {
        utl::error FLW 380 "hold repair: found [llength $cells] delay cells, expected\
            [llength $hold_delay_cells] at each of [llength $corners] corners"
    }
    unset_dont_use $cells
    repair_timing -hold {*}$args
    set_dont_use $cells
}
