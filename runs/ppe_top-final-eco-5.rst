.. ===========================================================================
.. ppe_top-final-eco-5.rst  Final top with the fixed framing code
.. ===========================================================================

ppe_top-final-eco-5: final top from the base top's ECO database
===============================================================

``make REVISION=final THREADS=8 handoff-ppe_top`` at ``82b865a``
started at 14:33, as soon as the base top of ppe_top-route-9 had ended
its ECO stage, and ran beside that top's hold stage, final stage and
sign-off. From ``82b865a`` on, the final top takes over the base top's
ECO database (``build/flow/ppe_top/eco.odb``) rather than the database
of its hold stage, and runs its own hold stage against the final tile's
views. The final tile (ppe_tile-final-route-4, signed off) and the
solver (ppe_solver-route-6, signed off) were up to date and were not
built again. The top's synthesized netlist of the final revision equals
the base's but for source paths (``scripts/views/same_netlist.py``).

Result: ``SIGNOFF PASS ppe_top_final`` with 30 checks (section 5), after
the final stage's grid trim of ``10e59e1``; ``FLAT PASS``, ``TARGETS
PASS`` and ``SCAN PASS`` on the final revision. Picture:
ppe_top-final-eco-5.png.

1. ECO
------

Before its first pass the stage read the macro masters again from the
levels' LEFs (the final tile's abstract differs from the base tile's in
11 obstructions), then timed the database on the final tile's views.

=====  ==============================================  ======================
Pass   Repair                                          Route
=====  ==============================================  ======================
1      read hold -24.0 ps (33 ps of hold uncertainty   86 nets, 218, 4, 4, 0
       at the tile clock pins) and setup +32.6 ps; 5   violations by pass
       planned drivers swapped to SLVT, 4 repeaters
       on planned nets over the 320 ps slew limit,
       42 new or resized cells; +8.1 ps on
       global-route parasitics
2      read hold +3.5 ps against the 8 ps margin, and  12 nets
       two planned nets over the slew limit
       (``tap_west_bank_142_net`` 368.7 ps); 2
       repeaters, 5 new or resized cells; +8.0 ps on
       global-route parasitics
=====  ==============================================  ======================

The port reference register was ``u_ring_stop/u_input_buffer/second_data[15]``
in both passes.

