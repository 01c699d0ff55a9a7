# ============================================================================
# spares.tcl: tile spare cell groups before global placement
# ============================================================================

source flow/common/setup.tcl
open_database bitslice

# ------------------------------------------------------------------ groups
# Three groups on the north strip by the scheduler interface and output
# control, two beside the window control and the add-compare-select
# columns, three down each datapath side, one in the south middle. The
# count is what the start utilization window leaves (specification 11.7).
set spare_groups {
    n0  28.0 77.0 clk
    n1  45.0 77.0 clk
    n2  62.0 77.0 clk
    c0  33.0 40.0 clk
    c1  48.0 40.0 clk
    w0  10.0 15.0 clk
    w1  10.0 42.0 clk
    w2  12.0 68.0 clk
    e0  70.0 15.0 clk
    e1  70.0 42.0 clk
    e2  68.0 68.0 clk
    s0  40.0 12.0 clk
}
set spare_groups [lmap {name x y clock} $spare_groups {list $name $x $y $clock}]
source flow/common/spares.tcl

write_db $build_dir/spares.odb
