.. ===========================================================================
.. ppe_solver-route-5.rst  Solver in its outline at 52%
.. ===========================================================================

ppe_solver-route-5: solver in the outline at the utilization target
===================================================================

Run by ``make route-ppe_solver THREADS=4`` at commit ``bfd85f3``
(floorplan to detailed route), then by ``make handoff-ppe_solver
THREADS=4`` at ``35b9311`` (ECO to hand-off views). The RTL and synthesis
are those of ppe_solver-route-4.

Changes against ppe_solver-route-4
----------------------------------

- Outline 150.012 x 62.100 um (9,316 um2) in place of 164.592 x 62.100 um,
  sized on the routed area of ppe_solver-route-4 for 52% (floorplan
  document, section 2).
- M5 supply straps 0.312 um wide, straps ending in the core, SRAM clock
  buffers made by the clock tree stage, and setup margins of 20 ps after
  placement and 10 ps after the tree.
- The ECO routes its edits in sessions of its own and makes port buffers
  in odb (see below).

Stages
------

Placement ended at +20.0 ps, the clock tree stage at +9.9 ps setup and
+15.0 ps hold with 1,715 hold buffers, and global route with no overflow
at -13.0 ps on its parasitics. Detailed routing took 57 minutes on 4
threads on a loaded machine and did not end clean: 11,227, 2,361, 2,102,
140, 29 and 26 violations after passes 0 to 5, then 2 from pass 8 to its
last pass. Both are one short on M4 at (78.90, 29.52) um, where the leaf
clock net ``clknet_leaf_188_gated_clk`` meets the vector bank's own M4
metal and its VSS stripe beside the pin.

The ECO's first repair session stopped twice before it ran: on signal 8
inside ``insert_buffer`` for a port buffer with one load (dpl
``pointOffMacro``), and on EST-0104 once the port buffers were made in odb
after the global route. Port buffers are now made in odb before it. Its
route session then stopped on a pin without access point
(``u_gather/u_convert/magnitude_1[53]`` SI) and listed that pin's net,
and the next session routed 32 nets.

The ECO's route session then worked through its passes with 4 violations
left from its third pass on, and had not ended when this record was
written (about 20:10). The solver therefore has no finished database, GDS
or sign-off run in its new outline. Its last sign-off, ``SIGNOFF PASS``
with 28 checks, is that of ppe_solver-route-4 in the old outline.

Not run or not checked
----------------------

Final stage, hand-off views and sign-off in the new outline. The cause of
the short at the vector bank's pin was not found; the wider M5 straps
over the SRAM and the narrower outline are the changes since the clean
route of ppe_solver-route-4.
