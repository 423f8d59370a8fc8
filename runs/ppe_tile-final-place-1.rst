.. ===========================================================================
.. ppe_tile-final-place-1.rst  Final tile placed from the base placement
.. ===========================================================================

ppe_tile-final-place-1: final tile placed from the base placement
=================================================================

The final netlist of ppe_tile-final-synth-1 was placed in the tile
outline of 138.564 x 168.48 um from scratch by the ordinary flow, and
from the base placement by ``flow/lib/incremental_place.tcl`` (section 9
of the floorplan document). Every run used 4 threads. The base databases
were copies of the base tile's ``placed.odb``, built from the base netlist
in the same outline, and of its database after global routing
(``grt.odb``, clock tree and hold buffers included). The base tile was
rebuilt during these runs with wider supply straps, and run F starts from
the new build's ``placed.odb``. No finished base database with the
present scripts existed while these runs were made, so no run started
from one.

The runs are given in the following table.

====  ==========================================  ==========================
Run   Placement                                   Way it was run
====  ==========================================  ==========================
S     from scratch                                ``make REVISION=final
                                                  BUILD=build-fplace/scratch
                                                  place-ppe_tile``
A     first version: seeds legalized directly,    make, with
      kept cells free in the matching             ``BASE_DB_ppe_tile``
B     as A, kept cells held in the matching       make, with
                                                  ``BASE_DB_ppe_tile``
C     as B, with the base buffer trees            engine steps, stopped in
                                                  repair, not reported
D     recorded version: base buffer trees,        engine steps, see below
      spreading, kept cells held
E     as D, base after global routing             engine steps, see below
F     as D, rebuilt base                          ``make REVISION=final
                                                  BUILD=build-fplace/flow
                                                  BASE_DB_ppe_tile=...
                                                  place-ppe_tile``
S2    from scratch, present grid                  as S
====  ==========================================  ==========================

Runs A and B were made by ``make REVISION=final THREADS=4
BASE_DB_ppe_tile=build-fplace/dev/base_placed.odb place-ppe_tile``, with
``BUILD=build-fplace/flow`` and ``BUILD=build-fplace/keep``. Runs D and E
were made with the engine's own steps in a folder of their own (``make -C /opt/orfs/flow ... run RUN_SCRIPT=flow/lib/incremental_place.tcl``,
then ``do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc``),
on the floorplan of run S. The floorplan stage of the checkout stopped
after commit ``4bcadee`` on the tile's grid, so make could not build a new
floorplan:

.. code-block:: text

   [ERROR PDN-0114] Width (0.2400 um) specified for layer M5 in not a valid
   width, must be 0.0240, 0.1200, 0.2160, 0.3120, ...

Commit ``bfd85f3`` then set the partition straps to 0.312 um. With it the
make path builds the floorplan again, and the incremental stage refuses
the base databases of these runs, whose straps are 0.12 um wide (seven
rail stub blockages of 880.2 um2 instead of 558.9 um2):

.. code-block:: text

   [ERROR FLW-0942] incremental: pins differs from the base database, first
   VDD M5 101208 1071 101520 167409 against VDD M5 101112 1071 101232 167409

Run F was made once the base tile had been built again with the present
grid, and passed the comparison.

The incremental stage found the floorplan of run S equal to the base's in
outline, rows, pins, macros, taps and blockages (``FLW-0943``, now
``FLW-1003``). The
supply grid was added to that comparison afterwards, and a repeat of run
D's stage with it passed and gave the same step table. With the previous
base tile (outline 143.208 x 175.23) as input the stage stopped:

.. code-block:: text

   [ERROR FLW-0942] incremental: die differs from the base database, first 138564 against 143208

1. Matching
-----------

The final netlist holds 66,603 movable cells after synthesis buffers are
removed and the ports are buffered. The stage reported, from the rebuilt
base of run F:

.. code-block:: text

   [INFO FLW-1004] incremental: 47281 of 66603 cells kept (71.0%), 4873 of 5323 flops, 1503 on the base's master
   [INFO FLW-1008] incremental: 398 base buffers kept on 92 wide nets, 1658 new loads to join them
   [INFO FLW-1005] incremental: base cells dropped by class: fill 0 clock 0 buffer 8640 flop 3 logic 14450

These lines come from a repeat of run F's stage with the present script,
which gave the same step table. The runs themselves printed the same
messages as FLW-0941 to FLW-0950, numbers that ``flow/ppe_top/macros.tcl``
already used.

