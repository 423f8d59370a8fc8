# Step tile partition: limits from the specification
kind = "block"
kit = "asap7"
# Twice the tile's own estimate after the final drop (24,000 cells): both
# revisions of the tile are judged against this file.
cells = 48000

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
figure = "bench_tile_block_cycles"
max = 40000

# Outline: utilization 54% with the final netlist, by the routed cell area
# (buffers, clock tree, taps and ties; no fill or decap) over the core less
# the SRAM footprints. The base routes at 9,335 um2, 15.5% over its
# synthesized area. A final drop of 2,000 to 5,000 cells then routes at
# 9,590 to 9,980 um2, which at 54% with 4,073 um2 of SRAMs and 1.08 um
# core margins needs 22,500 to 23,300 um2.
[[goal]]
figure = "die_area_um2"
max = 23400
