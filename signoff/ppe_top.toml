# ===========================================================================
# ppe_top.toml  Estimator top-level sign-off configuration
# ===========================================================================

include  = "signoff/ppe_top.limits.toml"
design   = "designs/ppe_top.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/ppe_top/synth.v"
odb   = "$flow/ppe_top/final.odb"
gds   = "$flow/ppe_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ppe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tap and ring keep their functional shares of the period in shift.
[[timing.port]]
name       = ["tap_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = ["cfg_*"]
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 8

# The reset enters beside the ring pins and takes the ring's budget.
[[timing.port]]
name      = ["rst_n"]
input_pct = [0, 55]
driver    = "BUFx2_ASAP7_75t_R"

# The chains reach the partitions without a register, and a partition
# gives 60% of the period to the top, so the test logic outside gets 20%.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 8

[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

# Inside the partitions, named here for the top's simulation
[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "ppe_tile"
lef  = "$flow/ppe_tile/handoff/ppe_tile.lef"
gds  = "$flow/ppe_tile/handoff/ppe_tile.gds"
lib  = { slow = "$flow/ppe_tile/handoff/ppe_tile_WC.lib", typical = "$flow/ppe_tile/handoff/ppe_tile_TC.lib", fast = "$flow/ppe_tile/handoff/ppe_tile_BC.lib" }

[[macro]]
name = "ppe_solver"
lef  = "$flow/ppe_solver/handoff/ppe_solver.lef"
gds  = "$flow/ppe_solver/handoff/ppe_solver.gds"
lib  = { slow = "$flow/ppe_solver/handoff/ppe_solver_WC.lib", typical = "$flow/ppe_solver/handoff/ppe_solver_TC.lib", fast = "$flow/ppe_solver/handoff/ppe_solver_BC.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The supplies are fed where the DSP's bumps sit: a 16 um pad every 50 um
# for each rail, the VSS grid offset by 25 um in x and y from the VDD grid,
# centred on the core. Each pad is four points along the M9 strap of its
# rail under the pad's centre. The points assume the planned 425 x 170 um
# outline and an M9 strap under every bump column of its rail.
[power]
workload = "test=workload"
# SRAM power for the drop analysis, per the floorplan document, section 6
macro_mw.fakeram7_64x256 = 2.5
sources.VDD = [
    ["M9", 50.000, 16.500], ["M9", 50.000, 20.500], ["M9", 50.000, 24.500], ["M9", 50.000, 28.500],
    ["M9", 50.000, 66.500], ["M9", 50.000, 70.500], ["M9", 50.000, 74.500], ["M9", 50.000, 78.500],
    ["M9", 50.000, 116.500], ["M9", 50.000, 120.500], ["M9", 50.000, 124.500], ["M9", 50.000, 128.500],
    ["M9", 100.000, 16.500], ["M9", 100.000, 20.500], ["M9", 100.000, 24.500], ["M9", 100.000, 28.500],
    ["M9", 100.000, 66.500], ["M9", 100.000, 70.500], ["M9", 100.000, 74.500], ["M9", 100.000, 78.500],
    ["M9", 100.000, 116.500], ["M9", 100.000, 120.500], ["M9", 100.000, 124.500], ["M9", 100.000, 128.500],
    ["M9", 150.000, 16.500], ["M9", 150.000, 20.500], ["M9", 150.000, 24.500], ["M9", 150.000, 28.500],
    ["M9", 150.000, 66.500], ["M9", 150.000, 70.500], ["M9", 150.000, 74.500], ["M9", 150.000, 78.500],
    ["M9", 150.000, 116.500], ["M9", 150.000, 120.500], ["M9", 150.000, 124.500], ["M9", 150.000, 128.500],
    ["M9", 200.000, 16.500], ["M9", 200.000, 20.500], ["M9", 200.000, 24.500], ["M9", 200.000, 28.500],
    ["M9", 200.000, 66.500], ["M9", 200.000, 70.500], ["M9", 200.000, 74.500], ["M9", 200.000, 78.500],
    ["M9", 200.000, 116.500], ["M9", 200.000, 120.500], ["M9", 200.000, 124.500], ["M9", 200.000, 128.500],
    ["M9", 250.000, 16.500], ["M9", 250.000, 20.500], ["M9", 250.000, 24.500], ["M9", 250.000, 28.500],
    ["M9", 250.000, 66.500], ["M9", 250.000, 70.500], ["M9", 250.000, 74.500], ["M9", 250.000, 78.500],
    ["M9", 250.000, 116.500], ["M9", 250.000, 120.500], ["M9", 250.000, 124.500], ["M9", 250.000, 128.500],
    ["M9", 300.000, 16.500], ["M9", 300.000, 20.500], ["M9", 300.000, 24.500], ["M9", 300.000, 28.500],
    ["M9", 300.000, 66.500], ["M9", 300.000, 70.500], ["M9", 300.000, 74.500], ["M9", 300.000, 78.500],
    ["M9", 300.000, 116.500], ["M9", 300.000, 120.500], ["M9", 300.000, 124.500], ["M9", 300.000, 128.500],
    ["M9", 350.000, 16.500], ["M9", 350.000, 20.500], ["M9", 350.000, 24.500], ["M9", 350.000, 28.500],
    ["M9", 350.000, 66.500], ["M9", 350.000, 70.500], ["M9", 350.000, 74.500], ["M9", 350.000, 78.500],
    ["M9", 350.000, 116.500], ["M9", 350.000, 120.500], ["M9", 350.000, 124.500], ["M9", 350.000, 128.500],
    ["M9", 400.000, 16.500], ["M9", 400.000, 20.500], ["M9", 400.000, 24.500], ["M9", 400.000, 28.500],
    ["M9", 400.000, 66.500], ["M9", 400.000, 70.500], ["M9", 400.000, 74.500], ["M9", 400.000, 78.500],
    ["M9", 400.000, 116.500], ["M9", 400.000, 120.500], ["M9", 400.000, 124.500], ["M9", 400.000, 128.500],
]
sources.VSS = [
    ["M9", 25.000, 41.500], ["M9", 25.000, 45.500], ["M9", 25.000, 49.500], ["M9", 25.000, 53.500],
    ["M9", 25.000, 91.500], ["M9", 25.000, 95.500], ["M9", 25.000, 99.500], ["M9", 25.000, 103.500],
    ["M9", 25.000, 141.500], ["M9", 25.000, 145.500], ["M9", 25.000, 149.500], ["M9", 25.000, 153.500],
    ["M9", 75.000, 41.500], ["M9", 75.000, 45.500], ["M9", 75.000, 49.500], ["M9", 75.000, 53.500],
    ["M9", 75.000, 91.500], ["M9", 75.000, 95.500], ["M9", 75.000, 99.500], ["M9", 75.000, 103.500],
    ["M9", 75.000, 141.500], ["M9", 75.000, 145.500], ["M9", 75.000, 149.500], ["M9", 75.000, 153.500],
    ["M9", 125.000, 41.500], ["M9", 125.000, 45.500], ["M9", 125.000, 49.500], ["M9", 125.000, 53.500],
    ["M9", 125.000, 91.500], ["M9", 125.000, 95.500], ["M9", 125.000, 99.500], ["M9", 125.000, 103.500],
    ["M9", 125.000, 141.500], ["M9", 125.000, 145.500], ["M9", 125.000, 149.500], ["M9", 125.000, 153.500],
    ["M9", 175.000, 41.500], ["M9", 175.000, 45.500], ["M9", 175.000, 49.500], ["M9", 175.000, 53.500],
    ["M9", 175.000, 91.500], ["M9", 175.000, 95.500], ["M9", 175.000, 99.500], ["M9", 175.000, 103.500],
    ["M9", 175.000, 141.500], ["M9", 175.000, 145.500], ["M9", 175.000, 149.500], ["M9", 175.000, 153.500],
    ["M9", 225.000, 41.500], ["M9", 225.000, 45.500], ["M9", 225.000, 49.500], ["M9", 225.000, 53.500],
    ["M9", 225.000, 91.500], ["M9", 225.000, 95.500], ["M9", 225.000, 99.500], ["M9", 225.000, 103.500],
    ["M9", 225.000, 141.500], ["M9", 225.000, 145.500], ["M9", 225.000, 149.500], ["M9", 225.000, 153.500],
    ["M9", 275.000, 41.500], ["M9", 275.000, 45.500], ["M9", 275.000, 49.500], ["M9", 275.000, 53.500],
    ["M9", 275.000, 91.500], ["M9", 275.000, 95.500], ["M9", 275.000, 99.500], ["M9", 275.000, 103.500],
    ["M9", 275.000, 141.500], ["M9", 275.000, 145.500], ["M9", 275.000, 149.500], ["M9", 275.000, 153.500],
    ["M9", 325.000, 41.500], ["M9", 325.000, 45.500], ["M9", 325.000, 49.500], ["M9", 325.000, 53.500],
    ["M9", 325.000, 91.500], ["M9", 325.000, 95.500], ["M9", 325.000, 99.500], ["M9", 325.000, 103.500],
    ["M9", 325.000, 141.500], ["M9", 325.000, 145.500], ["M9", 325.000, 149.500], ["M9", 325.000, 153.500],
    ["M9", 375.000, 41.500], ["M9", 375.000, 45.500], ["M9", 375.000, 49.500], ["M9", 375.000, 53.500],
    ["M9", 375.000, 91.500], ["M9", 375.000, 95.500], ["M9", 375.000, 99.500], ["M9", 375.000, 103.500],
    ["M9", 375.000, 141.500], ["M9", 375.000, 145.500], ["M9", 375.000, 149.500], ["M9", 375.000, 153.500],
]
