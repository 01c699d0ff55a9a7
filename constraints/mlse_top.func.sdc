# ============================================================================
# mlse_top.func.sdc: top constraints in functional mode
# ============================================================================

set clk_period  1129.4
set hclk_period 2000
set test_value  0

source [file join [file dirname [info script]] mlse_top.sdc]
