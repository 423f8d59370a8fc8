.. ===========================================================================
.. ppe_top-grid-1.rst  Top power grid: M8 at 5.4 um, stacks within the deck
.. ===========================================================================

ppe_top-grid-1: top power grid with M8 at the partitions' strap pitch
=====================================================================

The top's floorplan (synthesis and ``do-floorplan`` of the engine, 3
threads) was built in a build folder of its own on the 609.444 x 243.81 um
die, against abstracts written by ``write_abstract_lef`` from the
partitions' floorplan databases (tile 138.564 x 168.48 um, solver 150.012
x 62.1 um). Picture of the grid: ppe_top-grid-1.png. Every drop figure
below is an estimate on the floorplan, with partition currents from
earlier runs and the top's own cells modelled. The sign-off ir check on the
routed top is the judgement.

Cause
-----

The sign-off of ppe_top-route-4 read 8.98% on VDD at ``output648`` in the
north-east corner and 6.68% on VSS at ``u_tile0``. Its voltage files show
how the check feeds a partition: each of its supply straps gets one node on
the partition's centre line (``u_tile0,VSS,M1,82.3680,161.8230``), joined
along the 0.12 um M5 strap to the nearest stacks above and below. With M8
at 21.6 um the nearest VDD stack of a tile was 3.8 um from that line and
the nearest VSS stack 1.8 um, and the VSS current then had 25 um of M9 (1.6
um every 25 um) to reach the VSS bumps. The north-east corner lay beyond
the last bump column, and its whole region sagged to 0.637 V.

The 28,593 V6 spacing markers and 478 M6 width markers came from the
stacks from M5 to M8, which pdngen built with 20 rows of cuts at its own
pitch: V6 cuts 34 nm apart against 45, and M6 plates 1.57 um tall against
at most 0.64 um.

Grid
----

``flow/ppe_top/pdn.tcl`` now builds the grid of the floorplan document,
section 6.1. The changes are given in the following table.

=====================  ================================  =================================
Item                   ppe_top-route-4                   ppe_top-grid-1
=====================  ================================  =================================
M8                     1.6 um, 0.4 apart, every 21.6 um  1.6 um, 1.0 apart, every 5.4 um
M9                     1.6 um, 0.4 apart, every 25 um,   2.0 um, 1.0 apart, every 8.333 um,
                       to the die's edge                 ending in the core
Stack M5 to M8         pdngen's arrays, up to 20 rows    one column of 8 rows at 0.08 um
Block buffers          top's M5 at 10.8 um               M5 at 2.7 um, stacks to M8
Feed points per pad    4 on the nearest strap            4 on each of 2 straps
=====================  ================================  =================================

The M8 pairs are set so that a VSS strap runs on the centre line of the
tile row. ``scripts/power/bump_sources.py`` writes 60 pads for each rail
(960 points) for the new die. Its check was seen to fail on a copy of the
configuration with one point moved by 0.001 um.

DRC on pieces
-------------

The floorplan database was written as DEF and read by KLayout's LEF/DEF
reader with the partitions' and block buffers' M4 and M5 supply pins drawn
as metal, since their own layout stands there. Nine windows were cut
(middle of ``u_tile0``, all four die corners, the middle of
``u_block_buffer0``, the south band, the solver's north edge and the
channel between ``u_tile1`` and ``u_tile2``) and checked with the kit's
deck ``platforms/asap7/drc/asap7.lydrc``, whose rules the sign-off runs.
Markers that touch a cut edge were set aside. Inside the windows only
four rule classes remain (``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``,
``V7.M8.AUX.2``), which the sign-off counts among the markers that stock
blocks have too. The same piece of the middle of ``u_tile0`` with the grid
of ppe_top-route-4 gave 472 ``V6.S.1-2-3`` and 4 ``M6.W.2`` markers, so the
method sees the fault. The whole die was not checked.

Drop estimate
-------------

``analyze_power_grid`` ran on the floorplan database for each net, with
the feed points of ``signoff/ppe_top.toml`` as the only sources and M8 and
M9 at 0.401 ohm a square, the value that the sign-off's ir script sets. The
setting of ``flow/lib/final.tcl`` (``set_layer_rc``) gives 0.336 and 0.356
ohm a square and changed no figure by more than 0.12 points. The currents
were modelled as follows.

- Tiles 48.4 mW and solver 19.2 mW, the figures of the route-4 sign-off.
  Model S spreads a partition's current along its supply straps, with each
  strap given as pins of 5.4 um length. Model C keeps one pin per strap,
  as in the abstract, and so takes the current in on the centre line as
  the sign-off does.
- Block buffers 5.32 mW each. With the SRAM's own M4 pins, the solver gave
  0.36 V around the buffers even with their power at zero, so each buffer
  is given by the M5 straps that cross it as its pins.
