# ===========================================================================
# ppe_tile_final.toml  Step tile sign-off, final revision
# ===========================================================================

include = "signoff/ppe_tile.limits.toml"
design  = "designs/ppe_tile_final.json"

[vars]
flow = "build/final/flow/ppe_tile"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------------------
# Frozen outline and pins
# ---------------------------------------------------------------------------

# The top re-closes with the final tile in the base tile's place, so the
# tile keeps the base revision's outline and pins exactly.
[frozen]
start  = "build/flow/ppe_tile/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final tile replaces the base tile in the same top floorplan"

# ---------------------------------------------------------------------------
# Goals of the final revision
# ---------------------------------------------------------------------------

# Block budget of the final tile at four lanes (specification, section 8.5)
[[goal]]
figure = "bench_tile_block_cycles"
max    = 37032

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ppe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Registered ports leave 60% of the period to the top. The tile index
# strap is tied at the top, so only the tie net lies outside and it gets
# 10%. The clock and the strap come first, because the first entry that
# names a port binds.
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["seq_tile_index"]
input_pct = [0, 10]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

# The top's block buffers, for the top bench that tests this partition
# where it stands
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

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

[power]
workload = "test=workload"
# SRAM power for the drop analysis, per the floorplan document, section 6
macro_mw.fakeram_256x64     = 1.5
macro_mw.fakeregfile_128x64 = 1.0
