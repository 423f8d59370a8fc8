.. ===========================================================================
.. ppe_top-route-7.rst  Base top with the mended RTL, from synthesis
.. ===========================================================================

ppe_top-route-7: base top with the mended ring stop and sequencer
=================================================================

The ring stop's framing key and the sequencer's held-block marks
(commit ``020dba4``) change the top's netlist, so the base top was built
again from synthesis by ``make THREADS=8 handoff-ppe_top`` at ``1c1f5ae``,
on the hand-off views of the base tile and solver rebuilt byte for byte
in the same empty build folder (ppe_tile-route-7, ppe_solver-route-6),
with two flow changes: each partition's clock pin is driven from a buffer
on the trunk's spine beside it (``b7c16ed``), and the ECO runs five passes
(``1c1f5ae``). Picture (routed database, before the ECO):
ppe_top-route-7.png. The ECO, final stage and hand-off views ran in the
same make.

1. Netlist
----------

The top has 3,393 flops, 14 fewer than before: the 32-flop reset history
is gone, and the framing key (16) and the two buffer marks are new. The
16 key flops survive synthesis as ``framing_key[0..15]`` (a first form
of the key, loaded with a constant, was folded into that constant by
Yosys, found in a scratch synthesis).

2. Stages
---------

The stages are given in the following table (setup and hold at the slow
and fast corners as each stage reports them; the ECO's on its own
extraction).

=========================================  ===============  ==============
Stage                                      ppe_top-route-6  This run
=========================================  ===============  ==============
Clock tree, setup / hold (ps)              +0.6 / +4.9      -18.2 / +5.0
Hold buffers of the clock tree stage       3,577            3,392
Global route: gcells over                  0                0
Global route stage, setup / hold (ps)      -54.3 / -8.6     +4.9 / +2.0
Global route stage, slew misses            111              121
Detailed route, violations by pass         7,598, 1,036,    6,610, 675,
                                           623, 28, 7, 6,   425, 10, 4,
                                           6, 0             4, 0
Detailed route, time (8 threads)           1 h 2 min        1 h 8 min
Extracted route, worst slack (ps)          -47.6            -4.0 (hold;
                                                            setup +28.0)
=========================================  ===============  ==============

After the clock tree every partition's clock pin has its driver 6.1 to
6.2 um away with one load on the net (``trunk_s*_b0``, BUFx12), where the
drivers of ppe_top-eco-2 stood 10 to 60 um away in the band. The worst
setup paths after the clock tree were the ring input ``cfg_in_tvalid``
into the stop's input buffer, through a hold buffer on the port (-26.8 ps
in a session on the clock tree database), the path that also bound
ppe_top-eco-2 at sign-off (+1.4 ps).

3. ECO
------

The first pass read the routed database at +28.0 ps of setup and -4.0 ps
of hold, with three slew misses of at most 0.3 ps. It placed 8 repeaters
on planned segments (tap and block bus banks of 138 to 149 um), no
partition skew buffer, three port balance steps (port register spread
33.3 to 23.1 ps) and 7 hold buffers, and ended at +26.7 ps and +8.0 ps
on global-route parasitics for the 526 nets it routed again. Their route
ended with no violation (1,935 after its first pass). Passes 2 to 5 read
the route extracted at +26.2 ps of setup and +4.1 ps of hold and made
no edit:

.. code-block:: text

   [INFO FLW-0991] eco: worst slack before repair 4.1 ps
   [INFO FLW-0993] eco: swaps only, 0 cells; worst slack after repair 4.1 ps, on the routed parasitics

The final stage wrote the GDS, and the hand-off stage the views of every
corner (``make`` ended without error).

4. Targets
----------

``scripts/targets/targets.sh ppe_top`` on the finished database:

.. code-block:: text

   PASS  utilization     7.2% (2 to 30), 2947.5 um2 of cells over 40941.2 um2
   PASS  slvt-share      14.2% (at most 32.0%), 2669 of 18835 placed cells
   PASS  channels        9 channels, partitions 10.96 11.00 um (10.0 to 12.0), others below 3.0 or from 10.0 um
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 280 to 283 flops (at most 350), 3393 of 3393 scan flops
   PASS  tap-latency     178 tap_out bits, 0 not from their tap_in bit over 3 registers
   TARGETS PASS (ppe_top, build/flow/ppe_top/final.odb)

5. Timing at sign-off
---------------------

``signoff run signoff/ppe_top.toml --only slack,electrical,clocks -j 8``
on the finished database (a partial run, in a scratch folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=0.032382 hold_slack_ns=-0.006391
   slack hold/func/FF  -0.006391 ns, scan_in[0] to u_tap_west_stage/beat_data_out[0]$_DFF_P_/SI; 48 of 8549 endpoints miss
   slack hold/shift/FF -0.006391 ns, the same path

Setup passes by 32.4 ps, and hold misses by 6.4 ps at FF on 48 scan
input paths, where the ECO's own timing read +4.1 ps. The ECO times the
ports against the reference register that the clock tree stage chose,
while sign-off chooses it again on the finished layout; the final top's
ECO already takes the reference again in each pass (floorplan document,
section 9.1), and the base top's does not. This is the next change for
the base top.

The scan flush across the hierarchy on the finished netlists
(``scripts/scan/scan.sh ppe_top --full --stage final``) passes: 88
chains, 3,393 top flops, 2,819 in the solver and 4,876 in each tile, all
on their chains (SCAN PASS).

6. Not run or not checked
-------------------------

The other sign-off checks were not run on this database, so it has no
signed-off figures, and flat timing was not run on it. The final top, which starts
from this run's ECO database, was not started.
