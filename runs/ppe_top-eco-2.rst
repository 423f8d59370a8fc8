.. ===========================================================================
.. ppe_top-eco-2.rst  Top ECO: long free nets and repair chains
.. ===========================================================================

ppe_top-eco-2: two more ECO passes on the database of ppe_top-eco-1
===================================================================

The finished ECO database of ppe_top-eco-1 (``build/flow/ppe_top/eco.odb``)
went through two more ECO passes (time, repair and route sessions, the
make recipe's own engine commands at 6 threads for the repair and 6 and 8
for the routes, in a scratch work folder), with the ECO script of commit
``ba7b743``; the fourth pass ran a first form of it, which named long nets
only when they were over the slew limit. The result became the stage's
database, the stage's key was written for the new script, and
``make THREADS=8 handoff-ppe_top`` ran the final stage and the hand-off.
Picture (the finished database): ppe_top-eco-2.png.

A make from the floorplan on runs three passes on the route of
ppe_top-route-6 with this script, not the five recorded here (the first
with the script of ``1d86cad``, the second and third with that of
``0feb880``, the last two with this one), so it builds a database of its
own, which has not been run.

1. What ppe_top-eco-1 left open, and why
----------------------------------------

Sign-off read setup -12.5 ps at SS on 87 endpoints and ten slew misses
at SS, on five nets:

.. code-block:: text

   u_sequencer/wire7258/A     395.5 ps   tile_load_req[2], u_tile2's pin (310, 74) to the sequencer fence (227, 31)
   wire7245/A                 385.9 ps   u_capture/_043_, blocks_lost[29] (93, 54) to (203, 22)
   wire7256/A                 353.3 ps   tile3_rdata[18], u_tile3's pin to (399, 62)
   u_registers/wire7242/A     352.5 ps   blocks_lost[23], u_capture/_461_ (88, 49) to (212, 15)
   u_capture/_692_/C ...      352.4 ps   the four local loads of u_capture/_043_
   u_registers/wire7241/A     339.2 ps   blocks_lost[25], (95, 55) to (212, 18)

The worst setup path ran from ``u_capture/blocks_lost[23]`` through
``_461_``, 190 ps on the 30 fF wire to ``u_registers/wire7242``, then six
more repair buffers (``wire7076``, ``wire6595``, ``wire6594``,
``wire6291``, ``wire6290``, ``place2122``) that stand within 2 um of each
other at x 209 to 211 um and each drive 0.7 to 2.5 fF (77 ps together).
Each ECO pass had buffered the long net, and its buffer was legalized
into the fence at the far end, since the band and the channels take only
planned cells; the long wire stayed, and the next pass set another buffer
beside the last.

2. What changed
---------------

``flow/ppe_top/eco_routed.tcl`` (floorplan document, section 5.3), before
any repair of a pass that takes the edits:

- the nets that repair may change, that come within 10% of the slew limit
  at a load and that run 60 um or more are named while their extracted
  parasitics stand;
- a repair buffer (``wire``, ``place``, ``rebuffer`` or ``split``) that
  drives a single buffer within 10 um, on a path with less than 50 ps of
  setup slack, is taken out, and its load hangs on its input net. A first
  trial without the slack bound took out 441 such buffers all over the
  top, and its session stopped in the engine's slew repair (RSZ-3006) on a
  free net with a load on the new dont_touch repeater;
