.. ===========================================================================
.. ppe_tile-route-3.rst  Tile ECO with new cells: detailed routing stalled
.. ===========================================================================

ppe_tile-route-3: tile ECO with new cells, detailed routing stalled
===================================================================

Run by ``make handoff-ppe_tile THREADS=8`` on the routed database of
ppe_tile-route-2, with the ECO stage of commit ``5df047f``. Stopped by
hand in the ECO's detailed routing. No picture: the run wrote no database.

The extracted database read -127.0 ps setup and +11.5 ps hold, as in
ppe_tile-route-2. The ECO then made these edits:

- a BUFx12 clock buffer beside the clock pins of each of the seven SRAMs;
- slew repair, which found 9 misses and inserted 3 buffers;
- setup repair on 37 endpoints, with 86 cells resized (67 threshold-voltage
  swaps and 19 larger drive strengths), to +1.3 ps on the flow's figures;
- hold repair to 8 ps (2 buffers).

87 cells were new or resized. They were legalized with the rest locked,
and 166 nets were routed again. The detailed router's marker counts by
pass were:

.. code-block:: text

   2715 889 688 480 448 429 418 391 388 388 349 349 349

Its passes took 5 to 8 minutes each on 8 threads, with 23 to 25 GB of
memory. With no progress over three passes and about 17 passes left, the
run was stopped. Where the markers lie was not read, since the router
writes its report only at the end. On the solver, the same stage with 13
new cells started at 291 markers and ended with none (ppe_solver-route-3).

Decision: the tile's ECO now keeps the routing (``flow/ppe_tile/eco_routed.tcl``).
It swaps threshold voltage only and gives any resized cell its old master
back. The tile's hold, clock slew and slew misses then stay open until an
ECO that routes new cells converges on the tile.
