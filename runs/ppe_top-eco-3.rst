.. ===========================================================================
.. ppe_top-eco-3.rst  Base top: ECO with the reference taken again, hold stage
.. ===========================================================================

ppe_top-eco-3: base top, port reference per pass and a fast-corner hold stage
=============================================================================

The base top of ppe_top-route-7 missed hold at FF by 6.4 ps at sign-off on
48 scan input paths that its ECO read at +4.1 ps, because its ECO timed
the ports against the reference register that the clock tree stage had
chosen. From ``37bd738`` on, the top's ECO takes the reference again in
each pass in both revisions (``ECO_REFERENCE_LEVELS``), as the final
top's did, and so also reads the top's repair settings
(``flow/ppe_top/eco_carry.tcl``: 33 ps of hold uncertainty at the four
tile clock pins). ``make THREADS=6 handoff-ppe_top`` reran the ECO from
the routed database of ppe_top-route-7 (unchanged), beside the final
tile's detailed route at 6 and 8 threads.

1. ECO
------

The first pass read the routed database at +28.0 ps of setup and -4.0 ps
of hold with the clock tree stage's constraints. The reference step then
chose ``u_replay/blk_data[44]`` (the clock tree stage had kept
``u_tap_west_stage/beat_data_out[49]``). The repair swapped 88 planned
drivers to BUFx4 SLVT for slew, placed 8 repeaters on planned segments,
made 3 port balance steps (port register spread 33.3 to 23.1 ps) and 72
hold buffers, 421 new or resized cells, and ended at +3.2 ps and +8.0 ps
on global-route parasitics. The route of its 948 nets ended with no
violation (1,957, 100, 69, 1, 1, 0 by pass; 1 h 22 min at 6 threads
beside the final tile's route). Passes 2 to 5 read the route extracted
at +11.2 ps of setup and +1.9 ps of hold, made no edit, and so left hold
below the ECO's 8 ps margin: the top's ECO takes placed and routed edits
only where a corner misses.

2. First sign-off attempt
-------------------------

``signoff run signoff/ppe_top.toml --record -j 8`` on that database
failed on hold alone among the checks that finished (it was stopped
after its bench check, to give the memory to the layout runs):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 88 s
         fail hold/func/FF: -0.001107 ns (at least 0), tap_in_data[78] to u_tap_west_stage/beat_data_out[78]$_DFF_P_/D; 8 of 8549 endpoints miss, by 0.002998 ns in all
         fail hold/shift/FF: -0.001107 ns (at least 0), the same path

Its effective constraints count the port delays from
``u_replay/blk_data[44]`` at SS, ``u_replay/blk_data[88]`` at TT and
``u_ring_stop/u_request_engine/g_buffer_word[7].stored_word[22]`` at FF:
sign-off chooses the register in each corner's session, while the ECO's
session with both corners chose the slow corner's for both.

3. Hold stage
-------------

The new hold stage (``make hold-ppe_top``, ``flow/lib/eco_hold.tcl``,
``ebaa52a``) extracts the ECO's database in a session with the fast
corner alone, reads the constraints there and repairs hold to 8 ps. Its
first pass chose the same FF register as sign-off and read the same
-1.1 ps:

.. code-block:: text

   [INFO FLW-0961] eco_hold: port delays of clk count from u_ring_stop/u_request_engine/g_buffer_word[7].stored_word[22]$_DFF_P_/CLK at the fast corner
   [INFO FLW-0962] eco_hold: worst hold -1.1 ps at the fast corner, margin 8 ps

=============================================  ==========================
Step                                           Figure
=============================================  ==========================
Pass 1: hold buffers, hold after repair        161, +8.1 ps on
                                               global-route parasitics
Pass 1: route of 322 nets, violations by pass  48, 6, 3, 0 (63 min)
Pass 2: extracted hold at the fast corner      -0.5 ps (``tap_in_data[63]``)
Pass 2: cells, hold after repair               3, +8.0 ps
Pass 2: route of 6 nets, violations by pass    1, 0 (71 min)
Both corners after the stage (flow's timing)   setup +11.1 ps, hold +8.1 ps
=============================================  ==========================

Each pass of the top's detailed router takes about 30 minutes at 8
threads however few nets it routes. The final stage and the hand-off
views ran after it in ``make THREADS=8 handoff-ppe_top``.

4. Second sign-off run, cut off
-------------------------------

``make THREADS=8 handoff-ppe_top`` wrote the final stage's GDS and the
hand-off views after the hold stage, and the targets script
(``scripts/targets/targets.sh ppe_top``) passed on the finished
database: TARGETS PASS, SLVT 13.9% (2,669 of 19,210 cells), 12 chains of
280 to 283 flops, all 3,393 flops on a chain, tap latency 3 registers.

``signoff run signoff/ppe_top.toml --record -j 8`` then ran on it. Every
check that had reported when the machine was shut down passed: size,
structure, design, equiv, parasitics, electrical, slack (36 of 36 items,
setup and hold at every corner of both modes), corners, placement,
crossings, power, exceptions, clocks, constrained, sdc, grid, bench,
coverage, macros, gatesim, routing, ir and rtl. The checks drc, lvs and
mutants had not reported. Flat timing across the hierarchy
(``scripts/flat/flat_timing.sh``) ran beside it and had passed at SS
(setup +0.4 ps, hold +25.6 ps) and FF (setup +167.6 ps, hold +3.5 ps) in
both modes, with the typical corner not finished; the scan flush across
the hierarchy on the new final netlist had not ended.

The machine was shut down during these runs and replaced; its build
folder, with every database of this run, was lost, and the sign-off run
wrote no record. None of the figures in this section is a sign-off
result: the run did not end, and its report was not kept.

5. Not run or not checked
-------------------------

The base top of this run has no ``SIGNOFF PASS``. It is built again by
make from the committed files, with the same stages, in a new build
folder; that run is recorded on its own.
