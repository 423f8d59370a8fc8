run,level,input key,stage reached,setup WNS (ps),setup TNS (ps),hold (ps),overflow,DRC,cell area (um2),utilization (%),record
ppe_tile-synth-1,ppe_tile,7c11e721,synthesis,,,,,,8335.9,,ppe_tile-synth-1.rst
ppe_tile-place-1,ppe_tile,7c11e721,placement,-104.2,-5280.1,1.4,0,not routed,9372.3,46.1,ppe_tile-place-1.rst
ppe_tile-place-2,ppe_tile,7a509b84,placement,0.0,0.0,2.1,0,not routed,8842.2,43.5,ppe_tile-place-2.rst
ppe_solver-place-1,ppe_solver,5b4afff4,placement,0.0,0.0,11.3,0,not routed,3606.6,44.8,ppe_solver-place-1.rst
ppe_solver-place-2,ppe_solver,68c936d5,placement,-98.9,-1178.4,11.4,15,not routed,3698.7,45.9,ppe_solver-place-2.rst
ppe_top-place-1,ppe_top,093c3c80,global placement (failed in legalization),,,,,not routed,,,ppe_top-place-1.rst
ppe_top-place-2,ppe_top,093c3c80,placement,0.0,0.0,15.1,1272,not routed,2664.5,6.4,ppe_top-place-2.rst
ppe_solver-place-3,ppe_solver,998138ea,placement,0.0,0.0,11.3,0,not routed,3490.0,43.3,ppe_solver-place-3.rst
ppe_top-place-3,ppe_top,de21fb4,placement,-386.4,-10416.5,15.2,730,not routed,2598.7,6.2,ppe_top-place-3.rst
ppe_top-place-4,ppe_top,47c9cc5c,placement,0.0,0.0,1.9,95,not routed,2576.7,6.2,ppe_top-place-4.rst
ppe_tile-route-1,ppe_tile,8c1efa78,detailed route (stopped at 31 markers),-7.2,-31.8,15.0,0,31,,,ppe_tile-route-1.rst
ppe_solver-route-1,ppe_solver,8f70e6a4,detailed route (stopped at 20 markers),-0.3,-0.3,15.0,0,20,,,ppe_tile-route-1.rst
ppe_solver-route-2,ppe_solver,a77b7aee,GDS and sign-off,4.1,0.0,3.8,0,0,3705.6,55.7,ppe_solver-route-2.rst
ppe_tile-route-2,ppe_tile,e9da4d98,GDS and sign-off (ECO broke placement),0.0,0.0,-4.6,0,5 shorts 53 opens,9563.9,47.0,ppe_tile-route-2.rst
ppe_solver-route-3,ppe_solver,3a6252b9,GDS and sign-off,4.4,0.0,4.5,0,0,3707.1,55.8,ppe_solver-route-3.rst
ppe_tile-route-3,ppe_tile,2ac08f65,ECO detailed route (stopped at 349 markers),1.3,0.0,9.0,0,349,,,ppe_tile-route-3.rst
ppe_top-route-1,ppe_top,c0d4ae14,global route (failed in legalization after slew repair),0.0,,-112.9,22,not routed,2571.9,6.2,ppe_top-route-1.rst
ppe_tile-route-4,ppe_tile,d967e302,GDS and sign-off,3.4,0.0,11.5,0,0,9467.4,55.9,ppe_tile-route-4.rst
ppe_solver-route-4,ppe_solver,e441eca0,GDS and sign-off (SIGNOFF PASS),8.0,0.0,8.2,0,0,3677.5,55.5,ppe_solver-route-4.rst
ppe_tile-route-5,ppe_tile,a9549b5a,GDS and sign-off (SIGNOFF OPEN),4.5,0.0,6.7,0,0,9385.2,55.5,ppe_tile-route-5.rst
ppe_top-route-2,ppe_top,ff09e7ed,clock tree (global route stopped),-23.8,-23.8,15.0,,not routed,,,ppe_top-route-2.rst
ppe_tile-synth-2,ppe_tile,d2c47140,synthesis,,,,,,8079.9,,ppe_tile-synth-2.rst
ppe_tile-place-3,ppe_tile,8fc0020f,placement,0.0,0.0,1.2,0,not routed,8726.6,42.9,ppe_tile-synth-2.rst
ppe_top-route-3,ppe_top,61680b35,detailed route (not ended),-607.0,-63359.1,-118.0,112,99 after 5 passes,,,ppe_top-route-3.rst
ppe_tile-mutants-1,ppe_tile,,mutants check (29 of 30 and 15 of 20),,,,,,,,ppe_tile-mutants-1.rst
ppe_tile-route-6,ppe_tile,a646bc31,GDS and sign-off (setup open),-12.7,-18.9,6.7,0,0,9236.6,45.9,ppe_tile-route-6.rst
ppe_top-route-4,ppe_top,4ec84991,GDS and sign-off (SIGNOFF FAIL on stale pending rows; open: slack, electrical, clocks, routing, lvs, drc, ir, levels),-506.1,-7135.5,-61.6,0,65 router violations,2802.0,7.4,ppe_top-route-4.rst
ppe_tile-final-synth-1,ppe_tile,b64e2aa6,synthesis (final revision),,,,,,8458.5,,ppe_tile-final-synth-1.rst
ppe_tile-final-place-1,ppe_tile,b64e2aa6,placement (final revision from the base placement),0.0,0.0,-2.4,0,not routed,8995.5,48.3,ppe_tile-final-place-1.rst
ppe_tile-eco-1,ppe_tile,,ECO trials on the route-6 tile (swap-only with flop swaps),-4.6,-4.6,6.7,0,0,,,ppe_tile-eco-1.rst
ppe_tile-eco-2,ppe_tile,,ECO trials on the route-6 tile (routed edits),-5.9,-11.5,6.9,0,0,,,ppe_tile-eco-2.rst
ppe_top-grid-1,ppe_top,,floorplan with the new grid (drop estimate 1.42%),,,,,,,,ppe_top-grid-1.rst
ppe_top-busplan-1,ppe_top,,global route of the bus plan,-856.1,-144240.0,-129.9,25,not routed,,,ppe_top-busplan-1.rst
ppe_top-busplan-2,ppe_top,,global route of the second bus plan,-718.4,,-203.1,1,not routed,,,ppe_top-busplan-2.rst
ppe_tile-route-7,ppe_tile,,GDS and sign-off (SIGNOFF PASS),0.4,0.0,2.7,0,0,9282.1,50.4,ppe_tile-route-7.rst
ppe_solver-route-5,ppe_solver,,detailed route with 2 shorts; ECO route not ended,,,,0,2 router violations,,,ppe_solver-route-5.rst
ppe_tile-final-place-2,ppe_tile_final,,placement from the signed-off base tile,5.8,0.0,-2.4,0,not routed,9000.2,48.4,ppe_tile-final-place-2.rst
ppe_solver-bench-1,ppe_solver,,release runs of coverage and mutants without the unit bench,,,,,,,,ppe_solver-bench-1.rst
ppe_solver-route-6,ppe_solver,,GDS and sign-off (SIGNOFF PASS),17.3,0.0,4.5,0,0,3689.7,51.9,ppe_solver-route-6.rst
ppe_top-busplan-3,ppe_top,,global route (development views),-123.8,-8668.0,-50.4,484 tracks,not routed,,,ppe_top-busplan-3.rst
ppe_top-busplan-4,ppe_top,,global route (hand-off views),-102.3,-2519.7,-16.0,0,not routed,,,ppe_top-busplan-4.rst
ppe_tile-final-route-1,ppe_tile_final,,detailed route (run B; ECO not finished),-41.9,,-13.3,0,0,,,ppe_tile-final-route-1.rst
ppe_tile-final-eco-1,ppe_tile_final,,GDS and sign-off (SIGNOFF PASS),0.9,0.0,8.0,0,0,9781.3,,ppe_tile-final-eco-1.rst
ppe_top-route-5,ppe_top,,detailed route and ECO pass 1 (no sign-off),-26.8 (before ECO),-262.9,-20.7,0,6 router markers,,,ppe_top-route-5.rst
ppe_top-route-6,ppe_top,,GDS and sign-off (SIGNOFF OPEN),11.0,0.0,8.0,0,0,2705.1,,ppe_top-route-6.rst
ppe_top-eco-1,ppe_top,,GDS and sign-off (SIGNOFF OPEN),-12.5,-397.8,7.4,0,0,2742.9,,ppe_top-eco-1.rst
ppe_top-final-eco-1,ppe_top_final,,ECO second pass (not ended),-14.0 (before ECO),-167.1 (before ECO),6.9 (before ECO),0,not judged,,,ppe_top-final-eco-1.rst
ppe_top-eco-2,ppe_top,,GDS and sign-off (SIGNOFF PASS),1.4,0.0,7.4,0,0,2740.6,,ppe_top-eco-2.rst
ppe_top-final-eco-2,ppe_top_final,,GDS and sign-off (SIGNOFF OPEN),-9.6,-295.3,7.5,0,0,2746.6,,ppe_top-final-eco-2.rst
ppe_top-final-eco-3,ppe_top_final,,GDS and sign-off (SIGNOFF PASS; flat timing FAIL on hold),6.0,0.0,7.5,0,0,2741.5,,ppe_top-final-eco-3.rst
ppe_top-final-eco-4,ppe_top_final,,GDS and sign-off (SIGNOFF PASS; flat timing PASS),6.0,0.0,7.5,0,0,2745.4,,ppe_top-final-eco-4.rst
