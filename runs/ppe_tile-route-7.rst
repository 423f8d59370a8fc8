.. ===========================================================================
.. ppe_tile-route-7.rst  Tile in its final outline, routed and signed off
.. ===========================================================================

ppe_tile-route-7: tile in the outline of both revisions
=======================================================

Run by ``make route-ppe_tile THREADS=6`` at commit ``bfd85f3`` (floorplan to
detailed route; the first detailed route was stopped by the kernel's
out-of-memory killer at 80% of pass 0, with three other routers beside it,
and was started again alone), then by ``make handoff-ppe_tile THREADS=6``
at ``0e0c417`` (ECO to hand-off views), and by ``signoff run
signoff/ppe_tile.toml -j 8 --record``. The RTL and synthesis are those of
ppe_tile-synth-2. Picture: ppe_tile-route-7.png.

Changes against ppe_tile-route-6
--------------------------------

- Outline 138.564 x 168.480 um (23,345 um2) in place of 143.208 x 175.230
  um, sized with the final revision's synthesis for 54% (floorplan
  document, section 2). The outline and pins are now fixed for both
  revisions.
- M5 supply straps 0.312 um wide in place of 0.12 um, so that the top's
  via stacks onto them hold four cut columns (ppe_top-grid-1).
- The straps end in the core, so the trim of supply shapes before
  detailed routing is gone.
- Setup margins of 30 ps after placement and 20 ps after the clock tree,
  since routing took 17 ps from the worst path of ppe_tile-route-6.
- The ECO swaps the capture flop of a failing path to SLVT as well, and
  undoes such swaps if hold falls (ppe_tile-eco-1).

Stages
------

Placement repair reached +1.1 ps against its 30 ps margin and then gave up
(RSZ-0062). The worst endpoints are the first-stage registers of the
complex multipliers in ``u_fft_datapath`` (``u_unit_x``, ``u_unit_y`` and
``u_half``, ``real_low`` and ``imag_low``): a sum of two 16 x 9 products in
one cycle. The margin cannot be had by repair there.

=========================  ==============  ==============
Stage                      route-6         route-7
=========================  ==============  ==============
Placement setup (ps)       -1.0            +1.1
Clock tree setup (ps)      -19.8           -6.7
Hold buffers of the tree                   4,854
Global route overflow      0               0
Routed setup, flow (ps)    -18.3           -8.6
After the ECO, flow (ps)   -12.7           +0.4
=========================  ==============  ==============

Detailed routing took 55 minutes on 6 threads on a loaded machine:

=====  ==========================  ==========
Pass   Kind                        Violations
=====  ==========================  ==========
0      optimization                19,497
1      optimization                4,325
2      optimization                3,720
3      optimization                144
4      guide tiles                 17
5      guide tiles                 6
6      guide tiles                 6
end                                0
=====  ==========================  ==========

The ECO's first pass read -8.6 ps on the flow's extraction and swapped 10
cells to SLVT, which left +0.4 ps. Its second pass found nothing to swap.

``scripts/targets/targets.sh ppe_tile`` passes: utilization 50.4% by R12's
definition (9,372.9 um2 of cells over 18,613.7 um2), SLVT 29.2%, 16 chains
of 301 to 305 flops. The routed cell area is 16.0% over the synthesized
8,079.9 um2, so the final netlist (8,458.5 um2) is expected at about 52.7%.

Sign-off
--------

``signoff run signoff/ppe_tile.toml -j 8 --record`` gives ``SIGNOFF PASS
ppe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` in 26 minutes. A first run a few minutes earlier was
stopped once its slack check had failed only because the pending row of
the old setup miss no longer named a miss. The row was removed and the
whole run started again.

=====================================  ================  ================
Figure (sign-off)                      route-6           route-7
=====================================  ================  ================
Outline (um)                           143.208 x 175.23  138.564 x 168.48
Setup slack, func SS (ps)              -12.7             +0.4
Hold slack, func FF (ps)               +6.7              +2.7
Router markers, DRC, LVS               0, pass, clean    0, pass, clean
Power, workload (mW)                   48.4              48.5
Static drop (% of supply)              0.29              0.30
Clock slew (ps), port skew (ps)                          29.8, 34.3
Cell area, sign-off (um2)              9,236.6           9,282.1
Wire length (um)                       334,753           354,913
Mutants, all and control               29/30, 15/20      29/30, 15/20
=====================================  ================  ================

The DRC deck ran on 48 of the die's 238 windows, as the command draws
them. Hold at FF is +2.7 ps, below the ECO's own margin of 8 ps and the
4 to 6 ps by which flat timing has read hold inside a partition worse than
alone, so flat timing may read a small hold miss here.

Rebuilt on a new machine
------------------------

``make THREADS=6 handoff-ppe_tile`` from an empty build folder at commit
``07397cd`` (unchanged tile sources) went through the same stages with
the same figures (4,854 hold buffers and -6.7 ps after the clock tree,
19,497 router violations after pass 0, none at the end) and wrote the
same synthesized netlist, final netlist, GDS, LEF and Liberty, byte for
byte (sha256 as in ``runs/handoff-base.txt``). It took 2 h 26 min, with
sign-off and CI runs beside it for part of the time. ``signoff run
signoff/ppe_tile.toml -j 2`` on it at ``1c1f5ae``: ``SIGNOFF PASS
ppe_tile: 29 passed``, with the figures of the record. The targets
script (``scripts/targets/targets.sh ppe_tile``) on its finished
database: TARGETS PASS, routed utilization 50.4%, SLVT 29.2% (22,529 of
77,228 placed cells), 16 chains of 301 to 305 flops.

Rebuilt on a second new machine
-------------------------------

The machine was replaced once more, with an empty build folder. ``make
THREADS=6 handoff-ppe_tile`` at ``b4dd120`` (unchanged tile sources) took
1 h 33 min beside the solver's build and again wrote the same synthesized
netlist, final netlist, GDS, LEF and Liberty, byte for byte (19,497
router violations after pass 0, none at the end). ``signoff run
signoff/ppe_tile.toml --record -j 3`` on it: ``SIGNOFF PASS ppe_tile: 28
passed`` (the record check is not applicable in a run that records),
setup +0.4 ps, hold +2.7 ps, 48.5 mW.

Signed off again with the framing key's test
--------------------------------------------

The level's bench is the top testbench on the top's RTL, both changed at
``31e62ec`` (the ring stop's framing key holds a fixed code, and run
``ring_reset`` resets with a changed ``cfg_node_id``). ``signoff run
signoff/ppe_tile.toml --out build/signoff/ppe_tile --record`` with 6 jobs on
the same finished database, beside the base top's detailed route: ``SIGNOFF
PASS ppe_tile: 28 passed`` (the record check is not applicable in a run
that records). Its figures in ``runs/signoff.csv`` are unchanged to the
last digit (setup +0.4 ps, hold +2.7 ps, 48.5 mW).

Not run or not checked
----------------------

The final revision was not placed or routed in this outline yet. The
ECO's new port-buffer code (made in odb) ran on the solver only, since
the tile's ECO swaps threshold voltage alone. After this run the ECO
script changed once more (the port buffers), so a make from a clean
checkout runs the tile's ECO again; its swap-only path is unchanged.
