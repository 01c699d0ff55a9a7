# ============================================================================
# floorplan.tcl: tile netlist, scan flops, square core, taps
# ============================================================================

source flow/common/setup.tcl

foreach lef $kit_lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design mlse_tile
design_ready

source flow/common/scan_swap.tcl

# ------------------------------------------------------------- core size
# The outline is frozen (specification section 11.1): a core of 293 rows,
# sized for 62% of the cells after scan insertion in release 1.0. Rows are
# 0.27 um high and sites 0.054 um wide, so a side in whole rows also holds
# whole sites. A margin of four rows keeps the pins on the die edge clear
# of the strap ends at the core edge.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set row    0.27
set rows   293
set side   [format %.3f [expr {$rows * $row}]]
set margin [format %.3f [expr {4 * $row}]]
set die    [format %.3f [expr {$side + 2 * $margin}]]
utl::info FLW 10 [format "tile: %.1f um2 of cells, core %.2f um square at %.1f%%, die %.2f um" \
    $cell_area $side [expr {100.0 * $cell_area / ($side * $side)}] $die]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

source $platform_dir/openRoad/make_tracks.tcl

# The tile routes up to M6, and the top runs M7 over it.
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------- taps
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L

write_db $build_dir/floorplan.odb
