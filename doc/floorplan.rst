.. ===========================================================================
.. floorplan.rst  Outlines, macro placement, pins, grid and scan
.. ===========================================================================

=====================================
Cavansite-PPE floorplan
=====================================

The estimator is a rectangle about 2.5 times as wide as it is tall. The
four step tiles stand in a row along the north edge, with equal channels
between them. The south band holds the block buffers and the capture and
replay logic in the south-west, the solver at the centre under the channel
between ``u_tile1`` and ``u_tile2``, and the hub, ring stop and sequencer
around it. The tap enters at the west edge and leaves at the east edge, and
every other port is on the south edge. Every figure below that rests on
the SRAMs' typical-only views or on a partition abstract is an estimate.

1. Outline
==========

The regions of the die are given in the following table (um, lower left
corner from the south-west corner of the die).

==========================  =====================  ====================  =====================
Region                      Lower left             Size                  Content
==========================  =====================  ====================  =====================
Die                         0, 0                   628.020 x 250.560
Core                        1.080, 1.080           625.860 x 248.400
Tile row                    11.088, 74.208         4 x 143.208 x         ``u_tile0`` to
                                                   175.230, 11.0 apart   ``u_tile3``
Solver                      231.696, 1.104         164.592 x 62.100      ``u_solver``
Block buffers               15.072 and 62.304,     33.25 x 46.8 each     ``u_block_buffer0``,
                            1.104                                        ``u_block_buffer1``
West and east margins       1.080 and 616.920,     10.0 x 175.230        tap input and output
                            74.208                                       registers
==========================  =====================  ====================  =====================

The height is the tile, one channel and the solver, plus the core margins:
1.08 + 62.10 + 11.0 + 175.23 + 1.08 = 250.49 um, rounded up to whole rows
(928 rows of 0.27 um). The width is four tiles, three channels and two
margins of 10 um plus the core margins, which gives 628.02 um and an aspect
ratio of 2.51.

2. Partition outlines
=====================

The outlines are sized on the routed cell area, because utilization is
measured on the routed design. The routed area is estimated from the first
synthesis at 1.0 GHz (slow corner, LVT, RVT and SLVT) as the synthesized
area, plus 0.073 um2 for each flop that becomes a scan flop (SDFHx1 against
DFFHQNx1), plus 15% for the clock tree and timing repair, plus five hold
buffers (BUFx2, 0.073 um2) for each SRAM input. The write mask of the
register files is tied and needs no hold buffer. The free area is the
routed area over the utilization target, and the core is the free area plus
the macro footprints. The derivation is given in the following table.

=======================================  =============  =============
Quantity                                 ``ppe_tile``   ``ppe_solver``
=======================================  =============  =============
Cells after synthesis                    69,878         28,416
Cell area after synthesis (um2)          8,335.9        3,363.4
Flops                                    4,180          2,813
Scan flops (um2)                         +304.7         +205.1
Clock tree and repair, 15% (um2)         +1,296.1       +535.3
SRAM inputs                              530            228
Hold buffers (um2)                       +193.2         +83.1
Routed cell area (um2)                   10,129.9       4,186.9
Utilization target                       50%            52%
Free area (um2)                          20,259.8       8,051.7
Macro area (um2)                         4,073.0        1,685.4
Core area needed (um2)                   24,332.8       9,737.1
Core chosen (um)                         141.048 x      162.432 x
                                         173.070        59.940
Outline (um)                             143.208 x      164.592 x
                                         175.230        62.100
=======================================  =============  =============

The tile outline also holds the final netlist: with about 8% more cells
the same outline gives 54%. The tile's height and width follow from the
area and from the 2.5 to 1 aspect of the die, with the solver's height set
to hold its 42 um SRAMs and a band of port registers. Outline sides are
whole sites (0.054 um) and whole rows (0.27 um), and each core has a margin
of 1.08 um.

3. Step tile
============

3.1 Macros
----------

The four column banks stand in two stacks against the west and east edges,
at the north, with their pins facing the MAC lanes in the middle. The
row-sum bank stands at the north edge between the stacks, pins west. The
two FFT banks face each other across the FFT datapath in the band under
the stacks, a third of the tile width apart. The placement is given in the
following table.

