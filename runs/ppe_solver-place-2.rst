.. ===========================================================================
.. ppe_solver-place-2.rst  Solver placement on the revised FMA lanes
.. ===========================================================================

ppe_solver-place-2: solver placement on the revised FMA lanes
=============================================================

Run by ``make place-ppe_solver`` after the solver RTL changed (input key
``68c936d5``), in the same outline and with the same scripts as
ppe_solver-place-1. Only the stages from synthesis on were repeated,
because only the RTL changed. The netlist has 28,487 cells (3,381.1 um2)
and 2,813 flops. The placement report reads:

.. code-block:: text

   setup WNS (ps)                    -98.9
   setup TNS (ps)                  -1178.4
   hold worst slack (ps)              11.4
   Vt SL (% of cells)                 20.7
   utilization (%)                    45.9
   global route overflow                15

The failing endpoints are all in the first stage of the FMA of lane 1, as
given in the following table.

=====================================  =====  =====  ======  ===========================
Endpoint                               Count  Slack  Stages  Worst start
=====================================  =====  =====  ======  ===========================
``u_lane1/u_fma/product_1_1[*]``       7      -98.9  30      ``u_lane1/operand_a[*]``
``u_lane1/u_fma/product_2_1[*]``       4      -77.3  32      ``u_lane1/operand_b[*]``
``u_lane1/u_fma/product_0_1[*]``       4      -72.3  31      ``u_lane1/operand_a[*]``
``u_lane1/u_fma/product_3_1[*]``       7      -68.1  32      ``u_lane1/operand_a[*]``
=====================================  =====  =====  ======  ===========================

The worst path starts at an exponent bit of ``operand_a``, detects a zero
or subnormal exponent (OR4, then buffers to a fanout of 12, 13 and 30),
gates the significand with it, and forms a partial product row and its
compression into ``product_1_1[27]``, 33 cells and 1,045 ps against
946 ps required. The operand test and the gating that follows belong one
stage earlier, beside the operand registers. Lane 0 holds the same logic
and is not among the failing endpoints, so the placement of lane 1 adds
the wire to a path that is already a full cycle of cells. No flow setting was swept for
it. Hold is on ideal clocks and is not a result.
