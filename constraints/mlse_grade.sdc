# ============================================================================
# mlse_grade.sdc: core clock period of the speed grade
# ============================================================================
# Units are ps. 937.5 MHz serves 56.25 GBd lanes. The 885.4 MHz grade for
# 53.125 GBd lanes is timed on the same layout with MLSE_CLK_PERIOD=1129.4.

set core_period 1066.7

if {[info exists ::env(MLSE_CLK_PERIOD)]} {
    set core_period $::env(MLSE_CLK_PERIOD)
}
