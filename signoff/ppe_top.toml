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
# centred on the core of the 628 x 251 um die. Each pad is four points
# along the M9 strap of its rail nearest the pad's centre.
[power]
workload = "test=workload"
# SRAM power for the drop analysis, per the floorplan document, section 6
macro_mw.fakeram7_64x256 = 2.5
# feed points: begin (written by scripts/power/bump_sources.py)
sources.VDD = [
    ["M9", 27.510, 6.780], ["M9", 27.510, 10.780], ["M9", 27.510, 14.780], ["M9", 27.510, 18.780],
    ["M9", 77.510, 6.780], ["M9", 77.510, 10.780], ["M9", 77.510, 14.780], ["M9", 77.510, 18.780],
    ["M9", 127.510, 6.780], ["M9", 127.510, 10.780], ["M9", 127.510, 14.780], ["M9", 127.510, 18.780],
    ["M9", 177.510, 6.780], ["M9", 177.510, 10.780], ["M9", 177.510, 14.780], ["M9", 177.510, 18.780],
    ["M9", 227.510, 6.780], ["M9", 227.510, 10.780], ["M9", 227.510, 14.780], ["M9", 227.510, 18.780],
    ["M9", 277.510, 6.780], ["M9", 277.510, 10.780], ["M9", 277.510, 14.780], ["M9", 277.510, 18.780],
    ["M9", 327.510, 6.780], ["M9", 327.510, 10.780], ["M9", 327.510, 14.780], ["M9", 327.510, 18.780],
    ["M9", 377.510, 6.780], ["M9", 377.510, 10.780], ["M9", 377.510, 14.780], ["M9", 377.510, 18.780],
    ["M9", 427.510, 6.780], ["M9", 427.510, 10.780], ["M9", 427.510, 14.780], ["M9", 427.510, 18.780],
    ["M9", 477.510, 6.780], ["M9", 477.510, 10.780], ["M9", 477.510, 14.780], ["M9", 477.510, 18.780],
    ["M9", 527.510, 6.780], ["M9", 527.510, 10.780], ["M9", 527.510, 14.780], ["M9", 527.510, 18.780],
    ["M9", 577.510, 6.780], ["M9", 577.510, 10.780], ["M9", 577.510, 14.780], ["M9", 577.510, 18.780],
    ["M9", 27.510, 56.780], ["M9", 27.510, 60.780], ["M9", 27.510, 64.780], ["M9", 27.510, 68.780],
    ["M9", 77.510, 56.780], ["M9", 77.510, 60.780], ["M9", 77.510, 64.780], ["M9", 77.510, 68.780],
    ["M9", 127.510, 56.780], ["M9", 127.510, 60.780], ["M9", 127.510, 64.780], ["M9", 127.510, 68.780],
    ["M9", 177.510, 56.780], ["M9", 177.510, 60.780], ["M9", 177.510, 64.780], ["M9", 177.510, 68.780],
    ["M9", 227.510, 56.780], ["M9", 227.510, 60.780], ["M9", 227.510, 64.780], ["M9", 227.510, 68.780],
    ["M9", 277.510, 56.780], ["M9", 277.510, 60.780], ["M9", 277.510, 64.780], ["M9", 277.510, 68.780],
    ["M9", 327.510, 56.780], ["M9", 327.510, 60.780], ["M9", 327.510, 64.780], ["M9", 327.510, 68.780],
    ["M9", 377.510, 56.780], ["M9", 377.510, 60.780], ["M9", 377.510, 64.780], ["M9", 377.510, 68.780],
    ["M9", 427.510, 56.780], ["M9", 427.510, 60.780], ["M9", 427.510, 64.780], ["M9", 427.510, 68.780],
    ["M9", 477.510, 56.780], ["M9", 477.510, 60.780], ["M9", 477.510, 64.780], ["M9", 477.510, 68.780],
    ["M9", 527.510, 56.780], ["M9", 527.510, 60.780], ["M9", 527.510, 64.780], ["M9", 527.510, 68.780],
    ["M9", 577.510, 56.780], ["M9", 577.510, 60.780], ["M9", 577.510, 64.780], ["M9", 577.510, 68.780],
    ["M9", 27.510, 106.780], ["M9", 27.510, 110.780], ["M9", 27.510, 114.780], ["M9", 27.510, 118.780],
    ["M9", 77.510, 106.780], ["M9", 77.510, 110.780], ["M9", 77.510, 114.780], ["M9", 77.510, 118.780],
    ["M9", 127.510, 106.780], ["M9", 127.510, 110.780], ["M9", 127.510, 114.780], ["M9", 127.510, 118.780],
    ["M9", 177.510, 106.780], ["M9", 177.510, 110.780], ["M9", 177.510, 114.780], ["M9", 177.510, 118.780],
    ["M9", 227.510, 106.780], ["M9", 227.510, 110.780], ["M9", 227.510, 114.780], ["M9", 227.510, 118.780],
    ["M9", 277.510, 106.780], ["M9", 277.510, 110.780], ["M9", 277.510, 114.780], ["M9", 277.510, 118.780],
    ["M9", 327.510, 106.780], ["M9", 327.510, 110.780], ["M9", 327.510, 114.780], ["M9", 327.510, 118.780],
    ["M9", 377.510, 106.780], ["M9", 377.510, 110.780], ["M9", 377.510, 114.780], ["M9", 377.510, 118.780],
    ["M9", 427.510, 106.780], ["M9", 427.510, 110.780], ["M9", 427.510, 114.780], ["M9", 427.510, 118.780],
    ["M9", 477.510, 106.780], ["M9", 477.510, 110.780], ["M9", 477.510, 114.780], ["M9", 477.510, 118.780],
    ["M9", 527.510, 106.780], ["M9", 527.510, 110.780], ["M9", 527.510, 114.780], ["M9", 527.510, 118.780],
    ["M9", 577.510, 106.780], ["M9", 577.510, 110.780], ["M9", 577.510, 114.780], ["M9", 577.510, 118.780],
    ["M9", 27.510, 156.780], ["M9", 27.510, 160.780], ["M9", 27.510, 164.780], ["M9", 27.510, 168.780],
    ["M9", 77.510, 156.780], ["M9", 77.510, 160.780], ["M9", 77.510, 164.780], ["M9", 77.510, 168.780],
    ["M9", 127.510, 156.780], ["M9", 127.510, 160.780], ["M9", 127.510, 164.780], ["M9", 127.510, 168.780],
    ["M9", 177.510, 156.780], ["M9", 177.510, 160.780], ["M9", 177.510, 164.780], ["M9", 177.510, 168.780],
    ["M9", 227.510, 156.780], ["M9", 227.510, 160.780], ["M9", 227.510, 164.780], ["M9", 227.510, 168.780],
    ["M9", 277.510, 156.780], ["M9", 277.510, 160.780], ["M9", 277.510, 164.780], ["M9", 277.510, 168.780],
    ["M9", 327.510, 156.780], ["M9", 327.510, 160.780], ["M9", 327.510, 164.780], ["M9", 327.510, 168.780],
    ["M9", 377.510, 156.780], ["M9", 377.510, 160.780], ["M9", 377.510, 164.780], ["M9", 377.510, 168.780],
    ["M9", 427.510, 156.780], ["M9", 427.510, 160.780], ["M9", 427.510, 164.780], ["M9", 427.510, 168.780],
    ["M9", 477.510, 156.780], ["M9", 477.510, 160.780], ["M9", 477.510, 164.780], ["M9", 477.510, 168.780],
    ["M9", 527.510, 156.780], ["M9", 527.510, 160.780], ["M9", 527.510, 164.780], ["M9", 527.510, 168.780],
    ["M9", 577.510, 156.780], ["M9", 577.510, 160.780], ["M9", 577.510, 164.780], ["M9", 577.510, 168.780],
    ["M9", 27.510, 206.780], ["M9", 27.510, 210.780], ["M9", 27.510, 214.780], ["M9", 27.510, 218.780],
    ["M9", 77.510, 206.780], ["M9", 77.510, 210.780], ["M9", 77.510, 214.780], ["M9", 77.510, 218.780],
    ["M9", 127.510, 206.780], ["M9", 127.510, 210.780], ["M9", 127.510, 214.780], ["M9", 127.510, 218.780],
    ["M9", 177.510, 206.780], ["M9", 177.510, 210.780], ["M9", 177.510, 214.780], ["M9", 177.510, 218.780],
    ["M9", 227.510, 206.780], ["M9", 227.510, 210.780], ["M9", 227.510, 214.780], ["M9", 227.510, 218.780],
    ["M9", 277.510, 206.780], ["M9", 277.510, 210.780], ["M9", 277.510, 214.780], ["M9", 277.510, 218.780],
    ["M9", 327.510, 206.780], ["M9", 327.510, 210.780], ["M9", 327.510, 214.780], ["M9", 327.510, 218.780],
    ["M9", 377.510, 206.780], ["M9", 377.510, 210.780], ["M9", 377.510, 214.780], ["M9", 377.510, 218.780],
    ["M9", 427.510, 206.780], ["M9", 427.510, 210.780], ["M9", 427.510, 214.780], ["M9", 427.510, 218.780],
    ["M9", 477.510, 206.780], ["M9", 477.510, 210.780], ["M9", 477.510, 214.780], ["M9", 477.510, 218.780],
    ["M9", 527.510, 206.780], ["M9", 527.510, 210.780], ["M9", 527.510, 214.780], ["M9", 527.510, 218.780],
    ["M9", 577.510, 206.780], ["M9", 577.510, 210.780], ["M9", 577.510, 214.780], ["M9", 577.510, 218.780],
]
sources.VSS = [
    ["M9", 50.510, 31.780], ["M9", 50.510, 35.780], ["M9", 50.510, 39.780], ["M9", 50.510, 43.780],
    ["M9", 100.510, 31.780], ["M9", 100.510, 35.780], ["M9", 100.510, 39.780], ["M9", 100.510, 43.780],
    ["M9", 150.510, 31.780], ["M9", 150.510, 35.780], ["M9", 150.510, 39.780], ["M9", 150.510, 43.780],
    ["M9", 200.510, 31.780], ["M9", 200.510, 35.780], ["M9", 200.510, 39.780], ["M9", 200.510, 43.780],
    ["M9", 250.510, 31.780], ["M9", 250.510, 35.780], ["M9", 250.510, 39.780], ["M9", 250.510, 43.780],
    ["M9", 300.510, 31.780], ["M9", 300.510, 35.780], ["M9", 300.510, 39.780], ["M9", 300.510, 43.780],
    ["M9", 350.510, 31.780], ["M9", 350.510, 35.780], ["M9", 350.510, 39.780], ["M9", 350.510, 43.780],
    ["M9", 400.510, 31.780], ["M9", 400.510, 35.780], ["M9", 400.510, 39.780], ["M9", 400.510, 43.780],
    ["M9", 450.510, 31.780], ["M9", 450.510, 35.780], ["M9", 450.510, 39.780], ["M9", 450.510, 43.780],
    ["M9", 500.510, 31.780], ["M9", 500.510, 35.780], ["M9", 500.510, 39.780], ["M9", 500.510, 43.780],
    ["M9", 550.510, 31.780], ["M9", 550.510, 35.780], ["M9", 550.510, 39.780], ["M9", 550.510, 43.780],
    ["M9", 600.510, 31.780], ["M9", 600.510, 35.780], ["M9", 600.510, 39.780], ["M9", 600.510, 43.780],
    ["M9", 50.510, 81.780], ["M9", 50.510, 85.780], ["M9", 50.510, 89.780], ["M9", 50.510, 93.780],
    ["M9", 100.510, 81.780], ["M9", 100.510, 85.780], ["M9", 100.510, 89.780], ["M9", 100.510, 93.780],
    ["M9", 150.510, 81.780], ["M9", 150.510, 85.780], ["M9", 150.510, 89.780], ["M9", 150.510, 93.780],
    ["M9", 200.510, 81.780], ["M9", 200.510, 85.780], ["M9", 200.510, 89.780], ["M9", 200.510, 93.780],
    ["M9", 250.510, 81.780], ["M9", 250.510, 85.780], ["M9", 250.510, 89.780], ["M9", 250.510, 93.780],
    ["M9", 300.510, 81.780], ["M9", 300.510, 85.780], ["M9", 300.510, 89.780], ["M9", 300.510, 93.780],
    ["M9", 350.510, 81.780], ["M9", 350.510, 85.780], ["M9", 350.510, 89.780], ["M9", 350.510, 93.780],
    ["M9", 400.510, 81.780], ["M9", 400.510, 85.780], ["M9", 400.510, 89.780], ["M9", 400.510, 93.780],
    ["M9", 450.510, 81.780], ["M9", 450.510, 85.780], ["M9", 450.510, 89.780], ["M9", 450.510, 93.780],
    ["M9", 500.510, 81.780], ["M9", 500.510, 85.780], ["M9", 500.510, 89.780], ["M9", 500.510, 93.780],
    ["M9", 550.510, 81.780], ["M9", 550.510, 85.780], ["M9", 550.510, 89.780], ["M9", 550.510, 93.780],
    ["M9", 600.510, 81.780], ["M9", 600.510, 85.780], ["M9", 600.510, 89.780], ["M9", 600.510, 93.780],
    ["M9", 50.510, 131.780], ["M9", 50.510, 135.780], ["M9", 50.510, 139.780], ["M9", 50.510, 143.780],
    ["M9", 100.510, 131.780], ["M9", 100.510, 135.780], ["M9", 100.510, 139.780], ["M9", 100.510, 143.780],
    ["M9", 150.510, 131.780], ["M9", 150.510, 135.780], ["M9", 150.510, 139.780], ["M9", 150.510, 143.780],
    ["M9", 200.510, 131.780], ["M9", 200.510, 135.780], ["M9", 200.510, 139.780], ["M9", 200.510, 143.780],
    ["M9", 250.510, 131.780], ["M9", 250.510, 135.780], ["M9", 250.510, 139.780], ["M9", 250.510, 143.780],
    ["M9", 300.510, 131.780], ["M9", 300.510, 135.780], ["M9", 300.510, 139.780], ["M9", 300.510, 143.780],
    ["M9", 350.510, 131.780], ["M9", 350.510, 135.780], ["M9", 350.510, 139.780], ["M9", 350.510, 143.780],
    ["M9", 400.510, 131.780], ["M9", 400.510, 135.780], ["M9", 400.510, 139.780], ["M9", 400.510, 143.780],
    ["M9", 450.510, 131.780], ["M9", 450.510, 135.780], ["M9", 450.510, 139.780], ["M9", 450.510, 143.780],
    ["M9", 500.510, 131.780], ["M9", 500.510, 135.780], ["M9", 500.510, 139.780], ["M9", 500.510, 143.780],
    ["M9", 550.510, 131.780], ["M9", 550.510, 135.780], ["M9", 550.510, 139.780], ["M9", 550.510, 143.780],
    ["M9", 600.510, 131.780], ["M9", 600.510, 135.780], ["M9", 600.510, 139.780], ["M9", 600.510, 143.780],
    ["M9", 50.510, 181.780], ["M9", 50.510, 185.780], ["M9", 50.510, 189.780], ["M9", 50.510, 193.780],
    ["M9", 100.510, 181.780], ["M9", 100.510, 185.780], ["M9", 100.510, 189.780], ["M9", 100.510, 193.780],
    ["M9", 150.510, 181.780], ["M9", 150.510, 185.780], ["M9", 150.510, 189.780], ["M9", 150.510, 193.780],
    ["M9", 200.510, 181.780], ["M9", 200.510, 185.780], ["M9", 200.510, 189.780], ["M9", 200.510, 193.780],
    ["M9", 250.510, 181.780], ["M9", 250.510, 185.780], ["M9", 250.510, 189.780], ["M9", 250.510, 193.780],
    ["M9", 300.510, 181.780], ["M9", 300.510, 185.780], ["M9", 300.510, 189.780], ["M9", 300.510, 193.780],
    ["M9", 350.510, 181.780], ["M9", 350.510, 185.780], ["M9", 350.510, 189.780], ["M9", 350.510, 193.780],
    ["M9", 400.510, 181.780], ["M9", 400.510, 185.780], ["M9", 400.510, 189.780], ["M9", 400.510, 193.780],
    ["M9", 450.510, 181.780], ["M9", 450.510, 185.780], ["M9", 450.510, 189.780], ["M9", 450.510, 193.780],
    ["M9", 500.510, 181.780], ["M9", 500.510, 185.780], ["M9", 500.510, 189.780], ["M9", 500.510, 193.780],
    ["M9", 550.510, 181.780], ["M9", 550.510, 185.780], ["M9", 550.510, 189.780], ["M9", 550.510, 193.780],
    ["M9", 600.510, 181.780], ["M9", 600.510, 185.780], ["M9", 600.510, 189.780], ["M9", 600.510, 193.780],
    ["M9", 50.510, 231.780], ["M9", 50.510, 235.780], ["M9", 50.510, 239.780], ["M9", 50.510, 243.780],
    ["M9", 100.510, 231.780], ["M9", 100.510, 235.780], ["M9", 100.510, 239.780], ["M9", 100.510, 243.780],
    ["M9", 150.510, 231.780], ["M9", 150.510, 235.780], ["M9", 150.510, 239.780], ["M9", 150.510, 243.780],
    ["M9", 200.510, 231.780], ["M9", 200.510, 235.780], ["M9", 200.510, 239.780], ["M9", 200.510, 243.780],
    ["M9", 250.510, 231.780], ["M9", 250.510, 235.780], ["M9", 250.510, 239.780], ["M9", 250.510, 243.780],
    ["M9", 300.510, 231.780], ["M9", 300.510, 235.780], ["M9", 300.510, 239.780], ["M9", 300.510, 243.780],
    ["M9", 350.510, 231.780], ["M9", 350.510, 235.780], ["M9", 350.510, 239.780], ["M9", 350.510, 243.780],
    ["M9", 400.510, 231.780], ["M9", 400.510, 235.780], ["M9", 400.510, 239.780], ["M9", 400.510, 243.780],
    ["M9", 450.510, 231.780], ["M9", 450.510, 235.780], ["M9", 450.510, 239.780], ["M9", 450.510, 243.780],
    ["M9", 500.510, 231.780], ["M9", 500.510, 235.780], ["M9", 500.510, 239.780], ["M9", 500.510, 243.780],
    ["M9", 550.510, 231.780], ["M9", 550.510, 235.780], ["M9", 550.510, 239.780], ["M9", 550.510, 243.780],
    ["M9", 600.510, 231.780], ["M9", 600.510, 235.780], ["M9", 600.510, 239.780], ["M9", 600.510, 243.780],
]
# feed points: end
