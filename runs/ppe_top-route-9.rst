.. ===========================================================================
.. ppe_top-route-9.rst  Base top with the framing key's fixed code
.. ===========================================================================

ppe_top-route-9: base top from synthesis with the fixed framing code
====================================================================

The ring stop's framing key took a code of the node ID, so a reset that
changed ``cfg_node_id`` cleared the ring framing. From ``31e62ec`` on the
key holds the fixed code 0xC3A5, in a module of its own
(``ppe_framing_key``) that takes the code through a port so that
synthesis keeps its 16 flops. ``make THREADS=8 handoff-ppe_top``, started
at 10:47 on the RTL of ``31e62ec``, built the base top again from
synthesis in the build folder of ppe_top-route-8, with the flow of that
run, on the hand-off views of the base tile and solver
(ppe_tile-route-7, ppe_solver-route-6). The two sign-off runs of the
partitions and the final tile's sign-off ran beside its first three
stages, and the final top's ECO (ppe_top-final-eco-5) beside its hold
stage.

1. Stages
---------

==============================================  ==========================
Stage                                           This run
==============================================  ==========================
Synthesis                                       the 16 key flops kept as
                                                ``u_ring_stop/u_framing_key/key[0..15]``
Synthesis to global route, time                 14 min
Hold buffers of the clock tree stage            3,341 and 9
Global route stage                              no overflow; repair to
                                                +0.4 ps, then the stage's
                                                report read -41.2 ps of
                                                setup after the
                                                incremental route
                                                (ppe_top-route-8: +4.9 ps)
Detailed route (8 threads), violations by       6,662, 717, 400, 14, 7, 6,
pass                                            6, 0; 51 min, 18.2 GB,
                                                beside two sign-off runs
==============================================  ==========================

2. ECO
------

=====  ==============================================  ======================
Pass   Repair                                          Route
=====  ==============================================  ======================
1      read hold -4.0 ps and setup +28.0 ps on the     746 nets, 2,156, 73,
       detailed route; 11 repeaters on planned         56, 2, 1, 1, 0
       segments, 2 port balance steps (spread 37.9 to  violations (36 min)
       27.6 ps), 319 new or resized cells; +7.5 ps on
       global-route parasitics
2      read hold -5.8 ps on the extracted route; 62    126 nets; two sessions
       new or resized cells; +8.0 ps on global-route   stopped on DRT-1231 at
       parasitics                                      the scan input pins of
                                                       ``u_ring_stop/u_profile_buffer/words[0][212]``
                                                       and ``words[0][608]``,
                                                       whose nets the next
                                                       session routed again;
                                                       the third ended 46, 11,
                                                       11, 5, 0 (three
                                                       sessions, 1 h 44 min)
3-5    +6.8 ps, swaps only, no cell                    none
=====  ==============================================  ======================

The port reference register was ``u_ring_stop/u_request_engine/g_buffer_word[11].stored_word[7]``
in the first pass and ``u_ring_stop/u_input_buffer/second_data[15]`` in
the later ones.

3. Hold stage
-------------

The fast corner's session chose
``u_ring_stop/u_request_engine/g_buffer_word[10].stored_word[23]`` as
the port reference register. Its first pass read +5.8 ps of hold against
the 8 ps margin, made 17 new or resized cells (+8.1 ps on global-route
parasitics) and routed 34 nets to no violation (14, 0 by pass); its
second pass read +8.1 ps and changed nothing. The stage's check in both
corners read setup +32.6 ps and hold +8.1 ps. The stage ended at 15:22,
the final stage at 15:26 and the hand-off views at 15:27: 4 h 40 min
from synthesis, of which the ECO took 2 h 40 min.

4. Targets
----------

``scripts/targets/targets.sh ppe_top --odb build/flow/ppe_top/final.odb``:

.. code-block:: text

   PASS  utilization     7.3% (2 to 30), 2979.8 um2 of cells over 40941.2 um2
   PASS  slvt-share      14.3% (at most 32.0%), 2730 of 19142 placed cells
   PASS  channels        9 channels, partitions 10.96 11.00 um (10.0 to 12.0), others below 3.0 or from 10.0 um
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 280 to 283 flops (at most 350), 3393 of 3393 scan flops
   PASS  tap-latency     178 tap_out bits, 0 not from their tap_in bit over 3 registers
   TARGETS PASS (ppe_top, build/flow/ppe_top/final.odb)

The finished netlist holds the 16 key flops
(``u_ring_stop/u_framing_key/key[0..15]``). Picture (the finished
database): ppe_top-route-9.png.

5. Scan flush and four-state check
----------------------------------

``scripts/scan/scan.sh ppe_top --full --stage final --flow build/flow``
on the finished netlists of this run, the base tile and the solver: every
one of the 88 chains shifted its pattern with no error, the scan enable
reached 25,744 scan enable pins with none lagging, and every flop is on
a chain (3,393 in the top, 4,876 in each tile): ``SCAN PASS (ppe_top)``.
``make check-fourstate`` on the RTL of ``31e62ec``: ``FOURSTATE PASS
(rtl)``.

6. Sign-off
-----------

``signoff run signoff/ppe_top.toml --out build/signoff/ppe_top --record
-j 8`` on the finished database, from 15:26 to 16:17 (51 min, the DRC
check 2,996 s of it), beside the final top's ECO:

.. code-block:: text

   PASS  slack        36 of 36: setup +25.7 ps at SS, +131.8 ps at TT, +172.7 ps at FF; hold +25.0 ps at SS, +14.5 ps at TT, +8.1 ps at FF (both modes)
   PASS  clocks       port register skew 35.1 ps (at most 50), clock slew 32.2 ps
   PASS  ir           1.66% (11.6 mV)
   PASS  power        233.0 mW with the partitions' own runs
   PASS  lvs, drc, routing, electrical, equiv, rtl, gatesim, bench, coverage, mutants, levels, goals and the rest
   SIGNOFF PASS ppe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv`` (setup +25.7 ps, hold +8.1 ps,
233.0 mW, 11,685 synthesized cells).

7. Flat timing
--------------

``scripts/flat/flat_timing.sh`` on the sign-off folders of this run, the
base tile (ppe_tile-route-7) and the solver (ppe_solver-route-6), six
sessions from 16:17 to 16:29:

.. code-block:: text

   func SS   PASS  setup  WNS 0.4 ps;    PASS  hold  WNS 25.0 ps
   shift SS  PASS  setup  WNS 4075.7 ps; PASS  hold  WNS 25.0 ps
   func FF   PASS  setup  WNS 172.7 ps;  PASS  hold  WNS 3.5 ps
   shift FF  PASS  setup  WNS 4222.7 ps; PASS  hold  WNS 3.5 ps
   func TT   PASS  setup  WNS 131.8 ps;  PASS  hold  WNS 14.5 ps
   shift TT  PASS  setup  WNS 4181.8 ps; PASS  hold  WNS 14.5 ps
   FLAT PASS (clocks propagated, reports in build/checks/flat)

The hold miss of 0.4 ps inside two tiles that ppe_top-eco-2 read flat is
gone.
