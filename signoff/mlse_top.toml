# ============================================================================
# mlse_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design  = "design.json"
patience = 4

# The routed tile's views and the tile's sign-off run by default. The early
# run in CI names the placed tile's views with
# -D tile_views=build/mlse_top/tile. A top run into another folder names
# the tile's run beside it with -D tile_report, so that each tile counts
# with that run's power: the base grade's at 1129.4 ps with the workload's
# period (make base-grade), and the record's (make record).
[vars]
tile_views  = "build/mlse_tile/views"
tile_report = "build/signoff/mlse_tile/report.json"
workload    = "test=workload"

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
name   = "mlse_tile"
lef    = "$tile_views/mlse_tile.lef"
gds    = "build/mlse_tile/final.gds"
lib    = { slow = "$tile_views/mlse_tile_ss.lib", typical = "$tile_views/mlse_tile_tt.lib", fast = "$tile_views/mlse_tile_ff.lib" }
report = "$tile_report"

# ---------------------------------------------------------------- grade
# The 937.5 MHz grade of constraints/mlse_grade.sdc.
[[goal]]
figure = "period_ns"
max    = 1.0667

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
hold   = { scan_en = 0, test_mode = 0, "mlse_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan, stitched after global placement through the tiles' chains, whose inputs the RTL ties low, and ordered again by the clock tree with lock-up latches where a chain crosses between clock branches"

# ---------------------------------------------------------------- power
# The feed points under the die's bumps are in mlse_top.bumps.toml.
[power]
workload = "$workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode drives the core reset from the pin directly during scan test"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.commit_req"]
reason = "commit request level into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit_core.commit_ack"]
reason = "commit acknowledge level into the fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["core_in_reset_q"]
reason = "core reset level into the fabric status"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.commit_cfg"]
reason = "held configuration, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_commit_core.commit_window"]
reason = "held window index, captured under the synchronized acknowledge"

# --------------------------------------------------------------- netlist
[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_prot", "ahb_trans[0]",
          "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave decodes every beat alone and every register is at most 8 bits wide"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches that scan_order puts on the scan chains after the clock tree, each feeding only a scan input"
