# ============================================================================
# mlse_top.func.sdc: top constraints in functional mode
# ============================================================================

source [file join [file dirname [info script]] mlse_grade.sdc]

set clk_period  $core_period
set hclk_period 2000
set test_value  0

source [file join [file dirname [info script]] mlse_top.sdc]
