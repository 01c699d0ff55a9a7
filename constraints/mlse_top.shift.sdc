# ============================================================================
# mlse_top.shift.sdc: top constraints in scan shift mode
# ============================================================================

set clk_period  10000
set hclk_period 10000
set test_value  1

source [file join [file dirname [info script]] mlse_top.sdc]
