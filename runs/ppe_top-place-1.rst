.. ===========================================================================
.. ppe_top-place-1.rst  First placement of the top level
.. ===========================================================================

ppe_top-place-1: first placement of the top level
=================================================

Run by ``make place-ppe_top`` (input key ``093c3c80``) with the tiles and
the solver as macros from the views of ppe_tile-place-2 and
ppe_solver-place-2, in the die of 628.020 x 250.560 um. The top's own
netlist has 11,644 cells (106% of the 11,000 planned) and 3,407 flops. Its
units are given in the following table.

===================  =======  =====  =======
Unit                 Cells    Share  Flops
===================  =======  =====  =======
``u_ring_stop``      6,944    59.6%  2,075
``u_sequencer``      1,201    10.3%  244
``u_replay``         1,139    9.8%   207
``u_capture``        637      5.5%   225
``u_tap_*_stage``    3 x 356  9.2%   3 x 178
``u_registers``      334      2.9%   23
``u_hub``            196      1.7%   65
``u_reset_control``  82       0.7%   34
===================  =======  =====  =======

The run failed twice before it placed, and each failure changed the
top's settings.

**Routability mode.** Global placement ended at iteration 4 with 8,113
cells inside the solver and a few hundred along the tile edges:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed
                   routing congestion, could not reach target.
   [INFO GPL-1001] Global placement finished at iteration 4

The partitions block M1 to M5, so the congestion map overflows over the
whole tile row and the placer returned to its first snapshot. The
legalizer then searched for 23 minutes and was stopped. A trial without
routability mode on the same floorplan ended at iteration 363 with 131
cells over macros, so the top now places without it.

**Legalization.** The next run stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 619 instances:
   [ERROR DPL-0036] Detailed placement failed.

The failures were the tap port buffers inside the west and east fences,
which the legalizer keeps out of a fence that is not theirs, and 291
``wire*`` buffers that repair put on the long buses over the tiles, where
there are no rows within the default reach of 500 sites. Cells that stand
in a fence now join its group before legalization, and the top legalizes
with a reach of 2,700 by 700 um, the whole die. On the same database that
took 532 s and placed every cell.

**Scan.** The top's 3,407 flops exceed 8 chains of 350, the chain count
that the interface specification fixes for the top's own logic:

.. code-block:: text

   [INFO FLW-0913] scan_stitch: 3407 flops on 8 chains, longest 426
   [WARNING FLW-0914] scan_stitch: a chain of 426 flops exceeds 350

The stitch carries on, and the placement check fails on it. At most 2,800
flops fit, so the RTL must lose 607 flops (the ring stop holds 2,075) or the
specification must give the top more chains. Not checked here: timing,
which the repeated run reports.
