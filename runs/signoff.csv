name,figure,value
ppe_solver,bench_cycles,244803
ppe_solver,bench_solve_cycles,23563
ppe_solver,bench_tile_block_cycles,34723
ppe_solver,cell_area_um2,3689.69
ppe_solver,core_area_um2,8862.25
ppe_solver,die_area_um2,9315.75
ppe_solver,excepted_endpoints,0
ppe_solver,exceptions,2
ppe_solver,hold_slack_ns,0.004515
ppe_solver,period_ns,1
ppe_solver,power_mw,19.2124
ppe_solver,setup_slack_ns,0.017327
ppe_solver,synth_cells,27555
ppe_solver,timed_endpoints,11958
ppe_solver,wire_length_um,150800
ppe_tile,bench_cycles,244803
ppe_tile,bench_solve_cycles,23563
ppe_tile,bench_tile_block_cycles,34723
ppe_tile,cell_area_um2,9282.08
ppe_tile,core_area_um2,22686.7
ppe_tile,die_area_um2,23345.3
ppe_tile,excepted_endpoints,0
ppe_tile,exceptions,2
ppe_tile,hold_slack_ns,0.00269
ppe_tile,period_ns,1
ppe_tile,power_mw,48.5368
ppe_tile,setup_slack_ns,0.000445
ppe_tile,synth_cells,67486
ppe_tile,timed_endpoints,20802
ppe_tile,wire_length_um,354913
ppe_tile_final,bench_cycles,249923
ppe_tile_final,bench_solve_cycles,23563
ppe_tile_final,bench_tile_block_cycles,35747
ppe_tile_final,cell_area_um2,9834.41
ppe_tile_final,core_area_um2,22686.7
ppe_tile_final,die_area_um2,23345.3
ppe_tile_final,excepted_endpoints,0
ppe_tile_final,exceptions,2
ppe_tile_final,hold_slack_ns,0.010104
ppe_tile_final,period_ns,1
ppe_tile_final,power_mw,48.9118
ppe_tile_final,setup_slack_ns,0.000702
ppe_tile_final,synth_cells,70945
ppe_tile_final,timed_endpoints,22622
ppe_tile_final,wire_length_um,384255
ppe_top,bench_cycles,244803
ppe_top,bench_solve_cycles,23563
ppe_top,bench_tile_block_cycles,34723
ppe_top,cell_area_um2,2683.36
ppe_top,core_area_um2,146750
ppe_top,die_area_um2,148589
ppe_top,excepted_endpoints,0
ppe_top,exceptions,2
ppe_top,hold_slack_ns,0.008055
ppe_top,period_ns,1
ppe_top,power_mw,233.046
ppe_top,setup_slack_ns,0.025684
ppe_top,synth_cells,11685
ppe_top,timed_endpoints,17764
ppe_top,wire_length_um,524502
ppe_top_final,bench_cycles,249923
ppe_top_final,bench_solve_cycles,23563
ppe_top_final,bench_tile_block_cycles,35747
ppe_top_final,cell_area_um2,2687.11
ppe_top_final,core_area_um2,146750
ppe_top_final,die_area_um2,148589
ppe_top_final,excepted_endpoints,0
ppe_top_final,exceptions,2
ppe_top_final,hold_slack_ns,0.008055
ppe_top_final,period_ns,1
ppe_top_final,power_mw,234.549
ppe_top_final,setup_slack_ns,0.025695
ppe_top_final,synth_cells,11685
ppe_top_final,timed_endpoints,17764
ppe_top_final,wire_length_um,524502
