# Solver partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[[goal]]
figure = "bench_solve_cycles"
max = 30000

# Outline: utilization 52%, by the routed cell area (buffers, clock tree,
# taps and ties; no fill or decap) over the core less the SRAM footprints.
# Routed area 3,711 um2 at 52% with 1,685 um2 of SRAMs and 1.08 um core
# margins gives about 9,280 um2, held here with 1% to spare.
[[goal]]
figure = "die_area_um2"
max = 9400
