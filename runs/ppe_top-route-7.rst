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
ppe_top-route-7.png.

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
on global-route parasitics for the 526 nets it routed again.

4. Not run or not checked
-------------------------

The session ended before the ECO's later passes, the final stage, the
hand-off views and sign-off of this run, so it has no signed-off figures,
and flat timing, the scan flush and the targets script were not run on
it. The final top, which starts from this run's ECO database, was not
started.
