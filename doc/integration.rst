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

Two revisions are delivered: the base revision and the final revision,
which adds the per-step dispersion and nonlinear weight tables to each
tile (Cavansite-PPE specification, late drop). Both have the same outline
(609.444 x 243.81 um), the same pins in the same places, and the same
partition outlines, places and orientations. A final-revision block
programmed as a base one gives the base profile bit for bit, because the
tables reset to the base values.

2. Pins and budgets
===================

The ports and their functions are listed in the Cavansite-PPE interface
specification, section 1. The budgets that the block is signed off with
are given in the following table, as a share of the period counted from
the mean clock arrival at the block's registers. The same budgets hold in
both revisions.

===================================  ======  ==============  ============  ==========
Ports                                Edge    Budget outside  Driver        Load (fF)
===================================  ======  ==============  ============  ==========
``tap_in_*``, ``tap_out_*``          west,   40%             BUFx2 (R)     4
                                     east
``cfg_in_*``, ``cfg_out_*``,         south   55%             BUFx2 (R)     8
``cfg_node_id``
``rst_n``                            south   55%             BUFx2 (R)
``scan_in``, ``scan_out``            south   20%             BUFx2 (R)     8
``clk``                              south   clock           BUFx4 (R)
===================================  ======  ==============  ============  ==========

The minimum input and output delays are 0 ps, so a neighbour must give
the hold margin of its own flop. The tap and ring keep their functional
shares in shift mode.

3. Clocks and modes
===================

The block has one clock pin. Its modes are given in the following table.
The constraints that the top's sign-off applied in each mode and corner
are part of the hand-off package (``ppe_top/constraints/ppe_top_MODE_CORNER.sdc``
for ``func`` and ``shift`` at SS, FF and TT). Each stands alone, with the
port budgets resolved against that corner's clock arrival, and gives times
in ns and capacitances in fF.

=========  ============  ==========  ===================
Mode       Clock         Period      Held
=========  ============  ==========  ===================
``func``   ``clk``       1.0 ns      ``scan_en`` = 0
``shift``  ``scan_clk``  10 ns       ``scan_en`` = 1
=========  ============  ==========  ===================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation, 30 ps of setup and 8 ps of hold uncertainty. The
partitions' clock pins are driven by the block's own trunk, so the DSP
sees only the ``clk`` pin.

4. Clock and reset
==================

``clk`` carries the 1.0 GHz functional clock and, in scan shift, the
100 MHz scan clock. ``rst_n`` is synchronous. At power-up it must be low
from the first clock edge and stay low for at least 8 cycles, and every
later reset must also last at least 8 cycles. A reset of the estimator
alone does not break the framing of the packets on the ring. A packet that
it was sending is closed by an ABORT word, which the receiving node
discards, the rest of a packet that it was receiving is dropped, and a
packet held whole in its ring stop is lost. These effects are specified in
the Cavansite-PPE interface specification, section 6. The tap forwarding
registers have no reset, so the east neighbour sees an unbroken stream
while the estimator is in reset.

5. Straps
=========

``cfg_node_id`` must be tied to the node ID of this estimator on the
management ring and must not change while ``rst_n`` is high. A change
during a reset keeps the ring framing as any later reset does (section 4). It must not be
0x3F, the ``dest`` of the ABORT word. The tile index straps are tied inside
the block.

6. Scan
=======

``scan_en`` selects the shift path of every scan flop and must be low in
functional mode. The 88 chains and their mapping to the top, the tiles and
the solver are given in the interface specification, section 7. Each chain
is stitched by location after placement, and its length in each revision
is given in the following table (from the placed databases).

===================  ======  ==================  ===================
Level                Chains  Base (flops)        Final (flops)
===================  ======  ==================  ===================
Top's own logic      12      283 to 284          283 to 284
Each tile            16      301 to 305          328 to 333
Solver               12      234 to 235          234 to 235
===================  ======  ==================  ===================

ASAP7's scan flop has only an inverted output, so each chain inverts
between flops. The scan flush simulation of the project
(``make check-scan-final``) shifts a pattern through every chain of the
finished netlists.

The ring stop's framing key is on the top's chains (interface
specification, section 6). After scan test, ``rst_n`` must be low before
``scan_en`` falls, and the last shift must leave the key at a value other
than its code 0xC3A5, for example with equal bits 0 and 6, so that the
reset clears the ring framing as at power-up, whatever ``cfg_node_id`` is.
Because the chains invert between flops, the pattern that does this
follows from the key's places in the chains of the delivered netlist.

7. Power and drop
=================

The block's supplies are on the M8 and M9 mesh. The static drop budget is
2.5% at the top, and each partition's own 0.5% adds to it. The figures
measured by sign-off are given in the following table, with the run that
made each.

==========  ==================================  ==================================
Level       Base revision                       Final revision
==========  ==================================  ==================================
Tile        48.5 mW, drop 0.30%                 49.0 mW, drop 0.19%
            (ppe_tile-route-7)                  (ppe_tile-final-eco-1)
Solver      19.2 mW, drop 0.25%                 the base revision's solver
            (ppe_solver-route-6)
Top         233.2 mW with the partitions' own   235.1 mW with the partitions' own
            runs, drop 1.59% VDD, 1.73% VSS     runs, drop 1.59% VDD, 1.73% VSS
            (ppe_top-eco-2)                     (ppe_top-final-eco-4)
==========  ==================================  ==================================

8. Bump feed points
===================

The drop analysis feeds each rail where the DSP's bumps sit: a 16 um pad
every 50 um for each rail, with the VSS grid offset by 25 um in x and y
from the VDD grid, centred on the core. Each pad is represented by four
points along each M9 strap of its rail that lies under the pad.
``scripts/power/bump_sources.py`` writes the points into both top-level
sign-off configurations, and the project's CI checks that the
configurations hold what it writes. A different bump map needs only a new
run of that script and of the top's sign-off.

9. Hand-off package
===================

``make handoff`` (``make REVISION=final handoff`` for the final revision)
signs every level off and writes ``build/REVISION/handoff`` with, for each
level, the GDS, the synthesized and final netlists, the SPEF, the LEF and
the Liberty for the slow, typical and fast corners, each written in a
session of its own, and the constraints that its sign-off applied in both
modes at SS, FF and TT. The top's LEF and Liberty are the abstract of the
whole estimator as one hard macro. The sign-off reports are included, and
in the final revision their frozen check is the comparison of outline,
ports, pins and pin order against the base. ``runs/handoff-REVISION.txt``
keeps the summary of the package.

10. Open items
==============

Every level of both revisions is signed off with the present RTL, and
the hand-off packages summarized in ``runs/handoff-base.txt`` and
``runs/handoff-final.txt`` are those of these sign-off runs. Flat timing
across the hierarchy passes on both revisions with the present top, which
drives each partition's ``clk`` pin from a buffer beside it. An
integration that drives a tile's ``clk`` pin in another way should time
the tiles flat. The release bars of the sign-off have not been run on the
present RTL. The README's target table gives each figure with its run,
and ``signoff/pending`` lists any open item with its figure.