Every register of the base is kept except three that the drop removed or
renamed, and the 450 flops without a match are registers that the drop
added (the step tables and their pipeline). Of the gates, 42,408 of 61,280
are kept. Synthesis numbered the gates of every MAC lane anew (2,801 cells
against 2,908 in the base), so only the lanes' flops are kept, and the
register window and the FFT sequencer, whose logic changed, lose most of
their gate names. A kept cell took the base's master in 1,503 cases
(repair sizing and Vt of the base), 1,394 from the earlier base, and
2,804 from the database after global routing, where the clock tree stage
had resized more.

The dropped base cells are the base's repair and port buffers that the
final netlist does not hold, and gates whose names now belong to other
logic. From the database after global routing, 994 clock tree cells and
14,279 buffers (repair and hold) were dropped as well.

2. First version
----------------

The first version (runs A and B) put each new cell at the mean of its
connections and legalized those seeds directly. The seeds lie on each
other, so the legalization moved the new cells 4.7 um on average and at
most 17 um, and the wire length rose from 269,302 um to 350,069 um. The
scan enable tree was rebuilt by repair as a chain of eleven BUFx24 along
the tile, 808 ps late at every scan flop:

.. code-block:: text

    25   38.0   39.5   47.6  455.8 v input511/Y (BUFx24_ASAP7_75t_R)
    85  113.5   84.2   69.1  525.0 v load_slew2191/Y (BUFx24_ASAP7_75t_R)
    68   87.2   69.7   98.1  623.0 v wire2183/Y (BUFx24_ASAP7_75t_R)
   ...
    91  112.2   85.3  144.4 1661.7 v wire2145/Y (BUFx24_ASAP7_75t_R)
               154.2   44.3 1706.0 v u_row_update/correlation[5][54]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                           -808.1   slack (VIOLATED)

Repair after detailed placement started from -780.9 ps at 4,959
endpoints and took 21 minutes. Runs A and B ended at -12.6 ps and
-8.6 ps, with 25% more wire than run S and a global route overflow of 191
and 872.

Two changes followed. The flow's global placer now spreads the new cells
from their seeds, with the kept cells held in place, before the
legalization, which then moves them 0.26 um on average. A net of more
than 30 loads with a kept driver takes the base's buffer tree, which
brought the worst slack of the unrepaired netlist from -12,017 ps to
-3,522 ps. Together the two changes moved the start of the repair after
detailed placement from -780.9 ps to -380.4 ps.

3. Steps of the recorded version
--------------------------------

The moves at each step of run F, made by make from the rebuilt base, are
given in the following table. Moves are Manhattan and counted against the
step before. "At base" counts the kept cells on their base place. Wire
length is the half-perimeter over signal nets with pins at cell centres,
and slack is at the slow corner on placement parasitics with ideal
clocks. Until repair the netlist has no buffers beyond the ports and the
base trees, so the slack of the first four rows reflects the unbuffered
wide nets.

==========================  =======  =====  =====  =======  ========  =========
Step                        Moved    Mean   Max    At base  HPWL      Worst
                                     (um)   (um)            (um)      slack (ps)
==========================  =======  =====  =====  =======  ========  =========
Kept and seeded             0        0      0      47,281   281,677   -3,572.7
Spread (global placer)      19,322   9.47   84.94  47,281   272,666   -3,574.2
Legalized (Abacus)          19,321   0.26   8.31   47,281   276,561   -3,572.7
Detailed (matching)         7,379    0.45   1.62   47,281   275,790   -3,578.3
Repair and detailed         19,183   1.34   see    26,509   301,555   +10.8
placement (flow)                            below
==========================  =======  =====  =====  =======  ========  =========

The stage reported 1,503 kept cells on the base's master and 398 base
buffers on 92 wide nets. The last row is taken by
``scripts/place/shift_report.tcl`` (``make place-shift-ppe_tile``) for
instances with the base's name and master. Of its 19,183 moved cells,
18,528 moved at most 2 um, because the flow's detailed placement after
repair moves every cell. The rest, up to 136.8 um, are new gates that
carry the name and master of an unrelated base gate. The matching pass
improved its objective by 0.01% (DPL-0302) in the stage and by about
0.03% in the flow's detailed placement, so nearly all of the gain is in
the spreading and the legalization.

Runs D (base placement) and E (base after global routing), on the
earlier grid, gave nearly the same steps:

.. code-block:: text

   run D
   kept and seeded               0     0.00     0.00    47281     273934  -3522.2   -6203640.2
   spread                    19322     9.43    86.39    47281     265041  -3489.5   -5610957.9
   legalized (Abacus)        19322     0.26     8.02    47281     268914  -3489.6   -4416040.2
   detailed (matching)        7436     0.45     1.62    47281     268137  -3509.7   -4431450.6
   run E
   kept and seeded               0     0.00     0.00    47281     276446  -3520.7   -5910390.9
   spread                    19322     9.37    93.59    47281     267732  -3487.9   -5225547.7
   legalized (Abacus)        19322     0.26     7.53    47281     271657  -3487.8   -4414097.0
   detailed (matching)        7268     0.44     1.62    47281     270849  -3493.5   -4412538.1

