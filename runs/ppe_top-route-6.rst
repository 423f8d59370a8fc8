.. ===========================================================================
.. ppe_top-route-6.rst  Top routed again with its tap stages on their tracks
.. ===========================================================================

ppe_top-route-6: top with fixed tap stages, routed in detail
============================================================

Run by ``make THREADS=8`` from the floorplan on, with the scripts of
commits ``10d085d`` and ``56aaac0`` to detailed route, ``5411ed9`` for the
ECO and ``7ba0e42`` for the final stage, against the hand-off views of
the signed-off partitions (ppe_tile-route-7 and ppe_solver-route-6). Both
partitions were rebuilt by make after the ECO and final scripts changed
and came out equal to the signed-off databases, byte for byte; their
GDS differ from the earlier ones only in the time stamps of the GDS
records (1,404 bytes of the tile's). Synthesis was not rerun, since its
inputs had not changed. Picture (the finished database):
ppe_top-route-6.png.

1. Causes found in ppe_top-route-5 and what changed
---------------------------------------------------

Read from the routed database and the reports of ppe_top-route-5:

- The 6 router markers: pdngen ran the top's M5 straps of the band above
  the solver down to the first M8 strap, whose stack ``stacks.tcl`` then
  removed. The VDD straps kept stubs without a via down to y 63.3 um, 96
  nm above the solver's edge, right beside its M5 pins at the same x
  (``clk`` at 287.436 um and ``col_in_data[60]`` at 319.788 um, both under
  a strap's x range). The straps that reach into the band are now cut
  back to their lowest and highest via (106 straps; the VDD ones now
  start at y 65.047 um).
- The worst slews: the tap segments that went round a tile through the
  channels on M3 and along the band on M2 (for example
  ``tap_east_bank_138_net``: 62 um of M3 down channel 2, 132 um of M2 at
  y 72.3 to 72.7 um, 60 um of M3 up the east margin), and segments whose
  register the placer had put 60 um and more from its bit's track, so
  that the net climbed on M7 beside the tile. The zero-capacity gcells
  that the feed rows' stacks leave on M6 over the tiles are what the
  global router routed round.
- The setup miss of the partial run: the reset register stood in the
  ring stop beside ``rst_n``, 377 um east of the capture's clock gate,
  whose clock arrives about 150 ps before the register's.
- The clock slew of 203 ps: the leaf buffer of the middle tap stage's
  upper registers stood at the foot of channel 1, 150 um below its nine
  registers (165 um of M3), because the tree builder's dummy load beside
  it counted as a load outside the fence and kept the buffer out.

Global route alone (``global_route`` with the stage's arguments, without
the stage's repairs) on the clock tree database of ppe_top-route-5, at 4
threads; tap segments counted from the route guides:

.. code-block:: text

   reserve on M6/M7   other change                 time    tap segments with >40 um   >20 um of M7
                                                           of M2 and M3 together
   5%  (as before)    -                            622 s   138 of 708                 164
   0%                 -                            117 s    17 of 708                  78
   5%                 -resistance_aware            802 s   138 of 708                 164
   5%                 M2 in the band and M3 over   1421 s  132 of 708                 296
                      the tile row at 60%

The route without reserve had no gcell over. The stage now keeps no
reserve on M6 and M7 (``grt_layers.tcl``). The tap stage registers and
their output inverters are placed by the bus plan on their bits' tracks
(largest distance 0.42 um), kept movable through global placement, which
stops on a fence without a movable cell (GPL-0304), and fixed there
again before repair (``channels.tcl``: 1,068 cells). The reset register
joins the hub's fence, west of the solver. Clock buffers join a fence
with the tree's dummy loads.

2. First route of this session (stopped)
----------------------------------------

With the first three changes but the stage registers still placed by the
placer, the global route stage read setup -40.7 ps (the local register
read into the ring stop), hold -10.2 ps, and slews up to 562 ps, about
30 of them on tap bank nets that no repair may touch. Its detailed route
(8 threads, in a separate folder) was stopped in its second pass when
the run below reached global route.

3. Floorplan to global route
----------------------------

Stage times at 8 threads: floorplan 13 s (the bus plan's tap stages,
largest distance to the track 0.42 um; 106 M5 straps cut back), global
placement 2 min 42 s, repair and detailed placement 2 min 8 s, clock tree
2 min 35 s (setup +0.6 ps and hold +4.9 ps on placement parasitics, after
3,577 hold buffers for 1,293 endpoints), global route stage 8 min 7 s.
The global route itself took 2 min 45 s with no gcell over (it was 11 min
23 s in ppe_top-route-5), then the stage repaired slew (271 buffers on
139 nets) and setup (214 endpoints, 87 buffers) on global-route
parasitics:

.. code-block:: text

   worst slack max -54.3
   worst slack min -8.6
   tns max -620.4

with 111 slew misses, 3 of them on tap bank nets (worst
``tap_west_bank_101/A`` at 452 ps); ppe_top-route-5 read -69.1 ps, -15.9
ps and 251 slew misses here. The first route of section 2 read 124 slew
misses, 24 of them on tap nets. The worst path is now the block bus into
``u_tile3`` (``blk_data[147]``), which runs through planned banks that no
repair touches: the tiles' registers arrive 17 to 56 ps before the top's
own at SS (the tree stage's partition report), and the bus's slack moved
from +39.5 ps in the first route to -54.3 ps with the tree's balance.
The local register read, the worst path before, reads -23.2 ps.

The ECO gained a step for such paths (``flow/ppe_top/eco_routed.tcl``,
``eco_level_skew``, called by ``flow/lib/eco.tcl`` after the flops' skew
buffers): a partition that captures a failing path takes its clock one
BUFx4 later at a time while its outputs keep 40 ps of setup and its
inputs 25 ps of hold. Tried on this global route database (global route
again, global-route parasitics), it took ``u_tile3`` from -65.9 ps to
+1.4 ps with three buffers, with 22.0 ps of hold left at its inputs.
insert_buffer could not be used there: its legalization stopped the
engine (floating point exception in ``pointOffMacro``), so the step makes
the buffer in odb on a free site beside the clock net's driver.

4. Detailed route
-----------------

The router ran to its own end with no violation, in 1 hour 2 minutes at
8 threads, peak 18.3 GB. Violations after each pass:

.. code-block:: text

   7598 1036 623 28 7 6 6 0

208,005 vias; wire on M2 to M7: 118,574, 86,601, 104,297, 43,525,
183,274 and 13,338 um (ppe_top-route-5 after its ECO: 121,125, 90,596,
106,437, 40,086, 161,759 and 26,983 um).

5. ECO
------

``make THREADS=8 final-ppe_top`` ran the ECO's three passes. First pass,
on the extracted route (``5_4_eco_time1.log``, ``5_4_eco1.log``):

.. code-block:: text

   [INFO FLW-0991] eco: worst slack before repair -47.6 ps
   [INFO FLW-1015] eco: hold misses by 4.8 ps, so cells are placed and routed again
   [INFO FLW-0989] eco: 29 cells swapped to SLVT, worst setup -44.0 ps
   [INFO RSZ-0038] Inserted 67 buffers in 42 nets.
   [INFO FLW-1018] eco: skew buffer eco_part_skew_u_tile3_0 on u_tile3/clk: setup -44.0 -> -17.3, hold 27.7, launched paths 271.3 ps
   [INFO FLW-1018] eco: skew buffer eco_part_skew_u_tile3_1 on u_tile3/clk: setup -17.3 -> 12.2, hold 10.7, launched paths 238.2 ps
   [INFO RSZ-0032] Inserted 117 hold buffers.
   [INFO FLW-0996] eco: 221 new or resized cells
   [INFO FLW-0992] eco: 417 nets to route again

Its route of the 417 nets ended with no violation after 4 passes (1297,
20, 15, 0; about 50 minutes, most of it in the first pass over the whole
die). Second pass, on that route extracted:

.. code-block:: text

   [INFO FLW-0991] eco: worst slack before repair -18.8 ps
   [INFO FLW-1015] eco: hold misses by 9.4 ps, so cells are placed and routed again
   [INFO FLW-0989] eco: 16 cells swapped to SLVT, worst setup 21.1 ps
   [INFO FLW-1019] eco: 0 partition skew buffers
   [INFO FLW-0996] eco: 51 new or resized cells
   [INFO FLW-0992] eco: 92 nets to route again

Its route ended with no violation after 4 passes (312, 7, 8, 0). The
third pass read the route extracted at +7.8 ps (setup and hold) and made
no edit:

.. code-block:: text

   [INFO FLW-0991] eco: worst slack before repair 7.8 ps
   [INFO FLW-0993] eco: swaps only, 0 cells; worst slack after repair 7.8 ps, on the routed parasitics
   [INFO FLW-0999] eco: no edits, nothing to route

6. Whole sign-off run on a finished copy of the first pass
----------------------------------------------------------

While the second pass ran, the first pass's database was copied to a
folder of its own, finished there with the recipe's engine commands
(fill, report, GDS) and judged by ``signoff run signoff/ppe_top.toml -D
flow=<copy> -j 7`` (50 minutes; a diagnosis, not the make product):

.. code-block:: text

   SIGNOFF FAIL ppe_top (not signed off): 22 passed; failed: routing, drc, record; open: lvs, slack, clocks, electrical, levels
   routing   every rule item passes (0 violations, 0 shorts, 0 opens); fails only on its stale pending row
   drc       258 rules, no marker; fails only on its stale pending row
   lvs       no short, no open; wells: 911 n-wells reach no tap, in the band and channel 1
   ir        1.272 % on VDD, 1.1249 % on VSS (at most 2.5)
   clocks    clock slew 39.6 ps (at most 60; was 203.1 ps); port register skew 60.3 ps at SS (at most 50), the east tap stage 60 ps before the mean
   slack     setup -18.8 ps at SS (9 endpoints, u_capture/blocks_lost[23] into the ring stop's request engine); hold -4.7 ps at FF (5 endpoints, scan_in[72] into u_tile3)
   electrical 25 slew misses at SS, worst 537 ps (wire6628/A); 17 of them on planned bank nets (blk_bank2/3, reg_bankw1, read_u_tile0_banke1, status_u_tile3_bankw1, reset_bankw1), 321 to 379 ps
   levels    the partitions' hand-off GDS were written again after their own runs (same databases)
   power     19.73 mW

The slack misses are the ones that the ECO's second pass then repaired.
The hold miss into ``u_tile3`` comes from the two skew buffers on its
clock. The planned bank nets cannot be repaired by the ECO; the global
route runs the block bus partly on M2 in the band.

The rows under the channel blockages had no fillers, hence the wells
item. The final stage now drops the placement blockages and the fences
once the layout is routed and fills every free site
(``flow/ppe_top/final_fill.tcl``, sourced by ``flow/lib/final.tcl``):
3,448 blockages and 7 fences dropped. With the fences kept, fillers at
their edges failed the placement check (DPL-0008, 356 cells).

Flat timing on that copy (``scripts/flat/flat_timing.sh`` on the sign-off
folders of the tile, the solver and the copy) read FLAT FAIL: func setup
-18.4 ps at SS (the same 9 endpoints), hold -9.0 ps at FF in both modes
(9 endpoints, scan_in into u_tile3); every other item passed, and every
clock pin was reached.

A trial of global-route region adjustments to keep the bus banks' nets
off M2 in the band (50% and 75% less M2 there, with no reserve on M6 and
M7) moved bank wire from M2 to M4, M6 and M7 (M2 67.6 mm -> 34.0 and 18.1
mm) but sent them round on M7 (4.4 -> 21.6 and 35.4 mm of M7) and
doubled the tap segments' M7 (3.9 -> 7.0 and 10.1 mm), and at 50% the
router reported twice the total capacity (the region adjustment's fault
already met in ``grt.tcl``); it was not taken.

7. Sign-off run of make's database
----------------------------------

After the ECO's third pass, ``make THREADS=8 final-ppe_top`` ran the final
stage with the fill step (commit ``7ba0e42``), and ``signoff run
signoff/ppe_top.toml -j 12 --record`` judged ``build/flow/ppe_top``:

.. code-block:: text

   PASS  slack        36 of 36 items passed (setup +11.0 ps at SS, hold +8.0 ps at FF)
   PASS  routing      6 of 6 items passed
   PASS  ir           drop 1.27 % on VDD, 1.12 % on VSS (at most 2.5)
   PASS  lvs          7 of 7 items passed (the wells item now passes)
   OPEN  electrical   20 slew misses at SS, worst blk_bank3_125/A 379.2 ps (at most 320)
   OPEN  clocks       port register skew 60.3 ps at SS (at most 50); clock slew passes
   PASS  drc          3 of 3 items passed (the deck ran on 305 of the die's 1,525 windows)
   SIGNOFF OPEN ppe_top (not signed off): 26 passed; open: clocks, electrical, levels

Every other check passed. The 20 slew misses are 16 planned bank nets
of the block, register, read, status and reset buses and one tap segment
(321 to 379 ps), which no repair may touch, and 3 nets of repair buffers
in the sequencer and the local registers (322 to 355 ps), which the
ECO's own extraction had within 10% of the limit. The port register
skew comes from the clock tree's balance between the tap columns: the
east tap stage's registers arrive at 450.7 ps against a mean of 511.0
ps at SS, while the fast and typical corners stay within the limit (41.0
and 41.1 ps). The partitions' hand-off GDS were written again after their
own sign-off runs when the ECO and final scripts changed (their
databases came out equal), so the levels check finds no run that judged
them; their sign-off runs were not repeated.

8. Not run
----------

Flat timing on make's database, the partitions' sign-off runs on their
rewritten GDS, the targets script and the final revision's top were not
run in this session.
