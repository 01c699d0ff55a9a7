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

# ---------------------------------------------------------------- legalize
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/cts.odb
