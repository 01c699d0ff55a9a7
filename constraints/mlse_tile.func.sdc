# ============================================================================
# mlse_tile.func.sdc: tile constraints in functional mode
# ============================================================================

source [file join [file dirname [info script]] mlse_grade.sdc]

set clk_period    $core_period
set scan_en_value 0

source [file join [file dirname [info script]] mlse_tile.sdc]
