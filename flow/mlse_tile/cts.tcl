# ============================================================================
# cts.tcl: tile clock tree from the clk pin
# ============================================================================

source flow/common/setup.tcl
open_database detail_place

read_flow_constraints constraints/mlse_tile.func.sdc scan_en
estimate_parasitics -placement

# --------------------------------------------------------------- clock tree
# The clk pin reaches nine ICGx1 gates and the ungated port registers. The
# tree builder takes each gate output as a net of its own and balances it
# against the free sinks by the gate's own insertion delay. Buffers are LVT
# like the flops, and leaf clusters are kept small enough for the 60 ps
# clock-pin slew limit at the typical corner.
repair_clock_inverters

clock_tree_synthesis \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 20 \
    -repair_clock_nets

report_cts

# ------------------------------------------------------ branch-metric skew
# The branch-metric registers are clocked two delay buffers late, about
# 36 ps at SS. Their paths from the error registers are the tile's longest,
# and the two groups' clock paths part at the root, so that OCV takes about
# 38 ps between them. Their own outputs reach the add-compare-select loop
# well ahead of the survivor pick, so that loop keeps its slack.
set delay_buffer    BUFx2_ASAP7_75t_L
set bm_delay_count  2

# The clock gate above a register: its clock pin is followed up through
# the tree's buffers.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set above [$driver getInst]
        if {[string match ICG* [[$above getMaster] getName]]} {
            return $above
        }
        set net [[$above findITerm A] getNet]
    }
    utl::error FLW 81 "cts: no clock gate above [$inst getName]"
}

# One gate for each engine's branch-metric registers
set bm_gates [dict create]
set engines  [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_engine(\d+)\.bm_min_q\[} [string map {\\ ""} [$inst getName]] -> engine]} {
        set gate [clock_gate_of $inst]
        dict set bm_gates [$gate getName] $gate
        dict set engines $engine 1
    }
}
if {[dict size $engines] == 0 || [dict size $bm_gates] != [dict size $engines]} {
    utl::error FLW 82 "cts: [dict size $bm_gates] branch-metric clock gates for [dict size $engines] engines"
}

dict for {name gate} $bm_gates {
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $bm_delay_count} {incr index} {
        insert_buffer \
            -buffer_cell $delay_buffer \
            -net         [[$clock_pin getNet] getName] \
            -load_pins   [list $name/CLK] \
            -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkdelay \
            -net_name    clknet_delay
    }
}
utl::info FLW 83 "cts: [expr {$bm_delay_count * [dict size $bm_gates]}] delay buffers ahead of the branch-metric clock gates"

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/cts.odb
