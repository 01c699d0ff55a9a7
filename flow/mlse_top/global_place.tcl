# ============================================================================
# global_place.tcl: timing-driven global placement and scan chains
# ============================================================================

source flow/mlse_top/setup.tcl

open_database spares
read_flow_constraints constraints/mlse_top.func.sdc {scan_en test_mode}

# ---------------------------------------------------------------- placement
global_placement -timing_driven -routability_driven -density 0.60

# -------------------------------------------------------------- scan chains
# Core chain k runs through a share of the top's clk flops and then two
# chains of tile k/2. The flops are split by height into a south and a north
# half of equal count, and each half into eight shares of equal count from
# west to east, for chains 0 to 7 and 8 to 15, so that each share lies near
# its tile. Chain 16 holds the hclk flops.
source flow/common/scan_stitch.tcl

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set net  "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
                && ([[$iterm getMTerm] getName] eq "CLK" || ![string match ICG* [[$cell getMaster] getName]])} {
                set net [$iterm getNet]
                break
            }
        }
    }
    utl::error FLW 331 "no clock port found behind [$inst getName]"
}

set core_flops   {}
set fabric_flops {}
foreach flop [scan_flops] {
    switch [clock_port $flop] {
        clk     { lappend core_flops $flop }
        hclk    { lappend fabric_flops $flop }
        default { utl::error FLW 332 "[$flop getName] is clocked by neither clk nor hclk" }
    }
}

set placed [lsort -integer -index 2 [lmap flop $core_flops {list $flop {*}[scan_centre $flop]}]]
set middle [expr {[llength $placed] / 2}]
set south  [lrange $placed 0 [expr {$middle - 1}]]
set north  [lrange $placed $middle end]

set tiles [dict create]
foreach tile [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tile(\d+)$} [$tile getName] -> index]} {
        dict set tiles $index $tile
    }
}

set chains {}
foreach {half first} [list $south 0 $north 8] {
    set by_x  [lmap item [lsort -integer -index 1 $half] {lindex $item 0}]
    set share [expr {double([llength $by_x]) / 8}]
    for {set part 0} {$part < 8} {incr part} {
        set chain    [expr {$first + $part}]
        set tile     [dict get $tiles [expr {$chain / 2}]]
        set strip    [lrange $by_x [expr {int(round($part * $share))}] [expr {int(round(($part + 1) * $share)) - 1}]]
        set segments [lmap flop [scan_order $strip 1.08] {list $flop SI QN}]
        foreach tile_chain [list [expr {2 * ($chain % 2)}] [expr {2 * ($chain % 2) + 1}]] {
            lappend segments [list $tile "scan_in\[$tile_chain\]" "scan_out\[$tile_chain\]"]
        }
        lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" $segments]
    }
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# is moved to the head of the fabric chain.
set fabric [scan_order $fabric_flops 1.08]
for {set turn 0} {$turn < [llength $fabric] && [string match *stage1* [[lindex $fabric end] getName]]} {incr turn} {
    set fabric [linsert [lrange $fabric 0 end-1] 0 [lindex $fabric end]]
}
lappend chains [list "scan_in\[16\]" "scan_out\[16\]" [lmap flop $fabric {list $flop SI QN}]]

# The tiles' scan outputs are open in the netlist, and scan_connect needs a
# net on every segment output, so each open one gets a net of its own.
foreach chain $chains {
    foreach segment [lindex $chain 2] {
        lassign $segment inst in out
        set iterm [$inst findITerm $out]
        if {[$iterm getNet] eq "NULL"} {
            set name [string map {[ _ ] {}} "[$inst getName]_$out"]
            $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
        }
    }
}

foreach chain $chains {
    lassign $chain scan_in scan_out segments
    scan_connect $scan_in $segments $scan_out
}
scan_report $chains $build_dir/reports/scan_chains.txt
global_connect
write_db $build_dir/global_place.odb
