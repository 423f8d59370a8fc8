# Estimator top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Tap from the CD compensator and to the east neighbor, both abutting
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Management ring stop, placed far from the block
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[goal]]
figure = "bench_tile_block_cycles"
max = 40000

[[goal]]
figure = "bench_solve_cycles"
max = 30000

# Outline: four tiles at their outline goal in a row with channels of at
# most 12 um, a south band tall enough for the solver, and a width of
# about 2.5 times the height: about 145,000 um2, held here with 3% to spare.
[[goal]]
figure = "die_area_um2"
max = 150000
