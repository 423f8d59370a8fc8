.. ===========================================================================
.. integration.rst  Notes for integrating the estimator into the DSP
.. ===========================================================================

======================================
Cavansite-PPE integration notes
======================================

1. Placement in the DSP
=======================

The estimator is delivered as one hard macro, ``ppe_top``, with the step
tiles and the solver already placed inside it. Its tap ports abut the CD
compensator on the west edge and the east neighbour on the east edge. The
tap input and output delays of 400 ps assume that both neighbours drive
and receive from a flop within a few micrometres of the pins. The
management ring stop is far from the block, so the ring ports are budgeted
at 550 ps on each side, and every ring port is driven by or captured in a
flop inside the block.

2. Clock and reset
==================

The block has one clock pin, ``clk``, which carries the 1.0 GHz functional
clock and, in scan shift, the 100 MHz scan clock. ``rst_n`` is synchronous
and must be held low for at least 32 cycles after power-up (a full reset)
and for at least 8 cycles for any later reset (a short reset). Its effect,
including what the ring stop keeps through a short reset, is specified in
the Cavansite-PPE interface specification, section 6. The tap forwarding
registers have no reset, so the east neighbour sees an unbroken stream
while the estimator is in reset.

3. Straps
=========

``cfg_node_id`` must be tied to the node ID of this estimator on the
management ring and must not change while ``rst_n`` is high. The tile
index straps are tied inside the block.

4. Scan
=======

``scan_en`` selects the shift path of every scan flop and must be low in
functional mode. The 88 chains and their mapping to the top, the tiles and
the solver are given in the interface specification, section 7. Each chain
holds at most 350 flops in the base revision.

5. Power
========

The block's supplies are on the M8 and M9 mesh. The static drop budget of
2.5% at the top assumes feed points at 16 um bump pads spaced 50 um for
each rail, as given by the bump map of the DSP. The partitions' own 0.5%
adds to it.
