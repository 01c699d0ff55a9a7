# ============================================================================
# mlse_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/mlse_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mlse_top/1_synth.v"
odb   = "build/mlse_top/final.odb"
gds   = "build/mlse_top/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_top.shift.sdc"]

# --------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "mlse_tile"
lef  = "build/mlse_top/tile/mlse_tile.lef"
gds  = "build/mlse_tile/final.gds"
lib  = { slow = "build/mlse_top/tile/mlse_tile_ss.lib", typical = "build/mlse_top/tile/mlse_tile_tt.lib", fast = "build/mlse_top/tile/mlse_tile_ff.lib" }

# ---------------------------------------------------------- port budgets
# The test controller gets half of the period on each side of a chain.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Clocks, rst_n and test_mode need only their driver.
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
