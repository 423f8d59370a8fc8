.. ===========================================================================
.. ppe_top-busplan-4.rst  Grid stacks on feed rows only
.. ===========================================================================

ppe_top-busplan-4: M5 to M8 stacks on feed rows, judged at global route
=======================================================================

Run from floorplan to global route by the engine directly (``make -n``
command lines, NUM_CORES of 4) in a build folder of its own, from the
synthesized netlist of ppe_top-busplan-1 and with the scripts of
ppe_top-busplan-3. The views were the tile's hand-off view of
ppe_tile-route-7 and the solver's hand-off view of ppe_solver-route-6
(written at 23:08 UTC). The grid came from ``flow/ppe_top/pdn.tcl`` and the
new ``flow/ppe_top/stacks.tcl``. One route (GR-a) ran to the end on the
committed scripts, and a control route (GR-c) ran the same scripts
without ``stacks.tcl``. No detailed route was run. Picture (floorplan
databases over the solver, the band and the foot of ``u_tile1`` and
``u_tile2``, M5 and M6 only, stacks at every M8 crossing on the left and
on feed rows on the right): ppe_top-busplan-4.png.

Cause
-----

Every crossing of an M8 strap with a partition's M5 supply strap had a
stack, and its M6 plate (0.294 x 0.614 um) closed one or two gcell rows of
M6 at that strap. M8 pairs stand every 5.4 um, so over ``u_tile1`` 127 of
295 gcell rows (0.57 um) held a plate somewhere along the tile, and over
the solver 49 of 108. M6 is the only horizontal layer of the top over a
partition.

The synthesized database that ppe_top-busplan-3 started from still held
the partition masters of ppe_top-busplan-1, whose supply straps are 0.12 um
wide at other places (the tile's first VDD strap at 3.912 um against
4.008 um in the hand-off view). The engine's floorplan reads its masters
from that database, not from the views that it is given, so the stacks of
GR-f had one cut column on a 0.12 um strap, and its partition pins were
those of the older abstracts. Here the database was written again from the
netlist with the current views (``do-1_synth``), and every stack on a
partition strap now has four columns.

Fix
---

``stacks.tcl`` runs after pdngen (``POST_PDN_TCL``) and removes the stacks
from every M8 pair over the tile row and over the solver except the feed
rows: every third pair, counted from the pair nearest the partition's
centre line, and the neighbouring pair across that line. The band above
the solver keeps the one pair that lies wholly inside it, and the south
band beside the solver and the block buffers keep every stack. The M8
straps themselves stay. The engine reported:

.. code-block:: text

   [INFO FLW-0942] stacks: feed pairs every 3 from pair 29 and 28 (tiles), 5 and 6 (solver), 12 (band), shapes removed VSS 9024, VDD 9504

The rows with a plate are given in the following table, from the
floorplan databases with the current views.

================  =====================  =====================
Region            Stack at every M8      Feed rows only
                  crossing
================  =====================  =====================
``u_tile1``       127 of 295 rows        49 of 295 rows
Solver            49 of 108 rows         20 of 108 rows
Band              11 of 19 rows          5 of 19 rows
================  =====================  =====================

The tap pins keep their rule of 0.95 um from every M8 strap's centre line,
which holds for any choice of feed rows.

Drop estimate
-------------

The drop was estimated on the floorplan databases as in ppe_top-grid-1,
with the same feed points, currents and sheet resistance (0.401 ohm a
square on M8 and M9), model C taking each partition strap's current in on
the partition's centre line as the sign-off does and model S spreading it
along the strap. These are estimates on the floorplan, not the sign-off
figure. A third grid kept only the centre pair on each partition, without
its neighbour. The estimates are given in the following table.

===============================  ===============  ===============  ===============
Figure (model)                   Every crossing   Feed rows        Centre pair
                                                                   alone
===============================  ===============  ===============  ===============
Tiles' VDD / VSS node (C)        1.26% / 1.42%    1.30% / 1.46%    1.91% / 1.48%
Solver VDD / VSS node (C)        0.54% / 0.46%    0.55% / 0.43%    0.62% / 0.74%
Worst top cell VDD / VSS (C)     0.51% / 1.03%    0.59% / 1.16%    0.66% / 1.20%
Worst VDD / VSS, whole top (S)   0.37% / 0.52%    0.53% / 0.56%    not run
===============================  ===============  ===============  ===============

The first column matches ppe_top-grid-1 to the last digit. With the feed
rows the worst figure is 1.46% against the top's 2.5%. The same estimate
on the busplan-3 floorplan database, with its stale 0.12 um masters under
the current abstracts, read 1.66% and 1.89%, and with feed rows on those
masters 1.77% and 2.04%.

Global route
------------

GR-a ended without overflow, in 11.5 minutes of routing against 28.3 for
GR-f:

.. code-block:: text

   M6             2057285        291171           14.15%             0 /  0 /  0
   M7             3585358         53426            1.49%             0 /  0 /  0
   Total         11143740        959278            8.61%             0 /  0 /  0
   worst slack max -102.3
   worst slack min -16.0
   tns max -2519.7

