.. ===========================================================================
.. ppe_tile-final-route-4.rst  Final tile, resistance-aware global route
.. ===========================================================================

ppe_tile-final-route-4: final tile with layers assigned by resistance
=====================================================================

In ppe_tile-final-route-3 the worst path ran through the 21-load net
``u_row_update/net1868``, whose loads saw 150 ps of wire on the low
layers, and the tile read -116.7 ps of setup after its detailed route.
From ``dfb02cc`` on, the final revision's global route stage also passes
``-resistance_aware`` to the global router (``ENABLE_RESISTANCE_AWARE=1``
in ``GRT_SWITCH_ppe_tile``, part of that stage's key; the base levels
have no switch). Trial sessions outside make, on clock tree databases of
the same build, had read the global-route parasitics before repair with
and without it:

=========================  ============================  =================
Clock tree database        Without: worst / total (ps)   With (ps)
=========================  ============================  =================
Base tile                  -48.8 / -8,778                -44.4 / -3,039
Solver                     -48.9 / -1,512                -33.7 / -1,007
=========================  ============================  =================

``make REVISION=final THREADS=6 handoff-ppe_tile`` ran at ``dfb02cc`` in
a new build folder, on the base tile rebuilt byte for byte in the same
folder (ppe_tile-route-7), beside the base top's build at 8 threads.

1. Stages
---------

Synthesis, the incremental placement from the base tile and the clock
tree gave the figures of ppe_tile-final-route-2 (38,964 cells spread,
28,162 at their base place, 3,167 hold buffers).

=============================================  ==========================
Stage                                          This run
=============================================  ==========================
Global route stage (6 threads), time           27 min 46 s
Worst setup when the stage's repair starts     -112.8 ps at
                                               ``u_row_update/correlation[4][45]``
                                               (ppe_tile-final-route-2:
                                               -292.5 ps)
Worst setup after the repair                   -35.2 ps at
                                               ``u_fft_datapath/u_unit_x/real_low[25]``,
                                               total -959.2 ps
                                               (ppe_tile-final-route-3:
                                               -71.0 ps)
=============================================  ==========================

The first detailed route of this run was killed by the kernel's
out-of-memory killer 30 minutes in (23.6 GB, at the router's third
iteration), when a CI run started beside it and the base top's ECO
route (16 GB); the make was started again at the same commit and thread
count and reran the detailed route from the global route database.

=============================================  ==========================
Stage                                          This run
=============================================  ==========================
Detailed route (6 threads), violations by      20,807, 5,253, 4,491, 300,
pass                                           39, 13, 13, 1, 1, 0
Detailed route, time and memory                1 h 1 min, 27.0 GB
=============================================  ==========================

2. ECO
------

The ECO's first pass read the routed database at -14.3 ps of setup
(ppe_tile-final-route-3: -116.7 ps). Threshold-voltage swaps (15 cells,
4 of them flops, hold 4.6 ps) left -3.3 ps, so the pass took the placed
and routed edits: 2 skew buffers on early-clocked capture flops and 193
new or resized cells in all, +0.9 ps on global-route parasitics, 461
nets to route again.

The route of the edits stopped once on pin access (``DRT-1231`` at the
scan enable pin of ``u_registers/read_data[10]``); the ECO listed that
net for a fresh session, as it is written to, and the second session
routed 462 nets to no violation (1,559, 253, 224, 2, 2, 0 by pass). The
second pass read the extracted route at -1.1 ps, swapped 2 flops to SLVT
and ended at +0.7 ps with hold at +10.1 ps; the third made no edit.

3. Targets
----------

``scripts/targets/targets.sh ppe_tile --odb build/final/flow/ppe_tile/final.odb
--revision final``:

.. code-block:: text

   PASS  utilization     53.3% (50 to 54), 9925.3 um2 of cells over 18613.7 um2
   PASS  slvt-share      28.8% (at most 32.0%), 22702 of 78754 placed cells
   PASS  pin-sides       434 pins, 0 off their side
   PASS  scan-chains     16 chains of 328 to 333 flops (at most 350), 5323 of 5323 scan flops
   TARGETS PASS (ppe_tile, build/final/flow/ppe_tile/final.odb)

4. Sign-off
-----------

``signoff run signoff/ppe_tile_final.toml --record -j 6`` started on the
finished database at 09:25 and ended ``SIGNOFF FAIL ppe_tile_final (not
signed off): 28 passed; failed: routing`` (slack, lvs, drc, equiv,
gatesim and frozen among the passed). The routing check's rule session
ended with an error, not a finding: its openroad was killed (exit -9) in
one window (``tile17``), while the base top's sign-off ran its DRC
beside it. The check must run again with the memory free.

The run wrote its figures to ``runs/signoff.csv`` although it failed:
setup +0.7 ps, hold +10.1 ps, 48.9 mW, 70,945 synthesized cells. They
stand there as this run's figures, not as a signed-off result.

A second run, ``signoff run signoff/ppe_tile_final.toml --out
build/final/signoff/ppe_tile --record -j 6``, on the same finished
database in the same build folder, with the testbench and top RTL of
``31e62ec`` (the framing key's fixed code and its test; the tile's bench
is the top testbench), ran with the memory free but for the base top's
detailed route (34.4 GB used at its peak) and ended in 26 minutes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  rtl          7 of 7 items passed, 1586 s
   PASS  mutants      2 of 2 items passed, 1608 s
   SIGNOFF PASS ppe_tile_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are those of the failed run, to the
last digit (setup +0.7 ps, hold +10.1 ps, 48.9 mW, 70,945 synthesized
cells), and are now a signed-off result.