Pass 2's 12 nets routed to no violation (2, 0 by pass). Pass 3 read
+6.9 ps on the routed parasitics, swapped one planned driver to SLVT
(``blk_bank2_92``, 311.9 to 300.2 ps of slew) and made no other edit;
passes 4 and 5 read +6.9 ps and changed nothing, and the stage ended at
16:21 (setup +32.6 ps, hold +6.9 ps on the final tile's views). The
session before ended at 16:30, during the hold stage's route; that stage
was not stamped and ran again from the ECO database in the next session.

2. Hold stage
-------------

``make REVISION=final THREADS=8 handoff-ppe_top`` at ``9024b47``, from
16:50, started at the hold stage, since every earlier stage was stamped.
The fast corner's session chose
``u_ring_stop/u_request_engine/g_buffer_word[10].stored_word[23]`` as the
port reference register. Its first pass read +5.8 ps of hold against the
8 ps margin, inserted 19 hold buffers (+8.1 ps on global-route
parasitics) and routed them to no violation in 42 minutes at 8 threads;
its second pass read +8.1 ps and changed nothing. The stage's check in
both corners read setup +32.6 ps and hold +8.1 ps. The stage ended at
17:36, the final stage at 17:40 and the hand-off views, one session a
corner, at 17:41.

3. Targets and partition places
-------------------------------

``make REVISION=final check-targets-ppe_top`` (``scripts/targets/targets.sh``
on ``build/final/flow/ppe_top/final.odb``):

.. code-block:: text

   PASS  utilization     7.3% (2 to 30), 2983.6 um2 of cells over 40941.2 um2
   PASS  slvt-share      14.3% (at most 32.0%), 2736 of 19191 placed cells
   PASS  channels        9 channels, partitions 10.96 11.00 um (10.0 to 12.0), others below 3.0 or from 10.0 um
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 280 to 283 flops (at most 350), 3393 of 3393 scan flops
   PASS  tap-latency     178 tap_out bits, 0 not from their tap_in bit over 3 registers
   TARGETS PASS (ppe_top, build/final/flow/ppe_top/final.odb)

``make REVISION=final check-places``: ``PASS  same places: 5 partitions
at the same places and orientations`` (against ppe_top-route-9).
Picture (the finished database): ppe_top-final-eco-5.png.

4. Scan flush
-------------

``make REVISION=final check-scan-final`` (``scripts/scan/scan.sh ppe_top
--full --stage final``) on the finished netlists of this run, the final
tile (ppe_tile-final-route-4) and the solver (ppe_solver-route-6), 616 s:
every one of the 88 chains shifted its pattern with no error (12 top
chains of 280 to 283 flops, 64 tile chains of 328 to 333, 12 solver
chains of 234 to 235), the scan
enable reached 27,596 scan enable pins with none lagging, and every flop
is on a chain (3,393 in the top, 5,323 in each tile): ``SCAN PASS
(ppe_top)``.

5. Sign-off
-----------

``signoff run signoff/ppe_top_final.toml --out
build/final/signoff/ppe_top --record -j 8`` on the finished database of
17:41, from 17:50 to 18:36, ended ``SIGNOFF FAIL ppe_top_final (not
signed off): 29 passed; failed: routing``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 612 s
         fail shorts: 4 shorts: VDD to the obstruction of u_tile0 on M5 at 17.472 242.542 um,
         VDD to the obstruction of u_tile1 on M5 at 168.672 242.542 um, (u_tile2, u_tile3 likewise)

The shorts are the M5 landing pieces of the grid's via stacks from the
last VDD M8 strap, which crosses the tiles' north edge (floorplan
document, section 6.1): each piece spans y 242.411 to 242.739 um, and the
tiles' outline ends at 242.688 um. The final tile's abstract obstructs M5
up to 168.449 um of its 168.480 um height (the base tile's up to
168.107 um), so each tile's obstruction ends at 242.657 um and overlaps
the pieces; one short is reported for each tile. The final tile's own
M5 wires near that edge stand 1.08 um or more from the nearest piece (read
from its sign-off's routed nets), so the overlap is with the abstract's
box, not with a wire; the pieces join nothing but their stacks.

The final stage of the final top now first runs ``flow/lib/grid_trim.tcl``
(Makefile ``GRID_TRIM_LEVELS``, final revision only), which removes each
grid shape whose metal meets a block instance's obstruction on its layer
and is not on a pin of its own net, and stops (FLW-1030) where such a
shape is longer than 1 um. A first version that did not spare the pins
would have removed 5,913 shapes, the stacks onto the tiles' own M5 supply
pins among them; it was run on a copy only. On the hold stage's database
the script removed 49 M5 pieces and their 49 V5 stacks (``FLW-1032
grid_trim: 98 grid shapes removed``); run again on its own output it
removed none; on the base top's hold stage database of ppe_top-route-9 it
removes none. With a 5.7 um M5 piece of VDD added into ``u_tile0``
(``tests/cases/checks/grid_trim/strap_into_tile.tcl``) it stopped:

.. code-block:: text

   [ERROR FLW-1030] grid_trim: VDD M5 17412 237000 17532 242739 meets the obstruction of u_tile0
   and is longer than 1 um: a strap, not a via's landing piece

``make REVISION=final THREADS=8 handoff-ppe_top`` then ran the final stage
and the hand-off views again (18:52 to 18:59); the hold stage and
earlier stages were not run again. A routing-only sign-off run on it
(``--only routing``, its own folder) passed, and the whole run, from 19:05
to 19:50 (45 min, the DRC check 2,684 s of it):

.. code-block:: text

   PASS  slack        36 of 36: setup +25.7 ps at SS, +131.8 ps at TT, +172.6 ps at FF;
                      hold +25.0 ps at SS, +14.5 ps at TT, +8.1 ps at FF (both modes)
   PASS  routing      6 of 6
   PASS  clocks       port register skew 35.1 ps at SS (at most 50), clock slew 32.2 ps
   PASS  electrical   no slew miss (worst 319.5 ps at SS against 320)
   PASS  ir           VDD 1.59%, VSS 1.66% (11.6 mV)
   PASS  power        234.5 mW with the partitions' own runs
   PASS  frozen       ports, pins, pin order and outline unchanged; 50 cells added, 1 removed,
                      6 resized, 16 moved, 118 nets routed again against ppe_top-route-9
   PASS  coverage     lines 99.2%, branches 98.2%
   PASS  mutants      30 of 30, and 19 of 20 control mutants
   PASS  lvs, drc, equiv, rtl, gatesim, bench, macros, levels, goals and the rest
   SIGNOFF PASS ppe_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv`` (setup +25.7 ps, hold +8.1 ps,
234.5 mW, 11,685 synthesized cells). The hand-off package of the final
revision was written from it (``make REVISION=final handoff-collect``,
``runs/handoff-final.txt``).

6. Flat timing
--------------

``scripts/flat/flat_timing.sh --out build/final/checks/flat`` on the
sign-off folders of this run, the final tile (ppe_tile-final-route-4) and
the solver (ppe_solver-route-6), six sessions from 19:55 to 20:10:

.. code-block:: text

   func SS   PASS  setup  WNS 0.7 ps;    PASS  hold  WNS 25.0 ps
   shift SS  PASS  setup  WNS 4075.7 ps; PASS  hold  WNS 25.0 ps
   func FF   PASS  setup  WNS 172.6 ps;  PASS  hold  WNS 8.1 ps
   shift FF  PASS  setup  WNS 4222.6 ps; PASS  hold  WNS 8.1 ps
   func TT   PASS  setup  WNS 131.7 ps;  PASS  hold  WNS 14.5 ps
   shift TT  PASS  setup  WNS 4181.7 ps; PASS  hold  WNS 14.5 ps
   FLAT PASS (clocks propagated, reports in build/final/checks/flat)

The worst setup path lies inside each tile (``u_fft_datapath/half_imag[3]``
to ``u_half/real_high[22]``, +0.7 ps, as in the final tile's own run).