Its congestion reports fell from 607 gcells at the 5th pass to 124 at the
10th (all over the solver and in the band above it), 66 at the 15th and
one at the 20th, after which none was left. On GR-f they had fallen to 97
by the 25th pass and risen again to 184. The tap segments now run straight
on M6, for example:

.. code-block:: text

   tap_east_bank_49_net   M2 1.1 M3 1.1 M4 1.1 M5 1.1 M6 146.5   x 454.3-600.8 y 210.9-211.5

against 182.4 um of M6 and 135.7 um of M7 on GR-f. The runs are compared
in the following table (timing on each route's own parasitics from
``grt_post.tcl``, slew and capacitance misses against the Liberty
limits).

==============================  =================  ===========  ===========
Figure                          ppe_top-busplan-3  GR-a         GR-c
                                GR-f
==============================  =================  ===========  ===========
Stacks                          every crossing,    feed rows    every
                                stale masters                   crossing
Overflow (tracks)               484                0            222
Setup WNS, SS (ps)              -123.8             -102.3       -258.6
Setup TNS, SS (ps)              -8,668             -2,520       -19,027
Hold WNS (ps)                   -50.4              -16.0        -18.0
Slew misses                     582                331          560
Capacitance misses              9                  7            0
Wire length (um)                650,937            593,698      645,342
Global route runtime (min)      28.3               11.5         30.6
==============================  =================  ===========  ===========

The worst setup and hold slack through each bus is given in the following
table.

==========================  ===============  ===============  ===============
Bus                         GR-f, setup /    GR-a, setup /    GR-c, setup /
                            hold (ps)        hold (ps)        hold (ps)
==========================  ===============  ===============  ===============
Tap, west to middle         -70.7 / 81.5     209.3 / 44.8     -258.6 / 83.8
Tap, middle to east         -34.3 / -5.0     154.7 / 16.5     -147.5 / 30.7
Block bus                   -43.6 / 72.0     -44.4 / 80.1     -165.6 / 81.1
Column broadcast            179.1 / 105.8    181.6 / 114.3    65.4 / 126.0
``reg_`` write              183.2 / 139.2    187.1 / 148.5    211.8 / 130.4
Local registers, write      -46.2 / 116.3    -38.2 / 110.1    -69.8 / 72.9
Local registers, read       -123.8 / 109.7   -98.2 / 127.7    -155.4 / 161.8
``seq_`` status             275.0 / 11.3     350.4 / 20.1     362.2 / -18.0
``res_``                    512.3 / -50.4    513.1 / -16.0    509.0 / -12.0
Scan in                     213.6 / 38.8     210.8 / 34.3     213.0 / 37.7
==========================  ===============  ===============  ===============

GR-a's worst setup path runs from the reset register of
``u_reset_control`` (ring stop fence) into the enable of the capture's
write clock gate (-102.3 ps), across the south band through placement
buffers (one of them 233.6 ps), and the gate's clock pin sees 404.3 ps
against 585.4 ps at the launching register. The same reset into the
replay's clock gate follows at -70.3 ps. The next are the local register read into the request engine's
word registers (-98.2 ps), whose capturing register is clocked 110.5 ps
before the launching one, as on GR-f. Neither is a routing detour.

GR-c had the same placement as GR-a (all 24,398 instances on the same
place) and differs only in the grid. Its congestion reports went from 927
gcells at the 5th pass to 328, 149, 126 and 107, and it ended with 222
tracks over in 200 gcells, 174 of them over the solver and in the band
above it. Its worst setup paths were tap segments from the west to the
middle stage (-258.6 ps), and the local register read missed by 155.4 ps.
The grid's share of GR-a's gain over GR-f is therefore most of it. The
global router counted 2,474,541 M6 tracks on GR-c and 2,507,917 on GR-a.

Global router's M6 over a partition
-----------------------------------

The global router's count of M6 over the whole die changed little with
the stacks: 2,507,917 tracks with feed rows, and 2,545,026 with every
stack from M5 to M8 removed, in sessions of their own on GR-a's tree-stage
database. With the tile's view read without its obstruction on M1 to M5,
M6 rose to 3,885,801, and with that obstruction made instead as routing
obstructions of the top over each tile, M6 stayed at 3,885,801 while M2
to M5 over the tiles were closed as before. The router therefore gives M6
over a partition less than half of its tracks (3 a gcell in the
congestion reports) because of the view's own obstruction of M5, not
because of the grid. The detailed router reads the real shapes, so the
global route is pessimistic for M6 over the partitions. The flow was not
changed for this.

Not checked
-----------

Detailed route, extraction, the ECO, sign-off and flat timing were not
run, and no repair ran after global route. The drop figures are estimates
on the floorplan, and the sign-off ir check needs the routed top. The DRC
of the grid was not run, since no shape was added (stacks were only
removed). GR-a and GR-f differ in views, masters and placement as well as
in the grid, and GR-c separates the grid's share. GR-a has 7 capacitance
misses where GR-c has none, which were not traced. The setup misses of GR-a
(reset into the capture and replay clock gates, the local register read)
were not worked on.
