# ============================================================================
# timing.tcl: placed timing of mlse_top in one mode
# ============================================================================

source flow/mlse_top/views.tcl
source flow/common/timing_report.tcl