- The top's own cells 11.7 mW, from the route-4 sign-off's power and
  places: 6.35 mW in the south band (2.44 of them without a place), 3.37
  in the channels, 1.25 in the west margin and 0.75 in the east margin,
  each spread evenly over the tap cells of its region.

The estimates are given in the following table, with the grid of
ppe_top-route-4 on the same floorplan for comparison.

====================================  ===============  ==============
Figure (model)                        route-4 grid     ppe_top-grid-1
====================================  ===============  ==============
Worst VDD drop (S)                    1.62%            0.38%
Worst VSS drop (S)                    3.84%            0.52%
Tile VDD node (C)                     9.26%            3.04%
Tile VSS node (C)                     9.71%            2.44%
Solver VDD / VSS node (C)             2.70% / 1.77%    1.08% / 1.10%
Worst top cell, VDD / VSS (C)         3.07% / 5.61%    0.56% / 1.10%
M6 height blocked over a tile         15.8%            26.5%
M7 width blocked over a tile          7.4%             6.8%
====================================  ===============  ==============

In model S the whole top stays within 0.52%, against 2.5%. Model C reads
3.04% at the tiles' VDD node, because the VDD stacks stand 2.6 and 2.8 um
from the centre line on an M5 strap of 3.9 ohm per um. With the pairs moved
so that the centre line lies between VSS and VDD, model C read 2.55% for
VDD and 3.37% for VSS, so no position of the pairs meets 2.5% on both rails
in that model. Stacks of 4 rows instead of 8 block 14.7% of the M6 height
and read 3.50% and 2.86% in model C, 0.41% and 0.59% in model S.

Not checked
-----------

The sign-off ir check, which needs the routed top, the DRC of the whole
die, global and detailed routing with this grid (in particular whether the
tap's M6 pins that fall on a stack band leave the margins without
detours), and current density. The partition views were abstracts of the
partitions' floorplans with the Liberty of earlier runs, which do not bear
on the grid.

Wider partition straps
----------------------

The partitions' M5 supply straps are set to 0.24 um in ``flow/lib/pdn.tcl``.
The tech LEF gives M5 a width table (0.024, 0.12, 0.216, 0.312 um and up),
and pdngen rounded the setting up to 0.312 um without a message, so the new
floorplan databases of both partitions hold straps 0.312 um wide, still
0.072 um apart in each pair. Abstracts were written from those databases,
and the top's floorplan was rebuilt with the unchanged ``pdn.tcl`` in a
build folder of its own (2 threads). The macros stand where they stood
before. Every stack onto a partition strap now has 4 columns of 8 cuts at
0.08 um on each of V5, V6 and V7, with M6 and M7 plates of 0.294 x 0.614 um.
The stacks onto the top's own and the block buffers' 0.12 um straps still
have one column.

The drop was estimated again as described above, on the same feed points,
currents and sheet resistance (0.401 ohm a square on M8 and M9). These are
estimates on the floorplan, not the sign-off figure. They are given in the
following table.

====================================  ===============  ===============
Figure (model)                        0.12 um straps   0.312 um straps
====================================  ===============  ===============
Cuts per stack on a partition strap   1 x 8            4 x 8
Worst VDD drop (S)                    0.38%            0.37%
Worst VSS drop (S)                    0.52%            0.52%
Tile VDD node (C)                     3.04%            1.26%
Tile VSS node (C)                     2.44%            1.42%
Solver VDD / VSS node (C)             1.08% / 1.10%    0.54% / 0.46%
Worst top cell, VDD / VSS (C)         0.56% / 1.10%    0.51% / 1.03%
M6 height blocked over a tile         26.5%            26.5%
M7 width blocked over a tile          6.8%             15.4%
====================================  ===============  ===============

Both models now stay below 2.5% on both rails, the worst being 1.42% on
VSS at ``u_tile0`` in model C. Part of the gain comes from the strap
itself, which has 2.6 times less resistance along the partition's centre
line than at 0.12 um. The wider M7 plates block 15.4% of the M7 width over
a tile, against 6.8% before.

The same nine windows were checked with the kit's deck, run from a copy
whose thread count was lowered to 1 and whose rules are unchanged. That
copy gave the same 472 ``V6.S.1-2-3`` and 4 ``M6.W.2`` markers on the
route-4 piece of ``u_tile0``. Inside the windows only five rule classes
remain (``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2``,
``V7.M8.AUX.2``), all among those that stock blocks break too.
``V6.M7.AUX.2`` is new and comes from the 4 column M7 plates (312 markers
in the middle of ``u_tile0``). No ``V6.S`` or ``M6.W`` marker was found.
The width markers on V1, V6, V7 and V8 all touch a cut edge and were set
aside.

The sign-off ir check on the routed top, the DRC of the whole die, routing
over the wider plates and the partitions' own drop with the wider straps
were not run.
