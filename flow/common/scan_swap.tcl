# ============================================================================
# scan_swap.tcl: replace plain flops with their scan twins
# ============================================================================
# A level may list glob patterns of instance names (without the netlist's
# escapes) in scan_keep before sourcing this file. Those flops stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------- scan nets
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

if {![info exists scan_keep]} {
    set scan_keep {}
}

# SI waits on one tie-low net until the chains are stitched by placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie]
set tie_net    [odb::dbNet_create $block scan_tie]
[$tie_cell findITerm L] connect $tie_net

# ------------------------------------------------------------------- swap
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQx\d+_ASAP7} $master]} {
        utl::error FLW 1 "$master at [$inst getName] has no scan twin; keep DFFHQx4 out of synthesis"
    }
    set name [$inst getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set kept 0
    foreach pattern $scan_keep {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            set kept 1
        }
    }
    if {$kept} {
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en_net
    [$twin findITerm SI] connect $tie_net
    incr swapped
}

utl::info FLW 2 "scan swap: $swapped flops replaced by SDFH"
