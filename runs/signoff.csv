name,figure,value
ppe_solver,bench_cycles,244809
ppe_solver,bench_solve_cycles,23563
ppe_solver,bench_tile_block_cycles,34723
ppe_solver,cell_area_um2,3705.55
ppe_solver,core_area_um2,9736.17
ppe_solver,die_area_um2,10221.2
ppe_solver,excepted_endpoints,0
ppe_solver,exceptions,2
ppe_solver,hold_slack_ns,0.003762
ppe_solver,period_ns,1
ppe_solver,power_mw,19.2142
ppe_solver,setup_slack_ns,0.004062
ppe_solver,synth_cells,27572
ppe_solver,timed_endpoints,11958
ppe_solver,wire_length_um,156431
