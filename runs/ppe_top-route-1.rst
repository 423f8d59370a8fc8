.. ===========================================================================
.. ppe_top-route-1.rst  Top against the hand-off views: tree built, global route failed
.. ===========================================================================

ppe_top-route-1: top against the partitions' hand-off views
===========================================================

Run by ``make place-ppe_top cts-ppe_top grt-ppe_top`` and then
``make handoff-ppe_top`` (THREADS 4 and 6) in a build folder of its own,
with copies of the partitions' hand-off views of ppe_tile-route-2 and
ppe_solver-route-2, so that the top could start while the partitions' ECO
ran. The top's synthesis, floorplan, placement and clock tree are those of
commit ``5df047f``. Picture (the database after the clock tree):
ppe_top-route-1.png. The run ended in the global route stage, so the top
has no routed database, GDS or sign-off run.

Placement
---------

Worst setup slack +35.3 ps at SS with ideal clocks; trial global route
overflow 90; 24,652 placed cells; SLVT 18.4% of cells.

Clock tree
----------

After the tree and the stage's repair, setup read 0.0 ps and hold
-112.9 ps. Repair found 2,344 endpoints below the hold margin, inserted 20
buffers and stopped (RSZ-0064). Timed in a separate session on the
database after the tree (placement parasitics, clock wires at M5's
values, slow corner):

=====================================  ===================
Figure                                 Value
=====================================  ===================
Register clock pins                    3,427
Register arrival, earliest (ps)        625 (the profile buffer's shift-clock gate)
Register arrival, latest (ps)          967 (``u_tap_middle_stage``)
Partition clock pins (ps)              385 (``u_tile1``) to 586 (``u_solver``)
Worst hold path (FF)                   -112.8 ps, ``tap_in_data[172]`` to ``u_tap_west_stage/beat_data_out[172]``
=====================================  ===================

The worst hold path is a tap input. Its input delay counts from the mean
register arrival (459.7 ps at FF), and its capture flop at the west edge
is clocked at 638.2 ps. A leaf buffer at the end of a long wire accounts
for 126.5 ps of that. The tree's register branch has 9 to 10 levels, with
an average sink wire of 401 um. Its macro branch (25 sinks) has an
average sink wire of 512 um. Level balancing (``-balance_levels``) gave
the same hold figures to the tenth of a ps.

Global route
------------

- First attempt, with the floorplan's reserves (25% on M2 to M5, 10% on M6
  and M7): 30 gcells still over after 30 extra passes (48 minutes). The
  stage stopped on GRT-0116. All the gcells over were in the channel
  between the solver and the third tile, or over the third tile.
- Second attempt, with reserves of 15% and 5% and the overflow left to
  the detailed router (``flow/ppe_top/grt.tcl``): 22 gcells over after 30
  passes (36 minutes). Slew repair then found 459 slew misses and
  inserted 603 buffers in 395 nets, which took 45 minutes. The
  legalization after it used the engine's stock reach (500 sites, 100
  rows), and 194 of the new buffers found no row within it (DPL-0036).

Decisions
---------

- The global route stage now legalizes with the level's reach and fence
  adoption, as the clock tree stage already does. This has not yet been
  run.
- Left open for the next run: the top's clock tree, whose spread of
  register arrivals breaks hold (the worst paths read end at the tap inputs); the slew
  repair's run time on the top's long wires; the congestion between the
  solver and the third tile.
