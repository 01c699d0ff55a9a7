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
lef  = "build/mlse_tile/views/mlse_tile.lef"
gds  = "build/mlse_tile/final.gds"
lib  = { slow = "build/mlse_tile/views/mlse_tile_ss.lib", fast = "build/mlse_tile/views/mlse_tile_ff.lib" }

# ----------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
