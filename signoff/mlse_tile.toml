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

# ---------------------------------------------------------------- benches
# Noise-free samples with crosstalk taps, whose decided path turns on the
# compare of parallel symbols 1 and 2 in the branch-metric minimum into
# state 3 (tests/cases/minimum_crosstalk, the default case). Case
# minimum_survivor_tie ties two survivors into state 2, so the low bit of
# the least branch sum after the pair (0, 3) decides.
[[extra_bench]]
top      = "mlse_minimum_tb"
files    = [
    "rtl/mlse_sync2.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_fabric.sv",
    "rtl/mlse_commit_core.sv",
    "rtl/mlse_regfile_64x64.sv",
    "rtl/mlse_regfile_128x64.sv",
    "rtl/mlse_input_stage.sv",
    "rtl/mlse_scheduler.sv",
    "rtl/mlse_corner_turn.sv",
    "rtl/mlse_tile_feed.sv",
    "rtl/mlse_survivor_memory.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_reorder.sv",
    "rtl/mlse_output_stage.sv",
    "rtl/mlse_top.sv",
    "rtl/sim/fakeregfile_64x64.v",
    "rtl/sim/fakeregfile_128x64.v",
    "tests/mlse_minimum_tb.sv",
]
plusargs = ["+seed=1", "+case=minimum_survivor_tie +seed=2"]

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
