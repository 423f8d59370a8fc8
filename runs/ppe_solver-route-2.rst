.. ===========================================================================
.. ppe_solver-route-2.rst  Solver routed, finished and signed off once
.. ===========================================================================

ppe_solver-route-2: solver routed, finished and signed off once
===============================================================

Run by ``make handoff-ppe_solver THREADS=4`` (detailed route, ECO stage,
fill, GDS and hand-off views) on the global route of ppe_tile-route-1, with
the supply straps cut back to the core before detailed routing, then by
``make signoff-ppe_solver``.

Detailed routing ended at pass 11 with no marker (1 h 26 min on 4 threads
beside the tile's route). The ECO stage timed the extracted database at
+4.1 ps setup and +6.5 ps hold and left it unchanged.

The first sign-off run failed routing (8,541 Min_Area and 3,396
Corner_Spacing markers on M2 to M4), DRC (10,332 V1.M2.EN.2 and 1,277
corner spacing markers) and the GDS wire trace. Its note read:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The ECO stage had extracted the database and then written it, which drops
the router's patches. It now extracts in a session of its own, and the
repair session reads that SPEF into a fresh copy of the database. The
second run passes routing, DRC and LVS. Its figures are given in the
following table.

=====================================  ===============
Figure                                 Sign-off run 2
=====================================  ===============
Setup slack, func SS (ps)              +4.1
Hold slack, func FF (ps)               +3.8
Router markers                         0
DRC violations                         0
Clock latency SS (ps)                  258.7
Clock skew (ps)                        55.1
Power, workload (mW)                   19.2 (15.2 in the SRAMs)
Static drop (% of supply)              0.30
Utilization, routed (%)                55.7
Synthesized cells                      27,572
=====================================  ===============

The checks that still miss are listed below.

- electrical: one SI pin with 332.6 ps of slew at SS against 320 ps
  (``u_lane1/u_fma/product_1_1[14]``), and four scan inputs
  (``scan_in[7]`` to ``scan_in[10]``) that reach their first flop with no
  port buffer, since repair removed those buffers after stitching.
- clocks: two clock pins with 142 ps of slew at TT against 60 ps, on the
  leaf net that took an SRAM clock pin after the tree (``res_data[15]``).

A third run with ``--record`` on the same files gave the same figures,
SIGNOFF OPEN with 26 checks passed and clocks and electrical open, and
wrote runs/signoff.csv. The SRAM power is the specification's figure, so
power and drop are estimates.
