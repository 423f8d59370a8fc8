.. ===========================================================================
.. ppe_tile-place-2.rst  Placement of the step tile after pipelining
.. ===========================================================================

ppe_tile-place-2: placement of the step tile after pipelining
=============================================================

Run by ``make place-ppe_tile`` on commit 3a6bbe9 of the tile RTL, in the
outline of ppe_tile-place-1 (143.208 x 175.230 um), with the flow SDC at
the slow corner and ideal clocks, after the supply connection fix of
ppe_tile-place-1.

ppe_tile-place-1 missed setup by 104 ps on paths that ran the complex
multiplier's final add, its rounding and the write selection into the FFT
banks in one cycle, and on the lane paths that selected the operands and
formed the 8 x 8 products in the same cycle. The RTL now registers the
multiplier's sum before rounding, the selected lane operands before the
products, and the mode-selected multiplier inputs. The bench passes
bit-exactly, and a block takes 34,723 cycles (3 more than before).

The placement reports before and after are given in the following table.

========================  ================  ================
Figure                    ppe_tile-place-1  ppe_tile-place-2
========================  ================  ================
setup WNS (ps)            -104.2            0.0
setup worst slack (ps)    -104.2            10.2
setup TNS (ps)            -5,280.1          0.0
placed cells              81,123            73,618
cell area (um2)           9,372.3           8,842.2
SLVT share (% of cells)   30.0              25.7
utilization (%)           46.1              43.5
global route overflow     0                 0
========================  ================  ================

Fewer cells were needed because repair no longer upsized the long chains.
Hold at placement is on ideal clocks and is not a result. Not checked: the
clock tree, routing and any corner but the slow one. The picture is
``ppe_tile-place-2.png``.
