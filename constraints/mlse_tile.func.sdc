# ============================================================================
# mlse_tile.func.sdc: tile constraints in functional mode
# ============================================================================

set clk_period    1129.4
set scan_en_value 0

source [file join [file dirname [info script]] mlse_tile.sdc]
