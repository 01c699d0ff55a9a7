# ============================================================================
# mlse_tile.shift.sdc: tile constraints in scan shift mode
# ============================================================================

set clk_period    10000
set scan_en_value 1

source [file join [file dirname [info script]] mlse_tile.sdc]
