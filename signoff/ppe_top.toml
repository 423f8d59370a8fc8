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
# centred on the core of the 609 x 244 um die. Each pad is four points along
# each M9 strap of its rail that lies under the pad.
[power]
workload = "test=workload"
# SRAM power for the drop analysis, per the floorplan document, section 6
macro_mw.fakeram7_64x256 = 2.5
# feed points: begin (written by scripts/power/bump_sources.py)
sources.VDD = [
    ["M9", 15.734, 3.405], ["M9", 15.734, 7.405], ["M9", 15.734, 11.405], ["M9", 15.734, 15.405],
    ["M9", 24.067, 3.405], ["M9", 24.067, 7.405], ["M9", 24.067, 11.405], ["M9", 24.067, 15.405],
    ["M9", 65.732, 3.405], ["M9", 65.732, 7.405], ["M9", 65.732, 11.405], ["M9", 65.732, 15.405],
    ["M9", 74.065, 3.405], ["M9", 74.065, 7.405], ["M9", 74.065, 11.405], ["M9", 74.065, 15.405],
    ["M9", 115.730, 3.405], ["M9", 115.730, 7.405], ["M9", 115.730, 11.405], ["M9", 115.730, 15.405],
    ["M9", 124.063, 3.405], ["M9", 124.063, 7.405], ["M9", 124.063, 11.405], ["M9", 124.063, 15.405],
    ["M9", 165.728, 3.405], ["M9", 165.728, 7.405], ["M9", 165.728, 11.405], ["M9", 165.728, 15.405],
    ["M9", 174.061, 3.405], ["M9", 174.061, 7.405], ["M9", 174.061, 11.405], ["M9", 174.061, 15.405],
    ["M9", 215.726, 3.405], ["M9", 215.726, 7.405], ["M9", 215.726, 11.405], ["M9", 215.726, 15.405],
    ["M9", 224.059, 3.405], ["M9", 224.059, 7.405], ["M9", 224.059, 11.405], ["M9", 224.059, 15.405],
    ["M9", 265.724, 3.405], ["M9", 265.724, 7.405], ["M9", 265.724, 11.405], ["M9", 265.724, 15.405],
    ["M9", 274.057, 3.405], ["M9", 274.057, 7.405], ["M9", 274.057, 11.405], ["M9", 274.057, 15.405],
    ["M9", 315.722, 3.405], ["M9", 315.722, 7.405], ["M9", 315.722, 11.405], ["M9", 315.722, 15.405],
    ["M9", 324.055, 3.405], ["M9", 324.055, 7.405], ["M9", 324.055, 11.405], ["M9", 324.055, 15.405],
    ["M9", 365.720, 3.405], ["M9", 365.720, 7.405], ["M9", 365.720, 11.405], ["M9", 365.720, 15.405],
    ["M9", 374.053, 3.405], ["M9", 374.053, 7.405], ["M9", 374.053, 11.405], ["M9", 374.053, 15.405],
    ["M9", 415.718, 3.405], ["M9", 415.718, 7.405], ["M9", 415.718, 11.405], ["M9", 415.718, 15.405],
    ["M9", 424.051, 3.405], ["M9", 424.051, 7.405], ["M9", 424.051, 11.405], ["M9", 424.051, 15.405],
    ["M9", 465.716, 3.405], ["M9", 465.716, 7.405], ["M9", 465.716, 11.405], ["M9", 465.716, 15.405],
    ["M9", 474.049, 3.405], ["M9", 474.049, 7.405], ["M9", 474.049, 11.405], ["M9", 474.049, 15.405],
    ["M9", 515.714, 3.405], ["M9", 515.714, 7.405], ["M9", 515.714, 11.405], ["M9", 515.714, 15.405],
    ["M9", 524.047, 3.405], ["M9", 524.047, 7.405], ["M9", 524.047, 11.405], ["M9", 524.047, 15.405],
    ["M9", 565.712, 3.405], ["M9", 565.712, 7.405], ["M9", 565.712, 11.405], ["M9", 565.712, 15.405],
    ["M9", 574.045, 3.405], ["M9", 574.045, 7.405], ["M9", 574.045, 11.405], ["M9", 574.045, 15.405],
    ["M9", 15.734, 53.405], ["M9", 15.734, 57.405], ["M9", 15.734, 61.405], ["M9", 15.734, 65.405],
    ["M9", 24.067, 53.405], ["M9", 24.067, 57.405], ["M9", 24.067, 61.405], ["M9", 24.067, 65.405],
    ["M9", 65.732, 53.405], ["M9", 65.732, 57.405], ["M9", 65.732, 61.405], ["M9", 65.732, 65.405],
    ["M9", 74.065, 53.405], ["M9", 74.065, 57.405], ["M9", 74.065, 61.405], ["M9", 74.065, 65.405],
    ["M9", 115.730, 53.405], ["M9", 115.730, 57.405], ["M9", 115.730, 61.405], ["M9", 115.730, 65.405],
    ["M9", 124.063, 53.405], ["M9", 124.063, 57.405], ["M9", 124.063, 61.405], ["M9", 124.063, 65.405],
    ["M9", 165.728, 53.405], ["M9", 165.728, 57.405], ["M9", 165.728, 61.405], ["M9", 165.728, 65.405],
    ["M9", 174.061, 53.405], ["M9", 174.061, 57.405], ["M9", 174.061, 61.405], ["M9", 174.061, 65.405],
    ["M9", 215.726, 53.405], ["M9", 215.726, 57.405], ["M9", 215.726, 61.405], ["M9", 215.726, 65.405],
    ["M9", 224.059, 53.405], ["M9", 224.059, 57.405], ["M9", 224.059, 61.405], ["M9", 224.059, 65.405],
    ["M9", 265.724, 53.405], ["M9", 265.724, 57.405], ["M9", 265.724, 61.405], ["M9", 265.724, 65.405],
    ["M9", 274.057, 53.405], ["M9", 274.057, 57.405], ["M9", 274.057, 61.405], ["M9", 274.057, 65.405],
    ["M9", 315.722, 53.405], ["M9", 315.722, 57.405], ["M9", 315.722, 61.405], ["M9", 315.722, 65.405],
    ["M9", 324.055, 53.405], ["M9", 324.055, 57.405], ["M9", 324.055, 61.405], ["M9", 324.055, 65.405],
    ["M9", 365.720, 53.405], ["M9", 365.720, 57.405], ["M9", 365.720, 61.405], ["M9", 365.720, 65.405],
    ["M9", 374.053, 53.405], ["M9", 374.053, 57.405], ["M9", 374.053, 61.405], ["M9", 374.053, 65.405],
    ["M9", 415.718, 53.405], ["M9", 415.718, 57.405], ["M9", 415.718, 61.405], ["M9", 415.718, 65.405],
    ["M9", 424.051, 53.405], ["M9", 424.051, 57.405], ["M9", 424.051, 61.405], ["M9", 424.051, 65.405],
    ["M9", 465.716, 53.405], ["M9", 465.716, 57.405], ["M9", 465.716, 61.405], ["M9", 465.716, 65.405],
    ["M9", 474.049, 53.405], ["M9", 474.049, 57.405], ["M9", 474.049, 61.405], ["M9", 474.049, 65.405],
    ["M9", 515.714, 53.405], ["M9", 515.714, 57.405], ["M9", 515.714, 61.405], ["M9", 515.714, 65.405],
    ["M9", 524.047, 53.405], ["M9", 524.047, 57.405], ["M9", 524.047, 61.405], ["M9", 524.047, 65.405],
    ["M9", 565.712, 53.405], ["M9", 565.712, 57.405], ["M9", 565.712, 61.405], ["M9", 565.712, 65.405],
    ["M9", 574.045, 53.405], ["M9", 574.045, 57.405], ["M9", 574.045, 61.405], ["M9", 574.045, 65.405],
    ["M9", 15.734, 103.405], ["M9", 15.734, 107.405], ["M9", 15.734, 111.405], ["M9", 15.734, 115.405],
    ["M9", 24.067, 103.405], ["M9", 24.067, 107.405], ["M9", 24.067, 111.405], ["M9", 24.067, 115.405],
    ["M9", 65.732, 103.405], ["M9", 65.732, 107.405], ["M9", 65.732, 111.405], ["M9", 65.732, 115.405],
    ["M9", 74.065, 103.405], ["M9", 74.065, 107.405], ["M9", 74.065, 111.405], ["M9", 74.065, 115.405],
    ["M9", 115.730, 103.405], ["M9", 115.730, 107.405], ["M9", 115.730, 111.405], ["M9", 115.730, 115.405],
    ["M9", 124.063, 103.405], ["M9", 124.063, 107.405], ["M9", 124.063, 111.405], ["M9", 124.063, 115.405],
    ["M9", 165.728, 103.405], ["M9", 165.728, 107.405], ["M9", 165.728, 111.405], ["M9", 165.728, 115.405],
    ["M9", 174.061, 103.405], ["M9", 174.061, 107.405], ["M9", 174.061, 111.405], ["M9", 174.061, 115.405],
    ["M9", 215.726, 103.405], ["M9", 215.726, 107.405], ["M9", 215.726, 111.405], ["M9", 215.726, 115.405],
    ["M9", 224.059, 103.405], ["M9", 224.059, 107.405], ["M9", 224.059, 111.405], ["M9", 224.059, 115.405],
    ["M9", 265.724, 103.405], ["M9", 265.724, 107.405], ["M9", 265.724, 111.405], ["M9", 265.724, 115.405],
    ["M9", 274.057, 103.405], ["M9", 274.057, 107.405], ["M9", 274.057, 111.405], ["M9", 274.057, 115.405],
    ["M9", 315.722, 103.405], ["M9", 315.722, 107.405], ["M9", 315.722, 111.405], ["M9", 315.722, 115.405],
    ["M9", 324.055, 103.405], ["M9", 324.055, 107.405], ["M9", 324.055, 111.405], ["M9", 324.055, 115.405],
    ["M9", 365.720, 103.405], ["M9", 365.720, 107.405], ["M9", 365.720, 111.405], ["M9", 365.720, 115.405],
    ["M9", 374.053, 103.405], ["M9", 374.053, 107.405], ["M9", 374.053, 111.405], ["M9", 374.053, 115.405],
    ["M9", 415.718, 103.405], ["M9", 415.718, 107.405], ["M9", 415.718, 111.405], ["M9", 415.718, 115.405],
    ["M9", 424.051, 103.405], ["M9", 424.051, 107.405], ["M9", 424.051, 111.405], ["M9", 424.051, 115.405],
    ["M9", 465.716, 103.405], ["M9", 465.716, 107.405], ["M9", 465.716, 111.405], ["M9", 465.716, 115.405],
    ["M9", 474.049, 103.405], ["M9", 474.049, 107.405], ["M9", 474.049, 111.405], ["M9", 474.049, 115.405],
    ["M9", 515.714, 103.405], ["M9", 515.714, 107.405], ["M9", 515.714, 111.405], ["M9", 515.714, 115.405],
    ["M9", 524.047, 103.405], ["M9", 524.047, 107.405], ["M9", 524.047, 111.405], ["M9", 524.047, 115.405],
    ["M9", 565.712, 103.405], ["M9", 565.712, 107.405], ["M9", 565.712, 111.405], ["M9", 565.712, 115.405],
    ["M9", 574.045, 103.405], ["M9", 574.045, 107.405], ["M9", 574.045, 111.405], ["M9", 574.045, 115.405],
    ["M9", 15.734, 153.405], ["M9", 15.734, 157.405], ["M9", 15.734, 161.405], ["M9", 15.734, 165.405],
    ["M9", 24.067, 153.405], ["M9", 24.067, 157.405], ["M9", 24.067, 161.405], ["M9", 24.067, 165.405],
    ["M9", 65.732, 153.405], ["M9", 65.732, 157.405], ["M9", 65.732, 161.405], ["M9", 65.732, 165.405],
    ["M9", 74.065, 153.405], ["M9", 74.065, 157.405], ["M9", 74.065, 161.405], ["M9", 74.065, 165.405],
    ["M9", 115.730, 153.405], ["M9", 115.730, 157.405], ["M9", 115.730, 161.405], ["M9", 115.730, 165.405],
    ["M9", 124.063, 153.405], ["M9", 124.063, 157.405], ["M9", 124.063, 161.405], ["M9", 124.063, 165.405],
    ["M9", 165.728, 153.405], ["M9", 165.728, 157.405], ["M9", 165.728, 161.405], ["M9", 165.728, 165.405],
    ["M9", 174.061, 153.405], ["M9", 174.061, 157.405], ["M9", 174.061, 161.405], ["M9", 174.061, 165.405],
    ["M9", 215.726, 153.405], ["M9", 215.726, 157.405], ["M9", 215.726, 161.405], ["M9", 215.726, 165.405],
    ["M9", 224.059, 153.405], ["M9", 224.059, 157.405], ["M9", 224.059, 161.405], ["M9", 224.059, 165.405],
    ["M9", 265.724, 153.405], ["M9", 265.724, 157.405], ["M9", 265.724, 161.405], ["M9", 265.724, 165.405],
    ["M9", 274.057, 153.405], ["M9", 274.057, 157.405], ["M9", 274.057, 161.405], ["M9", 274.057, 165.405],
    ["M9", 315.722, 153.405], ["M9", 315.722, 157.405], ["M9", 315.722, 161.405], ["M9", 315.722, 165.405],
    ["M9", 324.055, 153.405], ["M9", 324.055, 157.405], ["M9", 324.055, 161.405], ["M9", 324.055, 165.405],
    ["M9", 365.720, 153.405], ["M9", 365.720, 157.405], ["M9", 365.720, 161.405], ["M9", 365.720, 165.405],
    ["M9", 374.053, 153.405], ["M9", 374.053, 157.405], ["M9", 374.053, 161.405], ["M9", 374.053, 165.405],
    ["M9", 415.718, 153.405], ["M9", 415.718, 157.405], ["M9", 415.718, 161.405], ["M9", 415.718, 165.405],
    ["M9", 424.051, 153.405], ["M9", 424.051, 157.405], ["M9", 424.051, 161.405], ["M9", 424.051, 165.405],
    ["M9", 465.716, 153.405], ["M9", 465.716, 157.405], ["M9", 465.716, 161.405], ["M9", 465.716, 165.405],
    ["M9", 474.049, 153.405], ["M9", 474.049, 157.405], ["M9", 474.049, 161.405], ["M9", 474.049, 165.405],
    ["M9", 515.714, 153.405], ["M9", 515.714, 157.405], ["M9", 515.714, 161.405], ["M9", 515.714, 165.405],
    ["M9", 524.047, 153.405], ["M9", 524.047, 157.405], ["M9", 524.047, 161.405], ["M9", 524.047, 165.405],
    ["M9", 565.712, 153.405], ["M9", 565.712, 157.405], ["M9", 565.712, 161.405], ["M9", 565.712, 165.405],
    ["M9", 574.045, 153.405], ["M9", 574.045, 157.405], ["M9", 574.045, 161.405], ["M9", 574.045, 165.405],
    ["M9", 15.734, 203.405], ["M9", 15.734, 207.405], ["M9", 15.734, 211.405], ["M9", 15.734, 215.405],
    ["M9", 24.067, 203.405], ["M9", 24.067, 207.405], ["M9", 24.067, 211.405], ["M9", 24.067, 215.405],
    ["M9", 65.732, 203.405], ["M9", 65.732, 207.405], ["M9", 65.732, 211.405], ["M9", 65.732, 215.405],
    ["M9", 74.065, 203.405], ["M9", 74.065, 207.405], ["M9", 74.065, 211.405], ["M9", 74.065, 215.405],
    ["M9", 115.730, 203.405], ["M9", 115.730, 207.405], ["M9", 115.730, 211.405], ["M9", 115.730, 215.405],
    ["M9", 124.063, 203.405], ["M9", 124.063, 207.405], ["M9", 124.063, 211.405], ["M9", 124.063, 215.405],
    ["M9", 165.728, 203.405], ["M9", 165.728, 207.405], ["M9", 165.728, 211.405], ["M9", 165.728, 215.405],
    ["M9", 174.061, 203.405], ["M9", 174.061, 207.405], ["M9", 174.061, 211.405], ["M9", 174.061, 215.405],
    ["M9", 215.726, 203.405], ["M9", 215.726, 207.405], ["M9", 215.726, 211.405], ["M9", 215.726, 215.405],
    ["M9", 224.059, 203.405], ["M9", 224.059, 207.405], ["M9", 224.059, 211.405], ["M9", 224.059, 215.405],
    ["M9", 265.724, 203.405], ["M9", 265.724, 207.405], ["M9", 265.724, 211.405], ["M9", 265.724, 215.405],
    ["M9", 274.057, 203.405], ["M9", 274.057, 207.405], ["M9", 274.057, 211.405], ["M9", 274.057, 215.405],
    ["M9", 315.722, 203.405], ["M9", 315.722, 207.405], ["M9", 315.722, 211.405], ["M9", 315.722, 215.405],
    ["M9", 324.055, 203.405], ["M9", 324.055, 207.405], ["M9", 324.055, 211.405], ["M9", 324.055, 215.405],
    ["M9", 365.720, 203.405], ["M9", 365.720, 207.405], ["M9", 365.720, 211.405], ["M9", 365.720, 215.405],
    ["M9", 374.053, 203.405], ["M9", 374.053, 207.405], ["M9", 374.053, 211.405], ["M9", 374.053, 215.405],
    ["M9", 415.718, 203.405], ["M9", 415.718, 207.405], ["M9", 415.718, 211.405], ["M9", 415.718, 215.405],
    ["M9", 424.051, 203.405], ["M9", 424.051, 207.405], ["M9", 424.051, 211.405], ["M9", 424.051, 215.405],
    ["M9", 465.716, 203.405], ["M9", 465.716, 207.405], ["M9", 465.716, 211.405], ["M9", 465.716, 215.405],
    ["M9", 474.049, 203.405], ["M9", 474.049, 207.405], ["M9", 474.049, 211.405], ["M9", 474.049, 215.405],
    ["M9", 515.714, 203.405], ["M9", 515.714, 207.405], ["M9", 515.714, 211.405], ["M9", 515.714, 215.405],
    ["M9", 524.047, 203.405], ["M9", 524.047, 207.405], ["M9", 524.047, 211.405], ["M9", 524.047, 215.405],
    ["M9", 565.712, 203.405], ["M9", 565.712, 207.405], ["M9", 565.712, 211.405], ["M9", 565.712, 215.405],
    ["M9", 574.045, 203.405], ["M9", 574.045, 207.405], ["M9", 574.045, 211.405], ["M9", 574.045, 215.405],
]
sources.VSS = [
    ["M9", 35.400, 28.405], ["M9", 35.400, 32.405], ["M9", 35.400, 36.405], ["M9", 35.400, 40.405],
    ["M9", 43.733, 28.405], ["M9", 43.733, 32.405], ["M9", 43.733, 36.405], ["M9", 43.733, 40.405],
    ["M9", 85.398, 28.405], ["M9", 85.398, 32.405], ["M9", 85.398, 36.405], ["M9", 85.398, 40.405],
    ["M9", 93.731, 28.405], ["M9", 93.731, 32.405], ["M9", 93.731, 36.405], ["M9", 93.731, 40.405],
    ["M9", 135.396, 28.405], ["M9", 135.396, 32.405], ["M9", 135.396, 36.405], ["M9", 135.396, 40.405],
    ["M9", 143.729, 28.405], ["M9", 143.729, 32.405], ["M9", 143.729, 36.405], ["M9", 143.729, 40.405],
    ["M9", 185.394, 28.405], ["M9", 185.394, 32.405], ["M9", 185.394, 36.405], ["M9", 185.394, 40.405],
    ["M9", 193.727, 28.405], ["M9", 193.727, 32.405], ["M9", 193.727, 36.405], ["M9", 193.727, 40.405],
    ["M9", 235.392, 28.405], ["M9", 235.392, 32.405], ["M9", 235.392, 36.405], ["M9", 235.392, 40.405],
    ["M9", 243.725, 28.405], ["M9", 243.725, 32.405], ["M9", 243.725, 36.405], ["M9", 243.725, 40.405],
    ["M9", 285.390, 28.405], ["M9", 285.390, 32.405], ["M9", 285.390, 36.405], ["M9", 285.390, 40.405],
    ["M9", 293.723, 28.405], ["M9", 293.723, 32.405], ["M9", 293.723, 36.405], ["M9", 293.723, 40.405],
    ["M9", 335.388, 28.405], ["M9", 335.388, 32.405], ["M9", 335.388, 36.405], ["M9", 335.388, 40.405],
    ["M9", 343.721, 28.405], ["M9", 343.721, 32.405], ["M9", 343.721, 36.405], ["M9", 343.721, 40.405],
    ["M9", 385.386, 28.405], ["M9", 385.386, 32.405], ["M9", 385.386, 36.405], ["M9", 385.386, 40.405],
    ["M9", 393.719, 28.405], ["M9", 393.719, 32.405], ["M9", 393.719, 36.405], ["M9", 393.719, 40.405],
    ["M9", 435.384, 28.405], ["M9", 435.384, 32.405], ["M9", 435.384, 36.405], ["M9", 435.384, 40.405],
    ["M9", 443.717, 28.405], ["M9", 443.717, 32.405], ["M9", 443.717, 36.405], ["M9", 443.717, 40.405],
    ["M9", 485.382, 28.405], ["M9", 485.382, 32.405], ["M9", 485.382, 36.405], ["M9", 485.382, 40.405],
    ["M9", 493.715, 28.405], ["M9", 493.715, 32.405], ["M9", 493.715, 36.405], ["M9", 493.715, 40.405],
    ["M9", 535.380, 28.405], ["M9", 535.380, 32.405], ["M9", 535.380, 36.405], ["M9", 535.380, 40.405],
    ["M9", 543.713, 28.405], ["M9", 543.713, 32.405], ["M9", 543.713, 36.405], ["M9", 543.713, 40.405],
    ["M9", 585.378, 28.405], ["M9", 585.378, 32.405], ["M9", 585.378, 36.405], ["M9", 585.378, 40.405],
    ["M9", 593.711, 28.405], ["M9", 593.711, 32.405], ["M9", 593.711, 36.405], ["M9", 593.711, 40.405],
    ["M9", 35.400, 78.405], ["M9", 35.400, 82.405], ["M9", 35.400, 86.405], ["M9", 35.400, 90.405],
    ["M9", 43.733, 78.405], ["M9", 43.733, 82.405], ["M9", 43.733, 86.405], ["M9", 43.733, 90.405],
    ["M9", 85.398, 78.405], ["M9", 85.398, 82.405], ["M9", 85.398, 86.405], ["M9", 85.398, 90.405],
    ["M9", 93.731, 78.405], ["M9", 93.731, 82.405], ["M9", 93.731, 86.405], ["M9", 93.731, 90.405],
    ["M9", 135.396, 78.405], ["M9", 135.396, 82.405], ["M9", 135.396, 86.405], ["M9", 135.396, 90.405],
    ["M9", 143.729, 78.405], ["M9", 143.729, 82.405], ["M9", 143.729, 86.405], ["M9", 143.729, 90.405],
    ["M9", 185.394, 78.405], ["M9", 185.394, 82.405], ["M9", 185.394, 86.405], ["M9", 185.394, 90.405],
    ["M9", 193.727, 78.405], ["M9", 193.727, 82.405], ["M9", 193.727, 86.405], ["M9", 193.727, 90.405],
    ["M9", 235.392, 78.405], ["M9", 235.392, 82.405], ["M9", 235.392, 86.405], ["M9", 235.392, 90.405],
    ["M9", 243.725, 78.405], ["M9", 243.725, 82.405], ["M9", 243.725, 86.405], ["M9", 243.725, 90.405],
    ["M9", 285.390, 78.405], ["M9", 285.390, 82.405], ["M9", 285.390, 86.405], ["M9", 285.390, 90.405],
    ["M9", 293.723, 78.405], ["M9", 293.723, 82.405], ["M9", 293.723, 86.405], ["M9", 293.723, 90.405],
    ["M9", 335.388, 78.405], ["M9", 335.388, 82.405], ["M9", 335.388, 86.405], ["M9", 335.388, 90.405],
    ["M9", 343.721, 78.405], ["M9", 343.721, 82.405], ["M9", 343.721, 86.405], ["M9", 343.721, 90.405],
    ["M9", 385.386, 78.405], ["M9", 385.386, 82.405], ["M9", 385.386, 86.405], ["M9", 385.386, 90.405],
    ["M9", 393.719, 78.405], ["M9", 393.719, 82.405], ["M9", 393.719, 86.405], ["M9", 393.719, 90.405],
    ["M9", 435.384, 78.405], ["M9", 435.384, 82.405], ["M9", 435.384, 86.405], ["M9", 435.384, 90.405],
    ["M9", 443.717, 78.405], ["M9", 443.717, 82.405], ["M9", 443.717, 86.405], ["M9", 443.717, 90.405],
    ["M9", 485.382, 78.405], ["M9", 485.382, 82.405], ["M9", 485.382, 86.405], ["M9", 485.382, 90.405],
    ["M9", 493.715, 78.405], ["M9", 493.715, 82.405], ["M9", 493.715, 86.405], ["M9", 493.715, 90.405],
    ["M9", 535.380, 78.405], ["M9", 535.380, 82.405], ["M9", 535.380, 86.405], ["M9", 535.380, 90.405],
    ["M9", 543.713, 78.405], ["M9", 543.713, 82.405], ["M9", 543.713, 86.405], ["M9", 543.713, 90.405],
    ["M9", 585.378, 78.405], ["M9", 585.378, 82.405], ["M9", 585.378, 86.405], ["M9", 585.378, 90.405],
    ["M9", 593.711, 78.405], ["M9", 593.711, 82.405], ["M9", 593.711, 86.405], ["M9", 593.711, 90.405],
    ["M9", 35.400, 128.405], ["M9", 35.400, 132.405], ["M9", 35.400, 136.405], ["M9", 35.400, 140.405],
    ["M9", 43.733, 128.405], ["M9", 43.733, 132.405], ["M9", 43.733, 136.405], ["M9", 43.733, 140.405],
    ["M9", 85.398, 128.405], ["M9", 85.398, 132.405], ["M9", 85.398, 136.405], ["M9", 85.398, 140.405],
    ["M9", 93.731, 128.405], ["M9", 93.731, 132.405], ["M9", 93.731, 136.405], ["M9", 93.731, 140.405],
    ["M9", 135.396, 128.405], ["M9", 135.396, 132.405], ["M9", 135.396, 136.405], ["M9", 135.396, 140.405],
    ["M9", 143.729, 128.405], ["M9", 143.729, 132.405], ["M9", 143.729, 136.405], ["M9", 143.729, 140.405],
    ["M9", 185.394, 128.405], ["M9", 185.394, 132.405], ["M9", 185.394, 136.405], ["M9", 185.394, 140.405],
    ["M9", 193.727, 128.405], ["M9", 193.727, 132.405], ["M9", 193.727, 136.405], ["M9", 193.727, 140.405],
    ["M9", 235.392, 128.405], ["M9", 235.392, 132.405], ["M9", 235.392, 136.405], ["M9", 235.392, 140.405],
    ["M9", 243.725, 128.405], ["M9", 243.725, 132.405], ["M9", 243.725, 136.405], ["M9", 243.725, 140.405],
    ["M9", 285.390, 128.405], ["M9", 285.390, 132.405], ["M9", 285.390, 136.405], ["M9", 285.390, 140.405],
    ["M9", 293.723, 128.405], ["M9", 293.723, 132.405], ["M9", 293.723, 136.405], ["M9", 293.723, 140.405],
    ["M9", 335.388, 128.405], ["M9", 335.388, 132.405], ["M9", 335.388, 136.405], ["M9", 335.388, 140.405],
    ["M9", 343.721, 128.405], ["M9", 343.721, 132.405], ["M9", 343.721, 136.405], ["M9", 343.721, 140.405],
    ["M9", 385.386, 128.405], ["M9", 385.386, 132.405], ["M9", 385.386, 136.405], ["M9", 385.386, 140.405],
    ["M9", 393.719, 128.405], ["M9", 393.719, 132.405], ["M9", 393.719, 136.405], ["M9", 393.719, 140.405],
    ["M9", 435.384, 128.405], ["M9", 435.384, 132.405], ["M9", 435.384, 136.405], ["M9", 435.384, 140.405],
    ["M9", 443.717, 128.405], ["M9", 443.717, 132.405], ["M9", 443.717, 136.405], ["M9", 443.717, 140.405],
    ["M9", 485.382, 128.405], ["M9", 485.382, 132.405], ["M9", 485.382, 136.405], ["M9", 485.382, 140.405],
    ["M9", 493.715, 128.405], ["M9", 493.715, 132.405], ["M9", 493.715, 136.405], ["M9", 493.715, 140.405],
    ["M9", 535.380, 128.405], ["M9", 535.380, 132.405], ["M9", 535.380, 136.405], ["M9", 535.380, 140.405],
    ["M9", 543.713, 128.405], ["M9", 543.713, 132.405], ["M9", 543.713, 136.405], ["M9", 543.713, 140.405],
    ["M9", 585.378, 128.405], ["M9", 585.378, 132.405], ["M9", 585.378, 136.405], ["M9", 585.378, 140.405],
    ["M9", 593.711, 128.405], ["M9", 593.711, 132.405], ["M9", 593.711, 136.405], ["M9", 593.711, 140.405],
    ["M9", 35.400, 178.405], ["M9", 35.400, 182.405], ["M9", 35.400, 186.405], ["M9", 35.400, 190.405],
    ["M9", 43.733, 178.405], ["M9", 43.733, 182.405], ["M9", 43.733, 186.405], ["M9", 43.733, 190.405],
    ["M9", 85.398, 178.405], ["M9", 85.398, 182.405], ["M9", 85.398, 186.405], ["M9", 85.398, 190.405],
    ["M9", 93.731, 178.405], ["M9", 93.731, 182.405], ["M9", 93.731, 186.405], ["M9", 93.731, 190.405],
    ["M9", 135.396, 178.405], ["M9", 135.396, 182.405], ["M9", 135.396, 186.405], ["M9", 135.396, 190.405],
    ["M9", 143.729, 178.405], ["M9", 143.729, 182.405], ["M9", 143.729, 186.405], ["M9", 143.729, 190.405],
    ["M9", 185.394, 178.405], ["M9", 185.394, 182.405], ["M9", 185.394, 186.405], ["M9", 185.394, 190.405],
    ["M9", 193.727, 178.405], ["M9", 193.727, 182.405], ["M9", 193.727, 186.405], ["M9", 193.727, 190.405],
    ["M9", 235.392, 178.405], ["M9", 235.392, 182.405], ["M9", 235.392, 186.405], ["M9", 235.392, 190.405],
    ["M9", 243.725, 178.405], ["M9", 243.725, 182.405], ["M9", 243.725, 186.405], ["M9", 243.725, 190.405],
    ["M9", 285.390, 178.405], ["M9", 285.390, 182.405], ["M9", 285.390, 186.405], ["M9", 285.390, 190.405],
    ["M9", 293.723, 178.405], ["M9", 293.723, 182.405], ["M9", 293.723, 186.405], ["M9", 293.723, 190.405],
    ["M9", 335.388, 178.405], ["M9", 335.388, 182.405], ["M9", 335.388, 186.405], ["M9", 335.388, 190.405],
    ["M9", 343.721, 178.405], ["M9", 343.721, 182.405], ["M9", 343.721, 186.405], ["M9", 343.721, 190.405],
    ["M9", 385.386, 178.405], ["M9", 385.386, 182.405], ["M9", 385.386, 186.405], ["M9", 385.386, 190.405],
    ["M9", 393.719, 178.405], ["M9", 393.719, 182.405], ["M9", 393.719, 186.405], ["M9", 393.719, 190.405],
    ["M9", 435.384, 178.405], ["M9", 435.384, 182.405], ["M9", 435.384, 186.405], ["M9", 435.384, 190.405],
    ["M9", 443.717, 178.405], ["M9", 443.717, 182.405], ["M9", 443.717, 186.405], ["M9", 443.717, 190.405],
    ["M9", 485.382, 178.405], ["M9", 485.382, 182.405], ["M9", 485.382, 186.405], ["M9", 485.382, 190.405],
    ["M9", 493.715, 178.405], ["M9", 493.715, 182.405], ["M9", 493.715, 186.405], ["M9", 493.715, 190.405],
    ["M9", 535.380, 178.405], ["M9", 535.380, 182.405], ["M9", 535.380, 186.405], ["M9", 535.380, 190.405],
    ["M9", 543.713, 178.405], ["M9", 543.713, 182.405], ["M9", 543.713, 186.405], ["M9", 543.713, 190.405],
    ["M9", 585.378, 178.405], ["M9", 585.378, 182.405], ["M9", 585.378, 186.405], ["M9", 585.378, 190.405],
    ["M9", 593.711, 178.405], ["M9", 593.711, 182.405], ["M9", 593.711, 186.405], ["M9", 593.711, 190.405],
    ["M9", 35.400, 228.405], ["M9", 35.400, 232.405], ["M9", 35.400, 236.405], ["M9", 35.400, 240.405],
    ["M9", 43.733, 228.405], ["M9", 43.733, 232.405], ["M9", 43.733, 236.405], ["M9", 43.733, 240.405],
    ["M9", 85.398, 228.405], ["M9", 85.398, 232.405], ["M9", 85.398, 236.405], ["M9", 85.398, 240.405],
    ["M9", 93.731, 228.405], ["M9", 93.731, 232.405], ["M9", 93.731, 236.405], ["M9", 93.731, 240.405],
    ["M9", 135.396, 228.405], ["M9", 135.396, 232.405], ["M9", 135.396, 236.405], ["M9", 135.396, 240.405],
    ["M9", 143.729, 228.405], ["M9", 143.729, 232.405], ["M9", 143.729, 236.405], ["M9", 143.729, 240.405],
    ["M9", 185.394, 228.405], ["M9", 185.394, 232.405], ["M9", 185.394, 236.405], ["M9", 185.394, 240.405],
    ["M9", 193.727, 228.405], ["M9", 193.727, 232.405], ["M9", 193.727, 236.405], ["M9", 193.727, 240.405],
    ["M9", 235.392, 228.405], ["M9", 235.392, 232.405], ["M9", 235.392, 236.405], ["M9", 235.392, 240.405],
    ["M9", 243.725, 228.405], ["M9", 243.725, 232.405], ["M9", 243.725, 236.405], ["M9", 243.725, 240.405],
    ["M9", 285.390, 228.405], ["M9", 285.390, 232.405], ["M9", 285.390, 236.405], ["M9", 285.390, 240.405],
    ["M9", 293.723, 228.405], ["M9", 293.723, 232.405], ["M9", 293.723, 236.405], ["M9", 293.723, 240.405],
    ["M9", 335.388, 228.405], ["M9", 335.388, 232.405], ["M9", 335.388, 236.405], ["M9", 335.388, 240.405],
    ["M9", 343.721, 228.405], ["M9", 343.721, 232.405], ["M9", 343.721, 236.405], ["M9", 343.721, 240.405],
    ["M9", 385.386, 228.405], ["M9", 385.386, 232.405], ["M9", 385.386, 236.405], ["M9", 385.386, 240.405],
    ["M9", 393.719, 228.405], ["M9", 393.719, 232.405], ["M9", 393.719, 236.405], ["M9", 393.719, 240.405],
    ["M9", 435.384, 228.405], ["M9", 435.384, 232.405], ["M9", 435.384, 236.405], ["M9", 435.384, 240.405],
    ["M9", 443.717, 228.405], ["M9", 443.717, 232.405], ["M9", 443.717, 236.405], ["M9", 443.717, 240.405],
    ["M9", 485.382, 228.405], ["M9", 485.382, 232.405], ["M9", 485.382, 236.405], ["M9", 485.382, 240.405],
    ["M9", 493.715, 228.405], ["M9", 493.715, 232.405], ["M9", 493.715, 236.405], ["M9", 493.715, 240.405],
    ["M9", 535.380, 228.405], ["M9", 535.380, 232.405], ["M9", 535.380, 236.405], ["M9", 535.380, 240.405],
    ["M9", 543.713, 228.405], ["M9", 543.713, 232.405], ["M9", 543.713, 236.405], ["M9", 543.713, 240.405],
    ["M9", 585.378, 228.405], ["M9", 585.378, 232.405], ["M9", 585.378, 236.405], ["M9", 585.378, 240.405],
    ["M9", 593.711, 228.405], ["M9", 593.711, 232.405], ["M9", 593.711, 236.405], ["M9", 593.711, 240.405],
]
# feed points: end