- each named net gets a BUFx4 halfway along its run, placed and fixed by
  script on a free site in the band, a channel or a fence (the same code
  as the planned segments' repeaters, now ``eco_repeater``), and both its
  halves become planned (dont_touch) nets.

The Makefile's key of the ECO stage now also takes ``flow/ppe_top/plan.tcl``,
which the ECO sources.

3. Passes
---------

Fourth pass (before: setup -12.5 ps, hold +7.4 ps, the ten slew misses
above on the ECO's own extraction, ``5_4_eco_time4.log``):

.. code-block:: text

   [INFO FLW-1015] eco: 5 nets miss the slew limit, so cells are placed and routed again
   [INFO FLW-1027] eco: 17 buffers of repair chains taken out
   [INFO FLW-1025] eco: repeater eco_free_rep_0 on blocks_lost\[23\] at 148.9, 32.7 um, 1 of 1 loads, run 155 um
   [INFO FLW-1025] eco: repeater eco_free_rep_1 on blocks_lost\[25\] at 151.5, 35.6 um, 1 of 3 loads, run 151 um
   [INFO FLW-1025] eco: repeater eco_free_rep_2 on tile3_rdata\[18\] at 489.0, 68.0 um, 1 of 1 loads, run 193 um
   [INFO FLW-1025] eco: repeater eco_free_rep_3 on tile_load_req\[2\] at 297.1, 64.8 um, 1 of 1 loads, run 184 um
   [INFO FLW-1025] eco: repeater eco_free_rep_4 on u_capture/_043_ at 148.5, 38.1 um, 1 of 5 loads, run 141 um
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   [INFO FLW-0992] eco: 16 nets to route again

The 17 buffers taken out were all in ``u_registers`` (the capture's
status bits ``blocks_lost`` into the local register read), among them
the six of the worst path. The route of the edits ended with no
violation (204, 1, 1, 0). Extracted, the pass read setup +6.9 ps and hold
+7.4 ps, with one slew miss: ``wire7264/A`` at 327.8 ps, one of the three
buffers that slew repair had put in the sequencer fence on
``u_capture/_038_`` (``blocks_lost[24]``, 149 um), a net that had been
within the limit at the pass's start. Long nets are therefore named from
10% below the limit on.

Fifth pass (``5_4_eco5.log``):

.. code-block:: text

   [INFO FLW-1015] eco: 1 nets miss the slew limit, so cells are placed and routed again
   [INFO FLW-1027] eco: 0 buffers of repair chains taken out
   [INFO FLW-1025] eco: repeater eco_free_rep_5 on u_capture/_002_ at 134.1, 41.0 um, 1 of 4 loads, run 96 um
   [INFO FLW-1025] eco: repeater eco_free_rep_6 on u_capture/_038_ at 152.2, 40.0 um, 1 of 2 loads, run 149 um
   [INFO FLW-0992] eco: 5 nets to route again

Route: 107, 3, 1, 0 violations. Extracted (``5_4_eco_time6.log``): setup
+6.9 ps, hold +7.4 ps, no slew miss at either corner.

4. Sign-off
-----------

``signoff run signoff/ppe_top.toml -j 7 --record`` (47 minutes, beside
the final top's ECO at 8 threads):

.. code-block:: text

   PASS  slack        36 of 36 items passed: setup +1.4 ps at SS (cfg_in_tvalid into u_ring_stop/u_input_buffer), +89.1 ps at TT, +137.7 ps at FF; hold +7.4 ps at FF
   PASS  electrical   13 of 13 items passed: no slew miss, worst reg_bankw1_32/A 318.2 ps at SS (at most 320)
   PASS  clocks       port register skew 34.8 ps at SS, 37.4 ps at TT, 40.0 ps at FF (at most 50); clock slew 39.6 ps
   PASS  ir           1.59 % on VDD, 1.73 % on VSS (at most 2.5)
   PASS  power        233.2 mW
   PASS  routing, drc (no marker), lvs, grid, levels, gatesim, equiv, rtl, bench, coverage, mutants, goals
   SIGNOFF PASS ppe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before (ppe_top-eco-1): setup -12.5 ps at SS on 87 endpoints, ten slew
misses (worst 395.5 ps), SIGNOFF OPEN with 27 checks passed. The worst
setup path is now the ring's input ``cfg_in_tvalid``, +1.4 ps at SS, and
the worst slew pin a planned bank input at 318.2 ps: both pass with
little to spare. The five worst paths of the sign-off's setup report at SS
all start at ``cfg_in_tvalid``; none of them is the capture's status path
that failed before.

5. Targets
----------

``make THREADS=2 check-targets-ppe_top`` on the finished database:

.. code-block:: text

   PASS  utilization     7.4% (2 to 30), 3037.1 um2 of cells over 40941.2 um2
   PASS  slvt-share      15.1% (at most 32.0%), 2958 of 19626 placed cells
   PASS  channels        9 channels, partitions 10.96 11.00 um (10.0 to 12.0), others below 3.0 or from 10.0 um
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 283 to 284 flops (at most 350), 3407 of 3407 scan flops
   PASS  tap-latency     178 tap_out bits, 0 not from their tap_in bit over 3 registers
   TARGETS PASS (ppe_top, build/flow/ppe_top/final.odb)

6. Release run, scan flush and flat timing
------------------------------------------

``signoff run signoff/ppe_top.toml --release -j 7 --out build/release/ppe_top``
(about 50 minutes), after the recorded run:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS ppe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``scripts/scan/scan.sh ppe_top --full --stage final`` (the finished
netlists of the top and the partitions, every chain flushed across the
hierarchy):

.. code-block:: text

   chain  87  length  234  inverted 0  compared  294  errors    0  ok
   scan enable reaches 25758 SE pins, 0 lagging
   ppe_top    scan flops  3407, on its chains  3407, flops without scan 0
   u_solver   scan flops  2819, on its chains  2819, flops without scan 0
   SCAN PASS (ppe_top)

``scripts/flat/flat_timing.sh`` on the sign-off folders of ppe_tile-route-7,
ppe_solver-route-6 and this run:

.. code-block:: text

   func SS   FAIL  setup  WNS -18.9 ps, TNS -1139.8 ps, 105 violating endpoints (cfg_in_tvalid -> u_ring_stop/u_input_buffer/out_data[52])
   func SS   PASS  hold   WNS 20.7 ps
   shift SS  PASS  setup 4031.1 ps, hold 20.7 ps
   func FF   PASS  setup  WNS 129.3 ps
   func FF   FAIL  hold   WNS -0.4 ps, 2 violating endpoints (u_tile3/u_fft_datapath/load_odd[57] -> u_tile3/u_fft_bank0/u_regfile/wdata_in[57]; u_tile0 the same at -0.1 ps)
   shift FF  FAIL  hold   WNS -0.4 ps, the same 2 endpoints
   FLAT FAIL (3 problems, clocks propagated)

The same items as on ppe_top-eco-1 (123 setup endpoints then). The setup
miss is the port reference: in the flat design the mode file's mean clock
arrival runs over all 25,732 register clock pins, and its reference pin
``u_tile1/local_word[2][14]`` arrives at 563.8 ps at SS, while the top's
own 3,407 registers arrive at 549.4 ps on average in the same run; the
top's sign-off, whose mean leaves the partitions out, reads +1.4 ps on
this path. The hold miss lies inside the tiles, where the tile's own run
keeps +2.7 ps. Neither was worked on in this run.
