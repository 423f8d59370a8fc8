.. ===========================================================================
.. ppe_top-place-2.rst  Placement of the top level
.. ===========================================================================

ppe_top-place-2: placement of the top level
===========================================

Run by ``make place-ppe_top`` (input key ``093c3c80``) after the two fixes
of ppe_top-place-1, with the views of ppe_tile-place-2 and
ppe_solver-place-2. The placement report reads:

.. code-block:: text

   setup worst slack (ps)             10.8
   setup TNS (ps)                      0.0
   hold worst slack (ps)              15.1
   Vt SL (% of cells)                 17.6
   utilization (%)                     6.4
   global route overflow            1272

The top meets setup at placement. Its paths into and out of the partitions
are timed against the partitions' placed views with ideal clocks inside
them, so these figures are estimates. Utilization counts 10,432 tap cells,
because the rows of the south band and the channels are long.

The trial global route overflows on 1,272 of 10 million resources, 720 of
them on M6. Of the congested cells of the report, 662 lie between x = 350
and 400 um and below y = 75 um, over the east half of the solver and the
channel above it. The ring ports sat on the south edge under the solver,
so their wires could only climb over it on M6 and M7. The ring pins now
stand east of the solver (run ppe_top-place-3).

The placement check reads:

.. code-block:: text

   PASS  utilization    6.4% (target 2.0 to 30.0)
   PASS  channels       4 channels of 10.97 11.00 11.02 um (target 10.0 to 12.0)
   PASS  keep-outs      1.50 um around 7 macros, rows and cells
   PASS  pin-sides      667 pins
   FAIL  scan-chains    8 chains (target 8), 425 to 426 flops (limit 350)
   PASS  supply-layers  80871 grid shapes up to M9

The chains fail as described in ppe_top-place-1 and stay open for the RTL
or the specification. The CI checks on this database (constraints,
endpoints, macros, supply pins, grid connectivity of VDD and VSS) pass.
The whole run took 56 minutes, nine of them in legalization. The picture
is ``ppe_top-place-2.png``.