======================  ======================  ===========  ======
Instance                Master                  Position     Orient
======================  ======================  ===========  ======
``u_column_bank0``      ``fakeram_256x64``      north-west   MY
``u_column_bank1``      ``fakeram_256x64``      west, lower  MY
``u_column_bank2``      ``fakeram_256x64``      north-east   R0
``u_column_bank3``      ``fakeram_256x64``      east, lower  R0
``u_rowsum_bank``       ``fakeram_256x64``      north        R0
``u_fft_bank0``         ``fakeregfile_128x64``  south-west   MY
``u_fft_bank1``         ``fakeregfile_128x64``  south-east   R0
======================  ======================  ===========  ======

Macros use R0 or MY only, since every pin is on the west edge on M4 and a
rotated macro puts its pins off the routing grid. Each macro corner is on
the 0.048 um pitch of M4, so every pin is on a track. Rows are cut 1.5 um
around every macro, and the stacked banks are 2 um apart, so no standard
cell stands between them.

3.2 Pins
--------

Every pin is on M5 on the south edge, in the order of the top's buses.
The positions are given in the following table as fractions of the tile
width, west to east.

==========================================  ============
Pins                                        Span
==========================================  ============
``blk_valid``, ``blk_index``, ``blk_data``  0.02 to 0.38
``seq_*``                                   0.39 to 0.42
``col_in_valid``, ``col_in_data``           0.43 to 0.56
``clk``, ``rst_n``, ``scan_en``             0.57 to 0.58
``col_out_valid``, ``col_out_data``         0.59 to 0.72
``reg_*``                                   0.73 to 0.89
``scan_in``, ``scan_out``                   0.90 to 0.97
==========================================  ============

4. Solver
=========

The two matrix banks stand at the west and east ends on the south edge,
pins facing the FMA lanes in the middle (MY and R0). The vector bank stands
at the centre of the south edge, pins west (R0). Every pin is on M5 on the
north edge, facing the channel under the tile row. The spans are given in
the following table as fractions of the solver width.

=========================================  ==============
Pins                                       Span
=========================================  ==============
``scan_in``, ``scan_out``                  0.03 to 0.09
``reg_*``                                  0.11 to 0.35
``seq_*``                                  0.36 to 0.37
``clk``, ``rst_n``, ``scan_en``            0.385 to 0.395
``col_in_valid``, ``col_in_data``          0.41 to 0.61
``res_*``                                  0.63 to 0.87
=========================================  ==============

5. Top level
============

The partitions are placed from their hand-off views in R0: the LEF of the
finished partition and its Liberty for each corner, written in a session
of its own on the extracted SPEF. The block buffers face each
other across 14 um of capture and replay logic (MY and R0). The three tap
forwarding stages are held by fences over the height of the tile row:
``u_tap_west_stage`` in the west margin, ``u_tap_middle_stage`` in the
channel between ``u_tile1`` and ``u_tile2``, and ``u_tap_east_stage`` in the
east margin, each 1.5 um clear of the tiles. Port and repair buffers that
stand in a fence join its group before legalization, because the
legalizer keeps every other cell out of a fence.

Every corner snaps down to the 0.048 um pitch of M4 and M5, which keeps the
partition pins on the top's tracks. The top places without the
routability mode of the global placer, whose congestion map overflows over
the whole tile row, and legalizes with a reach of 2,700 um by 700 um (the
whole die), so that repair buffers on the buses over the tiles can reach a
channel. A soft placement blockage covers the east end of the channel
between the solver and the tile row, the last 61 um of the solver and 5 um
beyond it. Global placement had filled it with ring stop and hub logic,
whose pins took the tracks of the buses to ``u_tile2`` and ``u_tile3``,
and global route overflowed there. Legalization may still put buffers in
it.

The tap pins are on M6, ``tap_in_*`` on the west edge and ``tap_out_*`` on
the east edge, within the height of the tile row, so the forwarded beat
runs straight across the tiles on M6 and M7. Every other pin is on M5 on
the south edge. Each partition's slice of the scan bus sits under that
partition's own scan pins, the top's own chains (bits 11 to 0) at the west
end. ``clk``, ``rst_n``, ``scan_en`` and the ring input side stand just east
of the solver, where the ring stop has rows, and the ring output side
continues east of the scan slice of ``u_tile2``.

6. Layers and power grid
========================

The layers are given in the following table.

