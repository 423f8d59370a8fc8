.. ===========================================================================
.. ppe_tile-final-route-2.rst  Final tile with the step 0 mend, first route
.. ===========================================================================

ppe_tile-final-route-2: final tile with step 0's entries at the block start
===========================================================================

The final tile was built again after step 0 came to take its table
entries at the block start (commit ``020dba4``), from the base tile of
ppe_tile-route-7, which had been rebuilt byte for byte in an empty build
folder. ``make THREADS=5 REVISION=final handoff-ppe_tile`` ran at
``1c1f5ae``, beside the base top's layout at 8 threads.

1. Stages
---------

The incremental placement is given in the following table
(``incremental_place.txt``).

=======================  ======  =======  ======  ========  ========
Step                     Moved   Mean um  Max um  At base   HPWL um
=======================  ======  =======  ======  ========  ========
Kept and seeded          0       0.00     0.00    43,353    305,378
Spread                   38,964  12.03    136.64  28,136    266,079
Legalized (Abacus)       38,964  0.25     10.48   28,161    274,450
Detailed (matching)      14,358  0.45     1.62    28,162    273,088
=======================  ======  =======  ======  ========  ========

Placement repair ended at +3.4 ps against its 30 ps margin, and the clock
tree stage at -8.3 ps and +15.0 ps after 3,167 hold buffers. Global route
had no gcell over, but on its parasitics setup read -292.5 ps, at
``u_row_update/row_write_data[44]``, with 935 endpoints below the margin.

2. Stop
-------

The stage's timing repair took the worst path to -46.1 ps in 270 moves
and then, after a legalization, back to -116.8 ps. Twenty-three minutes
in, the engine's incremental parasitics update stopped the stage:

.. code-block:: text

   [ERROR DRT-9419] Inst u_row_update/_4658_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: global_route.tcl, 121 DRT-9419

ppe_tile-final-route-1 and ppe_tile-final-eco-1 had passed the same
stage at 8 threads. A second build from synthesis with ``make THREADS=8``
went through the same stages with the same figures (incremental
placement, -8.3 ps and +15.0 ps after the clock tree, -292.5 ps at the
start of the repair, -45.1 ps at its move 330) and stopped with the same
error 30 minutes into the stage. The thread count is therefore not the
cause.

3. The path on global-route parasitics
--------------------------------------

A session on the clock tree database with the stage's global route and
its parasitics (no repair) read -365.2 ps on the same endpoint:

.. code-block:: text

   u_accumulation_control/error_target[0] (QN)             434.2
   u_accumulation_control/_462_ (INVx4)                     475.2
   u_row_update/load_slew1869 (BUFx16f, 21 loads, 46 fF)    521.2
   u_row_update/load_slew1868/A   slew 457.1 ps, wire 151.9 ps   673.2
   ... 14 cells of the row update's write data ...
   u_row_update/row_write_data[44] D                        1620.2 (required 1275.1)

The slow net (``u_row_update/net1868``) has 22 pins in 37 by 20 um at
the tile's north-west (x 48 to 86 um, y 141 to 161 um), 211.5 um of
global route and 32.1 fF of wire; on the low layers' resistance its far
loads see 150 ps of wire. On placement parasitics the path met timing
within 8.3 ps. The stage's repair works on such nets until the engine
fault stops it.

4. Not run or not checked
-------------------------

No detailed route, ECO or sign-off of the final tile with the step 0
mend was reached. One trial ran the stage's engine commands on a copy of
the clock tree database, in a scratch folder, with the repair's gate
cloning switched off (``SKIP_GATE_CLONING=1``): it passed the point of
the fault and ended after 26.5 minutes with 392 buffers (36 to split
loads), 1,621 cells resized, 233 hold buffers and a worst setup slack of
-71.0 ps as the stage reports it, the multiplier path of ``u_unit_x``
staying near -45 ps through the repair. That trial is not a make product.
Skipping the stage's repair (``SKIP_INCREMENTAL_REPAIR``, a known remedy
for DRT-9419) and splitting the slow net's loads by script before the
route were not tried.
