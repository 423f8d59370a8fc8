.. ===========================================================================
.. ppe_tile-final-place-2.rst  Final tile placed from the signed-off tile
.. ===========================================================================

ppe_tile-final-place-2: final tile placed from the signed-off base tile
=======================================================================

The final netlist (the same as in ppe_tile-final-synth-1) was placed in
the tile outline from the finished database of the signed-off base tile,
``build/flow/ppe_tile/final.odb`` of ppe_tile-route-7, with 6 threads:

.. code-block:: text

   make THREADS=6 REVISION=final place-ppe_tile
   make REVISION=final place-shift-ppe_tile

``BASE_DB_ppe_tile`` now defaults to that database in the final revision.
The stage found the floorplan equal to the base's and matched the cells:

.. code-block:: text

   [INFO FLW-1003] incremental: outline, rows, pins, macros, taps, blockages and grid equal the base
   [INFO FLW-1004] incremental: 47281 of 66603 cells kept (71.0%), 4873 of 5323 flops, 3004 on the base's master
   [INFO FLW-1008] incremental: 433 base buffers kept on 95 wide nets, 2100 new loads to join them
   [INFO FLW-1005] incremental: base cells dropped by class: fill 85681 clock 994 buffer 14063 flop 3 logic 14454
   [INFO FLW-1006] incremental: 19322 new cells seeded, 0 without a placed neighbour

The finished base holds fill, its clock tree and its hold and repair
buffers, which are dropped. 3,004 kept cells take the base's master (the
routed ECO's Vt swaps and the repair's sizing), against 1,503 from the
base's placed database in ppe_tile-final-place-1.

Steps
-----

The moves at each step are given in the following table (moves against
the step before, HPWL over signal nets, slack at SS on placement
parasitics with ideal clocks; the first four rows are before repair, with
the wide nets unbuffered). The last row is from ``place-shift-ppe_tile``
for instances with the base's name and master.

==========================  =======  =====  ======  =======  ========  =========
Step                        Moved    Mean   Max     At base  HPWL      Worst
                                     (um)   (um)             (um)      slack (ps)
==========================  =======  =====  ======  =======  ========  =========
Kept and seeded             0        0      0       47,281   284,191   -3,586.7
Spread (global placer)      19,322   9.46   86.60   47,281   275,346   -3,588.3
Legalized (Abacus)          19,322   0.26   7.25    47,281   279,393   -3,586.3
Detailed (matching)         7,387    0.44   1.62    47,281   278,586   -3,591.1
Repair and detailed         19,912   1.32   138.13  25,567   303,035   +5.8
placement (flow)
==========================  =======  =====  ======  =======  ========  =========

Of the 19,912 cells that moved in the last row, 19,252 moved at most 2 um.
The larger moves are new gates that carry the name and master of an
unrelated base gate, as in ppe_tile-final-place-1.

Comparison with a placement from scratch
----------------------------------------

The same netlist placed from scratch in the same floorplan is run S2 of
ppe_tile-final-place-1 (its netlist differs from this one only in the
source paths of its attributes, and its floorplan database is equal
byte for byte). Both were measured against the same base database. The
figures are given in the following table.

=======================================  ========  ========
Figure                                   S2        This run
=======================================  ========  ========
Placement stages (min)                   9.9       12.4
Worst setup slack (ps)                   +4.9      +5.8
Setup TNS (ps)                           0         0
Worst hold slack, ideal clocks (ps)      -4.6      -2.4
HPWL (um)                                297,762   303,035
Placed cells with taps                   76,010    72,049
Cell area (um2)                          9,109.3   9,000.2
Utilization (%)                          48.9      48.4
Trial global route overflow              0         0
Base name and master on the base place   6         25,567
Mean move of those moved (um)            38.61     1.32
=======================================  ========  ========

The placement from the base keeps 25,567 cells on their base place and
most others within 2 um, with 1.8% more wire, 109 um2 (1.2%) less cell
area and 0.9 ps more slack than the placement from scratch. Neither meets
the placement stage's setup target of +30 ps (PLACE_SETUP_MARGIN); the
base tile ended placement below it too and closed after the route by ECO
(ppe_tile-route-7). The clock tree, route and ECO follow in
ppe_tile-final-route-1.
