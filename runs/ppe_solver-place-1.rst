.. ===========================================================================
.. ppe_solver-place-1.rst  First synthesis and placement of the solver
.. ===========================================================================

ppe_solver-place-1: first synthesis and placement of the solver
===============================================================

Run by ``make place-ppe_solver`` (input key ``5b4afff4``) at 1.0 GHz for
the slow corner, with the flow SDC (``constraints/ppe_solver.sdc``, scan
enable free) and ideal clocks. The first synthesis of the solver RTL gave
28,416 cells (3,363.4 um2), which set the outline of 164.592 x 62.100 um
(floorplan document, section 2). The RTL then changed in its registers, and
this run's netlist has 28,391 cells, 149% of the 19,000 planned, within the
locked ceiling of 38,000. Its units are given in the following table.

================  ======  =====  =====
Unit              Cells   Share  Flops
================  ======  =====  =====
``u_lane0``       9,662   34.0%  694
``u_lane1``       9,629   33.9%  694
``u_gather``      4,532   16.0%  523
solver own logic  2,265   8.0%   468
``u_control``     1,846   6.5%   370
``u_registers``   455     1.6%   64
================  ======  =====  =====

The placement report reads:

.. code-block:: text

   setup worst slack (ps)             10.2
   setup TNS (ps)                      0.0
   hold worst slack (ps)              11.3
   Vt SL (% of cells)                 18.5
   utilization (%)                    44.8
   global route overflow                 0

The solver meets setup at placement with 10 ps to spare. Its 2,813 flops
are on 12 chains of 228 to 235 flops. The utilization of 44.8% is taken
before the clock tree and hold repair, which the outline allows for up to
52%.

The clock hooks were tried once on this database (``make cts-ppe_solver``):
the four SRAM clock pins were held off the tree and joined leaf nets of the
register tree after it, and repair after the tree left a setup slack of
0.5 ps and a hold slack of 10.3 ps at the slow corner on estimated
parasitics, with 159 hold buffers. That stage is outside the placement
targets and was not judged further.

The first placement of this run found the same unconnected supplies on
placement buffers as ppe_tile-place-1, and was repeated after the fix with
the same figures. Hold at placement is on ideal clocks and is not a result.
