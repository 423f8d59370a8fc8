# ===========================================================================
# ppe_solver.toml  Solver sign-off configuration
# ===========================================================================

include = "signoff/ppe_solver.limits.toml"
design  = "designs/ppe_solver.json"

[vars]
flow = "build/flow/ppe_solver"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ppe_solver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_solver_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Registered ports leave 60% of the period to the top. The clock comes
# first, because the first entry that names a port binds.
[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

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
# Unit bench
# ---------------------------------------------------------------------------

# Drives the solver's own ports with model cases, so the FMA lanes and the
# converter also meet the special values that no tap data gives
[[extra_bench]]
top      = "ppe_solver_tb"
files    = ["tb/unit/ppe_solver_tb.sv"]
plusargs = [
  "+case=basic,exact,heavy_loading",
  "+gap_percent=20 +seed=1 +case=zero,singular,rr_overflow,pq_overflow",
  "+ready_delay=400 +seed=2 +case=long,short_iterations",
  "+reset_cycle=300 +case=nan_loading_payload,inf_loading_negative,inf_loading_zero_mean,subnormal_loading",
  "+gap_percent=50 +seed=3 +case=zero_rows,zero_product_far",
  "+case=alpha_overflow,x_underflow,rn_underflow,pq_underflow",
  "+reset_cycle=1500 +case=pq_zero_late,pq_overflow_late,rn_zero_late",
  "+gap_percent=10 +seed=4 +case=convert_low,convert_high,small_integers",
  "+ready_delay=50 +case=negative_diagonal,gram_large",
  "+case=limit_zero,limit_two,limit_large",
]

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