4. Comparison with a placement from scratch
-------------------------------------------

The placed databases are compared in the following table. Utilization,
overflow, hold and the Vt share are from ``flow/lib/place_report.tcl``,
wire length and the cells on their base place from
``scripts/place/shift_report.tcl`` against the base database of the run.
The time of run A is estimated, because its incremental stage was not
timed.

=======================================  ========  ========  ========  ========  ========
Figure                                   S         A         B         D         E
=======================================  ========  ========  ========  ========  ========
Placement stages (min)                   15.3      about 25  24.5      12.2      12.2
Worst setup slack (ps)                   +9.4      -12.6     -8.6      -4.3      +1.0
Setup TNS (ps)                           0         -12.6     -9.2      -4.3      0
Worst hold slack, ideal clocks (ps)      -6.1      -5.0      -4.5      +0.2      +0.3
HPWL (um)                                296,364   372,031   371,264   294,234   295,788
Placed cells with taps                   75,999    72,733    72,638    72,062    72,030
Cell area (um2)                          9,107.0   9,165.0   9,140.5   9,003.5   9,002.4
Utilization (%)                          48.9      49.2      49.1      48.4      48.4
Trial global route overflow              0         191       872       0         0
SLVT (% of cells)                        29.0      29.5      29.5      29.8      29.8
Base name and master on the base place   20        18,759    22,150    26,485    25,625
=======================================  ========  ========  ========  ========  ========

On the earlier grid, run D keeps 26,485 cells exactly on their base place
and most others within 2 um. It has the wire length of the placement from
scratch, no overflow, 103.5 um2 (1.1%) less cell area and 13.7 ps less
setup slack. Its repair inserted 3,937 fewer cells. The kept cells come
with the base's sizing and the wide nets with the base's trees, which
repair would otherwise build again. Run E, from the base after global
routing, ends at +1.0 ps.

On the present grid the final netlist was placed from scratch again (run
S2, same command as S). Runs S2 and F are compared in the following
table.

=======================================  ========  ========
Figure                                   S2        F
=======================================  ========  ========
Placement stages (min)                   9.9       13.1
Worst setup slack (ps)                   +4.9      +10.8
Setup TNS (ps)                           0         0
Worst hold slack, ideal clocks (ps)      -4.6      -2.4
HPWL (um)                                297,762   301,555
Placed cells with taps                   76,010    72,049
Cell area (um2)                          9,109.3   8,995.5
Utilization (%)                          48.9      48.3
Trial global route overflow              0         0
SLVT (% of cells)                        28.6      29.8
Base name and master on the base place   13        26,509
=======================================  ========  ========

Run F keeps 26,509 cells on their base place, ends 5.9 ps above the
placement from scratch with 1.3% more wire, no overflow and 113.8 um2
(1.2%) less cell area. Its repair inserted 3,961 fewer cells. The stage
times depend on the load of the shared machine: the global placement of
run S took 8.3 minutes and that of run S2 4.0 minutes. No run meets the
placement stage's setup target, the tile's margin of +30 ps.

5. Scan chains
--------------

The chains were stitched by ``flow/lib/scan_stitch.tcl`` after the
incremental stage: 5,323 flops on 16 chains, 15 of 333 flops and one of
328, within the flow's 350 and the specification's 400. Against the
base's chains (305 flops, one of 301), the share of the shared flops that
stay on the same chain, and of neighbouring pairs that stay neighbours,
is given in the following table.

=====  ==========  ==========
Run    Same chain  Same pair
=====  ==========  ==========
S      21.2%       3.9%
D      57.0%       15.7%
E      46.1%       4.8%
S2     20.9%       4.1%
F      55.4%       13.7%
=====  ==========  ==========

The chains are therefore not nearly the same as the base's. The stitch
cuts the flops of a clock root into stripes of equal count by x, and the
450 new flops move every stripe boundary. Chains that follow the base's
would need a stitch that starts from the base's chain of each kept flop.

6. Not run
----------

- No run started from the base's finished database, which did not exist
  with the present scripts. The stage takes any base database of the
  same floorplan, and run E shows the clock tree and hold buffers of a
  later database being dropped.
- Runs D and E ran the stage's steps through the engine, not through make,
  while the floorplan stage failed in the checkout.
- The clock tree, routing, equivalence and sign-off were not run on any of
  these placements. The buffer trees taken over from the base change the
  netlist's connections and are covered only by the equivalence check of
  sign-off.
- The Abacus legalizer was checked by hand on the worked row of the
  reference (five cells of width 2, with and without the row's left end),
  not by a test in the repository.
