.. ===========================================================================
.. ppe_tile-route-1.rst  First clock tree and routes of the partitions
.. ===========================================================================

ppe_tile-route-1: first clock tree and routes of the partitions
===============================================================

Run by ``make grt-ppe_tile THREADS=8`` and ``make route-ppe_tile THREADS=8``
on the placement of ppe_tile-place-2, and by the same targets for the
solver (``THREADS=4``) on ppe_solver-place-3. From the clock tree on both
corners are loaded (late.mk), with a hold margin of 15 ps.

Clock tree and global route
---------------------------

The SRAM clock pins were held off the tree (9 in the tile) and hung on the
leaf net of the nearest flop afterwards. The tree builder made 314 buffers
in the tile, five levels on every path. The tile's figures are given in
the following table.

=====================================  ==========  ==========
Figure                                 After tree  Global route
=====================================  ==========  ==========
Setup WNS before repair (ps)           -57.7       -79.3
Setup WNS after repair (ps)            +0.1        -7.2
Setup TNS after repair (ps)            0.0         -31.8
Hold worst slack after repair (ps)     15.0        15.0
Hold buffers inserted                  4,716       390
Overflow                                           0
=====================================  ==========  ==========

The hold buffers after the tree sit mostly on the inputs of the two FFT
register files, whose hold requirement needs about 100 ps behind a flop
one cell away, and on the scan paths, which the flow times at the
functional period. The solver reached -0.3 ps setup and 15.0 ps hold at
global route (1,907 and 135 hold buffers), with no overflow.

Detailed route
--------------

Detailed routing of both partitions stopped converging. After 15 passes
the tile still had 31 markers and the solver 20 at its sixth stubborn-tile
pass. In the tile, 30 of the 31 are metal spacing and shorts on M5 at the
south edge (y = 0 to 0.13 um) between a signal pin and a VDD or VSS strap,
for example:

.. code-block:: text

   violation type: Short
     srcs: net:blk_data[149] net:VSS
     bbox = (47.0390, 0.0000) - (47.0410, 0.1310) on Layer M5

The grid's M5 straps were built with ``-extend_to_boundary``, so they run
to the die edge where the pins stand on M5, and some pins overlap a strap.
A pin is fixed, so no pass could clear them. Both runs were stopped.

The route stage now cuts every supply strap and supply pin shape on a pin
layer back to the core area before detailed routing
(flow/lib/route_prep.tcl, 52 shapes in the tile), where they carry no via,
and caps detailed routing at 30 passes. The better fix is to build the
straps without ``-extend_to_boundary`` in the floorplan, which needs a new
placement of every level, so it waits for the next revision.
