.. ===========================================================================
.. ppe_top-route-8.rst  Base top built again in a new build folder
.. ===========================================================================

ppe_top-route-8: base top from synthesis on a second new machine
================================================================

The machine that held ppe_top-eco-3 was replaced and its build folder
lost before that top's sign-off ended. ``make THREADS=8 handoff-ppe_top``
at ``50d2485`` built the base top again from synthesis, with the flow of
ppe_top-eco-3 (the reference register taken again in each ECO pass, the
hold stage after the ECO), on the hand-off views of the base tile and
solver rebuilt byte for byte in the same empty build folder
(ppe_tile-route-7, ppe_solver-route-6), beside the final tile's build at
6 threads.

1. Stages
---------

Every stage up to the ECO's first route gave the figures of
ppe_top-route-7 and ppe_top-eco-3:

=============================================  ==========================
Stage                                          This run
=============================================  ==========================
Synthesis to global route, time                16 min
Hold buffers of the clock tree stage           3,392
Global route stage, setup after repair         +4.9 ps, no gcell over
Detailed route (8 threads), violations by      6,610 after pass 0, none
pass                                           at the end, 54 min
ECO pass 1, reference register                 ``u_replay/blk_data[44]``
                                               (the clock tree stage had
                                               kept
                                               ``u_tap_west_stage/beat_data_out[49]``)
ECO pass 1, before and after repair            -4.0 ps (hold) and +3.2 ps
                                               on global-route parasitics
ECO pass 1, edits                              88 planned drivers to SLVT,
                                               8 repeaters on planned
                                               segments, 3 port balance
                                               steps (spread 33.3 to
                                               23.1 ps), 421 new or
                                               resized cells, 948 nets
ECO pass 1, route (8 threads), violations by   1,957, 100, 69, 1, 1, 0
pass
=============================================  ==========================

Passes 2 to 5 of the ECO read the route extracted at +1.9 ps of hold
and made no edit. The hold stage then gave the figures of ppe_top-eco-3:
its first pass chose ``u_ring_stop/u_request_engine/g_buffer_word[7].stored_word[22]``
as the fast corner's reference, read -1.1 ps, added 161 cells and ended
at +8.1 ps on global-route parasitics; their route ended with no
violation (48, 6, 3, 0 by pass); its second pass read -0.5 ps and made
3 cells.
The stage's check in both corners read a worst slack of +8.1 ps. The
routes of the hold stage took 40 min 25 s and 51 min 58 s, the first two
iterations of each over the whole die.

2. Targets
----------

``scripts/targets/targets.sh ppe_top --odb build/flow/ppe_top/final.odb``:

.. code-block:: text

   PASS  utilization     7.3% (2 to 30), 2974.8 um2 of cells over 40941.2 um2
   PASS  slvt-share      13.9% (at most 32.0%), 2669 of 19210 placed cells
   PASS  channels        9 channels, partitions 10.96 11.00 um (10.0 to 12.0), others below 3.0 or from 10.0 um
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 280 to 283 flops (at most 350), 3393 of 3393 scan flops
   PASS  tap-latency     178 tap_out bits, 0 not from their tap_in bit over 3 registers
   TARGETS PASS (ppe_top, build/flow/ppe_top/final.odb)

3. Sign-off
-----------

``signoff run signoff/ppe_top.toml --record -j 8`` started on the
finished database at 09:25 and had passed 29 checks when the session
ended (slack 36 of 36 items, electrical, clocks, lvs, mutants, coverage,
ir, routing among them), with its DRC check still running; the run was
stopped with the session and is not a sign-off result. Flat timing and
the scan flush across the hierarchy were not run on this top.
