# ============================================================================
# mlse_tile.toml: sign-off configuration of the tile level
# ============================================================================

include = "signoff/mlse_tile.limits.toml"
design  = "designs/mlse_tile.json"

# The workload's run; the base grade names its period (make base-grade).
[vars]
workload = "test=workload"

[files]
synth = "build/mlse_tile/1_synth.v"
odb   = "build/mlse_tile/final.odb"
gds   = "build/mlse_tile/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_tile.shift.sdc"]

# ---------------------------------------------------------------- grade
# The 937.5 MHz grade of constraints/mlse_grade.sdc.
[[goal]]
figure = "period_ns"
max    = 1.0667

# ---------------------------------------------------------- port budgets
[[timing.port]]
name      = "*"
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "$workload"
