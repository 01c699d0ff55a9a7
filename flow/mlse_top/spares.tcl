# ============================================================================
# spares.tcl: top spare cell groups before global placement
# ============================================================================

source flow/mlse_top/setup.tcl
open_database pdn

# ------------------------------------------------------------------ groups
# The spine's lower band holds the input stage, the trace control and the
# scheduler, and its upper band the feeds, with a group above each gap
# between register files. Its ends take the input stage and the reorder
# control with the output stage. The middle channel carries the AHB-Lite
# registers and the commit core, whose two groups clock their flop from
# hclk, and each channel gets a group at its far ends.
set spare_groups {
    l0   10.0 119.0 clk
    l1   50.0  92.0 clk
    l2  110.0  92.0 clk
    l3  150.0  92.0 clk
    l4  190.0  95.0 clk
    l5  240.0  92.0 clk
    l6  300.0  92.0 clk
    l7  354.0 119.0 clk
    u0   31.5 146.0 clk
    u1   65.1 146.0 clk
    u2   98.7 146.0 clk
    u3  132.2 146.0 clk
    u4  165.8 146.0 clk
    u5  199.3 146.0 clk
    u6  232.9 146.0 clk
    u7  266.4 146.0 clk
    u8  300.0 146.0 clk
    u9  333.6 146.0 clk
    a0  182.5  20.0 hclk
    a1  182.5  50.0 hclk
    s0   91.4  35.0 clk
    s1  273.7  35.0 clk
    n0   91.4 200.0 clk
    n1  182.5 200.0 clk
    n2  273.7 200.0 clk
}
set spare_groups [lmap {name x y clock} $spare_groups {list $name $x $y $clock}]
source flow/common/spares.tcl

write_db $build_dir/spares.odb
