.. ===========================================================================
.. ppe_tile-final-route-3.rst  Final tile with the step 0 mend, no cloning
.. ===========================================================================

ppe_tile-final-route-3: final tile, global route repair without cloning
=======================================================================

The final tile's global route stage stopped twice on the engine fault
DRT-9419 in its repair's gate cloning (ppe_tile-final-route-2). From
``37bd738`` on, the final revision's tile runs that stage with
``SKIP_GATE_CLONING=1`` (``GRT_SWITCH_ppe_tile`` in the Makefile, part of
the stage's key; the base levels have none, so their keys did not
change). ``make REVISION=final THREADS=8 handoff-ppe_tile`` restarted at
the global route stage from the clock tree database of
ppe_tile-final-route-2.

1. Stages
---------

=============================================  ==========================
Stage                                          This run
=============================================  ==========================
Global route stage (8 threads), time           20 min 15 s
Global route stage, worst setup after repair   -71.0 ps (as the scratch
                                               trial of
                                               ppe_tile-final-route-2)
Detailed route, first attempt (8 threads)      killed by the kernel's
                                               out-of-memory killer after
                                               1 h 7 min, 28.2 GB, beside
                                               the base top's ECO route
                                               (15 GB)
Detailed route (6 threads), violations by      22,973, 5,248, 4,969, 235,
pass                                           22, 11, 9, 9, 0
Detailed route (6 threads), time and memory    1 h 30 min 50 s, 27.6 GB
=============================================  ==========================

The second detailed route ran with ``make REVISION=final THREADS=6
handoff-ppe_tile`` at the same commit; a detailed route's result depends
on its thread count, so this run's database is that of 6 threads.

2. ECO
------

The ECO's first pass read the routed database at -116.7 ps of setup
(total -2,200.1 ps) and +1.7 ps of hold. Threshold-voltage swaps (162
cells, 133 of them flops) left -104.4 ps, so the pass took the placed
and routed edits: 24 skew buffers on early-clocked capture flops of the
row update and the FFT's half unit, 37 hold buffers and resizing, 501
new or resized cells, -79.9 ps on global-route parasitics, 1,212 nets to
route again. The worst endpoint stays
``u_row_update/row_write_data[44]``, behind the 21-load net
``u_row_update/net1868`` of ppe_tile-final-route-2, which the skew step
left without a buffer (its log line: setup -79.9 ps, launched paths
554.8 ps, hold 80.3 ps; why the step took none there was not read out). The tile's ECO
resizes on setup but does not buffer (``eco_setup_buffering`` 0), so
such a net is not split there.

The route of the edits ended with no violation (4,626, 498, 393, 26, 15,
15, 0 by pass, about an hour at 6 threads beside the base top's hold
stage). The second pass read the route extracted at -78.6 ps of setup
(total -186.8 ps) and +1.9 ps of hold. The make was stopped in that
pass's repair, to give the cores to the base top's sign-off: with
resizing alone the ECO cannot split the slow net, and the pass would not
have reached zero.

3. Not run or not checked
-------------------------

The final tile did not reach sign-off in this run; its setup miss is
listed in signoff/pending. Splitting the slow net's loads before global
route, in a pre-route script of the final revision alone, was not tried.