=============  ===============  =================================================
Level          Signal layers    Supply
=============  ===============  =================================================
Partitions     M2 to M5         M1 and M2 rails, M5 straps of 0.12 um at 5.4 um,
                                which are also the supply pins
Top            M2 to M7         M1 and M2 rails, M5 straps, M8 and M9 mesh
=============  ===============  =================================================

The SRAMs carry their supplies as M4 stripes and have no M5 obstruction, so
the M5 straps run on across every SRAM and a macro grid adds the M4 to M5
vias. Where an SRAM cuts a row, the rails between the cut and the first
strap pair are fed from one side only, so a hard placement blockage keeps
cells off each such stub in the tile (729.5 um2 in eight blockages). At the
top the M5 straps cross each block buffer and reach M8 by via stacks, and
the M8 straps reach the partitions' M5 supply pins by via stacks.

The static drop budget of 3% of the supply is split into 0.5% inside each
partition and 2.5% at the top. The top is fed at points that model the
DSP's bumps, a 16 um pad every 50 um for each rail, each pad given as four
feed points along the M9 strap under it. The two bump grids are centred on
the core, with VSS offset by 25 um in x and y from VDD, which gives 60 pads
for each rail on the 628 x 251 um die. The M9 straps run at a 25 um pitch
in line with the bump columns, so that a strap of its own rail lies within
1 um of each pad's centre. ``scripts/power/bump_sources.py`` writes the
feed points into the top's sign-off configuration. The SRAMs' power for the drop
analysis is given in the following table.

======================  ==========
SRAM                    Power (mW)
======================  ==========
``fakeram_256x64``      1.5
``fakeram7_64x256``     2.5
``fakeregfile_128x64``  1.0
======================  ==========

7. Scan
=======

Every flop is a scan flop (SDFHx1 to SDFHx3, swapped for DFFHQNx1 to
DFFHQNx3 after the floorplan). The chains are stitched after global
placement, each over one stripe of the level sorted by x, up the west half
of the stripe and down its east half, so that it starts and ends at the
south edge, where the scan pins of the tile and the top are. The solver's
scan pins are on its north edge, so its chains start and end a solver
height away from them, which costs wire in shift mode only. The chain counts are those of the interface specification,
section 7, and each chain holds at most 350 flops. Each clock root gets its
own chains, and clock gates count as their source clock, so no chain mixes
clocks and no lockup latch is needed. A chain never ends on a flop that
captures an input port directly.

8. Clock trees
==============

Each partition's tree is built by the flow's tree builder on M5's wire
values with BUFx12 buffers. The SRAMs' clock pins are taken off the net
before the tree, hung on the leaf net of the nearest flop below the same
root after it, and given a BUFx12 of their own beside the pin, so that
their 25 fF pins do not load a leaf (``flow/lib/clock.tcl``,
``flow/ppe_tile/clock.tcl``). Each partition's insertion delay is written
into its timing views as the minimum and maximum clock tree paths of its
clock pin, from which the top takes each partition's mean register
arrival.

The top's tree is built in two parts (``flow/ppe_top/trunk.tcl``):

- Before the tree, the top's registers are split into regions: each margin
  and channel of the tile row in two halves by height, and the south band
  in 80 um bins. Each region gets a tap buffer at the centroid of its
  registers. The tree builder builds a tree below each tap and below each
  clock gate, and nothing above them.
- After the tree, a trunk of BUFx12 buffers runs from a root buffer beside
  the clock pin up to the channel between the south band and the tile row,
  and along that channel to the west and to the east, with a buffer (a
  node) every 60 um. Each sink of the clock pin (region taps, clock gates,
  partition clock pins) branches off the node nearest to it. Each node has
  a ladder of BUFx4 delay buffers, and each branch hangs on the step of
  its node's ladder that brings the mean arrival at its registers nearest
  to a common target at both the slow and the fast corner. A partition's
  mean register arrival is its pin's arrival plus the mean of its view's
  minimum and maximum clock tree paths. The target is the latest mean
  arrival of the top's own register sinks without delay.

Sinks that lie close together share their clock path up to their node or
ladder step, which keeps the uncommon part of launch and capture paths,
and with it the derates' pessimism, short. The ladders' delay is in cells
and the trunk's largely in wire, which scale differently between corners,
so a branch balanced at one corner is off at the other. The chosen step
takes the smaller of the two errors. The figures of the first build are
given in the run record ppe_top-route-2.
