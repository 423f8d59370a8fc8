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
corner from the south-west corner of the die). Positions follow from the
partition views by query (``flow/ppe_top/plan.tcl``) and snap to the
0.048 um pitch of M4 and M5.

==========================  =====================  ====================  =====================
Region                      Lower left             Size                  Content
==========================  =====================  ====================  =====================
Die                         0, 0                   609.444 x 243.810
Core                        1.080, 1.080           607.284 x 241.650
Tile row                    11.094, 74.250         4 x 138.564 x         ``u_tile0`` to
                                                   168.480, 11.0 apart   ``u_tile3``
Solver                      229.716, 1.150         150.012 x 62.100      ``u_solver``
Block buffers               15.094 and 62.344,     33.25 x 46.8 each     ``u_block_buffer0``,
                            1.104                                        ``u_block_buffer1``
West and east margins       1.080 and 598.350,     10.0 x 168.480        tap input and output
                            74.250                                       registers
==========================  =====================  ====================  =====================

The height is the solver, one channel and the tile, plus the core margins:
1.08 + 62.10 + 11.0 + 168.48 + 1.08 = 243.74 um, rounded up to whole rows
(895 rows of 0.27 um in the core). The width is four tiles, three channels
of 11 um and two margins of 10 um plus the core margins, 609.44 um. The
tile's height and width were chosen together with the die's: with the tile
area ``A`` fixed by section 2, a die 2.5 times as wide as it is tall needs
``4 W + 55.2 = 2.5 (H + 75.3)`` with ``W H = A``, which gives a tile of
about 138.6 x 168.5 um and a die of 148,588 um2 against the outline goal
of 150,000 um2 (aspect ratio 2.50).

2. Partition outlines
=====================

The outlines are sized on the routed cell area, because utilization is
measured on the routed design: standard cells with buffers, the clock
tree, taps and ties, without fill or decap, over the core less the SRAM
footprints (design review, R12). The routed area is taken from the
routed runs of the base revision, and the tile's final netlist adds its
synthesized increase with the same growth. The derivation is given in the
following table.

===========================================  ================  ================
Quantity                                     ``ppe_tile``      ``ppe_solver``
===========================================  ================  ================
Synthesized cell area, base (um2)            8,079.9           3,283.7
Routed cell area, base (um2)                 9,332.9           3,711.0
Growth from synthesis to route               15.5%             13.0%
Synthesized cell area, final (um2)           8,759.1
Routed cell area, final, estimate (um2)      10,117
Utilization target                           54% final,        52%
                                             about 50% base
Macro area (um2)                             4,073.0           1,685.4
Core needed at the target (um2)              22,808            8,822
Core chosen (um)                             136.404 x         147.852 x
                                             166.320           59.940
Free area (um2)                              18,613.7          7,176.9
Outline (um)                                 138.564 x         150.012 x
                                             168.480           62.100
Outline area against its goal (um2)          23,345 (23,400)   9,316 (9,400)
Expected utilization                         50.1% base,       51.7%
                                             54.4% final
===========================================  ================  ================

The tile's outline is the largest that its goal allows with whole rows
and sites. At 54% it holds a final netlist of up to about 8,700 um2 at
synthesis. The solver keeps its height of 62.1 um, which holds its 42 um
SRAMs and a band of port registers, so only its width shrinks. Outline
sides are whole sites (0.054 um) and whole rows (0.27 um), and each core
has a margin of 1.08 um. The routed areas and utilization that these
outlines reach are reported by the targets script and recorded in the
run records.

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
on the south edge 1.9 um east of the centre, pins west (R0), so that each
of its edges keeps at least 1.5 um of M5 clear of the 5.4 um supply strap
pairs. At the centre its east edge lay 0.06 um from a VSS strap, and the
router dropped a leaf clock via inside the bank (ppe_solver-route-5). Every pin is on M5 on the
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
of its own on the extracted SPEF. The block buffers face each other across
14 um of capture and replay logic (MY and R0). Every corner snaps down to
the 0.048 um pitch of M4 and M5, which keeps the partition pins on the
top's tracks. The top places without the routability mode of the global
placer, whose congestion map overflows over the whole tile row, and
legalizes with a reach of the whole die (2,700 um by 700 um), so that
buffers that the resizer puts over a partition reach a row.

5.1 Fences
----------

The top's own logic stands in fences beside the pins that it serves. A
fence holds every cell of its modules, and the legalizer keeps every other
cell out of it. The fences are given in the following table (um, from the
solver's west edge ``xs`` and east edge ``xe``).

==============  ==========================================  ==================================
Fence           Modules                                     Place
==============  ==========================================  ==================================
``tap_west``    ``u_tap_west_stage``                        west margin, over the tile row
``tap_middle``  ``u_tap_middle_stage``                      channel of ``u_tile1`` and
                                                            ``u_tile2``, over the tile row
``tap_east``    ``u_tap_east_stage``                        east margin, over the tile row
``replay``      ``u_replay``, ``u_capture``                 gap between the block buffers and
                                                            the strip above them
``hub``         ``u_hub``                                   ``xs`` - 32 to ``xs``, upper half
                                                            of the south band
``sequencer``   ``u_sequencer``, ``u_registers``            ``xs`` - 62 to ``xs``, lower half
``ring_stop``   ``u_ring_stop``, ``u_reset_control``        ``xe`` to ``xe`` + 95, beside the
                                                            ring pins
==============  ==========================================  ==================================

Fence edges snap to whole rows and sites, because a cell that a fence edge
cuts fails the placement check. Every fence stays 1.5 um clear of the
partitions and the block buffers. A port or repair buffer whose centre
lies in a fence joins it before each legalization, and so does a buffer
whose loads all stand in one fence, placed at the centre of its loads.
The tree builder places the buffers of a fence's registers by their
loads, and without the second rule the legalizer moved those of the
middle tap stage 80 to 140 um into the south band.

5.2 Channels
------------

The channels between the tiles and the band between the tile row and the
solver (11 um, over the whole core width) hold only planned cells: the bus
banks of section 5.3, the buffers of the clock trunk (section 8), and the
kit's taps and end caps. Hard placement blockages cover every row of the
band and of the channels between ``u_tile0`` and ``u_tile1`` and between
``u_tile2`` and ``u_tile3``, around the fixed cells, since the placement
check counts a cell under a blockage as off its row. The channel between
``u_tile1`` and ``u_tile2`` is the ``tap_middle`` fence. The blockages are
made after global placement (``flow/ppe_top/channels.tcl``), because the
global placer counts a blockage as fixed area inside every fence, and the
tap fences then had less than no free area (GPL-0304). A trunk buffer that
falls into a blocked channel is fixed on the nearest free site there, and
the blockage under it is cut.

At global route the partitions own M1 to M5 over their whole outline.
Their views leave the core margins (about 1 um) unobstructed, so routing
obstructions on M2 to M5 close each partition's outline except the 1.2 um
along the edge that holds its pins.

The core margins between the solver and the south edge of the die and
between the tile row and the north edge hold no rows either. They are
closed on M2 and M4 at global route, so that no bus runs along them on the
slow lower layers. M5 stays open there for the pins of the solver's scan
slice.

5.3 Bus plan
------------

Every bus that crosses the top runs in repeated segments of at most one
tile and a channel (150 um), with one BUFx4 a bit in each bank. The bank
buffers are placed and fixed by ``flow/ppe_top/buses.tcl`` and kept, with
the nets on both sides, out of every repair (dont_touch). They are
connected to VDD and VSS as soon as they stand, since a cell that is
dont_touch takes no later global connection (PDN-0189). The tap banks
stand in the outer channels, every other bank in the band between the
solver and the tile row. The banks are given in the following table (x of
the bank centres in um).

==========================  ======  ==========================================
Bus                         Bits    Banks
==========================  ======  ==========================================
Tap, west to middle stage   178     channel of ``u_tile0`` and ``u_tile1``,
                                    each bit on the row of its track
Tap, middle to east stage   178     channel of ``u_tile2`` and ``u_tile3``,
                                    each bit on the row of its track
Block bus                   183     launch bank above the gap between the
                                    block buffers, then 155, 305 and 454
Column broadcast (hub to    65      213 (launch), 129, 346 and 479
``col_in``)
``col_out`` of ``u_tile0``  65      none, 110 um at most to the hub
``col_out`` of ``u_tile1``  65      none, 40 um at most to the hub
``col_out`` of ``u_tile2``  65      312
``col_out`` of ``u_tile3``  65      441 and 332
``reg_`` write (ring stop   44      383 (launch), 251 and 475
to every partition)
``reg_`` read of            33      258
``u_tile0``
``reg_`` read of the        4 x 33  none, 120 um at most to the ring stop
others
``seq_`` starts             5       226 (launch), 146 and 371
``seq_`` status             13      369 for ``u_tile3``, none for the others
Reset (``rst_n``)           1       383 (launch), 237 and 461
``res_``                    67      none, 60 um at most
Local registers (ring stop  53      226 and 384, at the facing edges of the
and ``u_registers``)                ``sequencer`` and ``ring_stop`` fences
Scan                        88      none, the pins stand under their
                                    partition's scan pins
==========================  ======  ==========================================

A chain starts at its driver's end and counts its segments from its
farthest load: the bank at the end of each segment takes over every load
beyond it. A broadcast from the ring stop or the sequencer starts with a
launch bank in the band over the driver's fence, as near the middle of
its loads as the fence allows, and runs both ways from there. The net
into a launch bank also feeds the driver's own fence and is left to
repair, and so is the launch bank's input: kept, the reset net stopped the
placement's repair (ODB-0373, RSZ-3006). A bus from a partition into a
fence runs from the pin to the nearest point of the fence, 5 um inside
its edge.

The tap pins and stage registers stand on the same rows, so each tap
segment is a two-pin net straight across one tile on M6. The west stage
also feeds the block capture, whose branch is split off by a buffer of its
own inside ``tap_west``. The other buses run along the band and drop to
the partition pins on its edges. Their layers are left to the router (M2
to M7), and no bus has a layer of its own. The read data of the five
partitions meets in a top-level OR (``reg_rdata_any``) ahead of the ring
stop's register. Its 33 gates join the ``ring_stop`` fence, so that each
partition's read data runs along the band into the fence. The hub, the sequencer and the ring stop would serve
their buses best over the solver, where no rows are. The hub and the
sequencer therefore stand at the solver's west end, and the ring stop at
its east end beside the ring pins.

The local register bus joins the ring stop's request engine to
``u_registers`` in the sequencer fence: the write strobe, the address and
the 16 write data bits that ``u_registers`` uses, and 32 bits of read
data. Every bit has one bank at the east edge of the sequencer fence and
one at the west edge of the ring stop fence, 4 to 20 um above the core's
south edge, so the 158 um between them run straight over the solver on
M6 and never enter the band. The bank in the driver's fence is open to
repair with its input net, and the one in the other fence drives the
loads there.

The ECO on the routed top (``flow/ppe_top/eco_routed.tcl``) changes the
planned segments in two ways, each by script and at the bank's own
place. A bank buffer whose net reaches a pin within 10% of the 320 ps slew
limit at SS takes the SLVT flavour of its master, which keeps its outline,
pins and wires (about 10 ps less slew on a 150 um segment). A segment that
is still over the limit gets one more BUFx4 halfway along its run, on the
free site nearest the midpoint in the band or channel, and the loads
beyond it. In ppe_top-route-6 these were 13 segments of 134 to 156 um:
the block bus's segments between the banks at 155, 305 and 454 (on M6
and M7, or partly on M2 along the band), the read bus of ``u_tile0``
from its pins to the bank at 258, one segment of the register write and
status buses, and one tap segment. The global route leaves these buses'
layers to itself, and some segments run 100 to 136 um on M2 along the
band; a plan that gives the buses layers of their own, or banks at a
shorter pitch, would serve them without the ECO (not done).

Nets without a plan meet the same limit where they run far. After the
three passes of ppe_top-eco-1, sign-off read ten slew misses on five nets
of 141 to 193 um: the capture's status bits to the local registers (from
x 88 um to x 211 um along the south band), ``u_tile3``'s read data to the
ring stop fence, and ``u_tile2``'s load request to the sequencer fence.
Each ECO pass had buffered them, but the channels and the band take only
planned cells, so repair's buffer stood in the fence at the far end, the
long wire stayed, and the next pass set another buffer beside the last:
the worst setup path ran through six buffers within 2 um of each other
(77 ps). The ECO therefore treats such a net as a planned one. A net that
repair may change, that misses the slew limit at a load and that runs
60 um or more gets a BUFx4 halfway along its run, placed and fixed by
script as the planned repeaters are, and both halves become planned nets.
A repair buffer that drives a single buffer within 10 um, on a path with
less than 50 ps of setup slack, is taken out first. Section 8 of this
document does not cover these cells; the run records ppe_top-eco-2 and
ppe_top-final-eco-1 give their counts.

5.4 Bus budgets
---------------

The tile registers every ``blk_`` input, and its view gives a setup time
at the pin of -49 ps (``blk_data``) to -81 ps (``blk_valid``) and a clock
tree of 201 to 314 ps. The trunk gives a tile's clock pin the mean of
those, 258 ps, ahead of the top's registers, so that both meet at the same
mean arrival. The top's share of the period is then 1,000 ps less 30 ps of
uncertainty less the tile's own part, about 560 ps from the launching
clock to the pin at SS. The longest bit runs about 480 um from the replay
to ``u_tile3``. Its segments, timed with the Liberty at SS, 5% derate and
the flow's RC for M6 (11.9 ohm and 0.176 fF per um), are given in the
following table.

======================================  ==========  ==========
Stage                                   Delay (ps)  Slew (ps)
======================================  ==========  ==========
Replay register and inverter            93          69
Launch bank, 95 um and ``u_tile0``      74          89
First bank, 150 um and ``u_tile1``      88          105
Second bank, 150 um and ``u_tile2``     106         106
Third bank, 60 um to ``u_tile3``        95          48
Total                                   457
======================================  ==========  ==========

The repeated wire fits the share with about 100 ps to spare, so the block
bus needs no pipeline register. A tap segment of two tiles takes 230 ps
between registers, against about 940 ps. The column broadcast, timed the
same way from a register and inverter in the hub through the launch bank
and 133, 133 and 58 um of M6 to ``u_tile3``'s ``col_in_valid``, takes
362 ps with slews of at most 128 ps, and fits as well.

The local register bus carries a round trip in one cycle: the request
engine's address register, two crossings of the solver, the decode and
read multiplexer of ``u_registers`` and the request engine's word
multiplexer. Its stages are given in the following table, from the path
at the tree stage (Liberty at SS, 5% derate, placement parasitics with
the flow's mean wire values).

==============================================  ==========
Stage                                           Delay (ps)
==============================================  ==========
Address register and inverter                   128
Write bank, 158 um over the solver, bank        192
``u_registers`` decode and read multiplexer     235
Read bank, 158 um over the solver, bank         178
Request engine multiplexer (16 loads)           78
Setup, uncertainty less reconvergence credit    55
Total                                           866
==============================================  ==========

With equal clock arrivals at both registers the path has about 134 ps
to spare. On M6's own values (11.9 ohm and 0.176 fF per um) one crossing
of 160 um into a 17.5 fF load takes 158 ps against 178 to 192 ps above,
so a straight route should do better than the table. The routes so far
did not run straight (run record ppe_top-busplan-3). No pipeline register
is needed on this computation.

The other buses are judged at global route. At the last judged route (run
record ppe_top-busplan-4) every ``col_out``, ``reg_`` read and write,
``seq_``, ``res_`` and scan bus, the reset, the column broadcast and both
tap segments (209.3 and 154.7 ps) had positive setup slack on the route's
parasitics. The block bus (-44.4 ps) and the local register bus (-38.2 ps
write, -98.2 ps read) did not. The read's capturing word register is
clocked 110 ps before the launching one, and the top's registers range
from 527 to 624 ps at SS, so the route does not yet decide for these two.
No pipeline register is proposed on these figures.

5.5 Pins
--------

The tap pins are on M6, ``tap_in_*`` on the west edge and ``tap_out_*`` on
the east edge, within the height of the tile row, in the same order as the
bank rows. They take only M6 tracks at least 0.95 um from the centre line
of an M8 strap, because the grid's stacks under the M8 straps of a feed
row (section 6.1) leave the gcells along them without an M6 track across a
tile, and bits on those rows were detoured up and down the tile on M7. The
rule holds for every choice of feed rows. Every other pin but ``clk`` is on M5 on the south edge. Each partition's
slice of the scan bus sits under that partition's own scan pins. The top's
own chains are stitched in stripes of equal flop count from west to east,
and their pins stand below the stripes: the west margin, the gap between
the block buffers, the hub and sequencer fences, the west edge of the
solver for the middle tap stage, seven pairs between the ring input pins
and ``u_tile2``'s scan slice for the ring stop, and the east margin.
``clk`` is on M7 at the middle of the core (x 304.7 um), under the
solver, and its wire runs straight up over the solver to the trunk's root
buffer in the band. ``rst_n``, ``scan_en`` and the ring input side stand
just east of the solver, and the ring output side continues east of the
scan slice of ``u_tile2``.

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
cells off each such stub in the tile (729.5 um2 in eight blockages).

6.1 Top grid
------------

The top's grid (``flow/ppe_top/pdn.tcl``) is given in the following table.
Straps of a pair are listed in their order from west or south.

======  ==========  ==========  ============  ==========  ============================================
Layer   Nets        Width (um)  Spacing (um)  Pitch (um)  Placement
======  ==========  ==========  ============  ==========  ============================================
M1, M2  rails       0.018                     0.54        on the rows
M5      VSS, VDD    0.12        0.072         10.8        the top's own rows
M5      VSS, VDD    0.12        0.072         2.7         over each block buffer, a pair on its centre
M8      VSS, VDD    1.6         1.0           5.4         a VSS strap on the tile row's centre line
M9      VDD, VSS    2.0         1.0           8.333       VDD 1.5 um west of each VDD bump column
======  ==========  ==========  ============  ==========  ============================================

M6 and M7 carry no straps, because the forwarded tap and the buses cross
the tile row on them. A crossing of an M8 strap with an M5 strap of the
same net (a partition's supply pin, a block buffer's strap or one of the
top's own) gets a stack of cuts on V5, V6 and V7, eight rows at a pitch of
0.08 um, in one column on a 0.12 um strap and in four on a partition's
0.312 um strap. The pitch keeps the V6 cuts 45 nm apart, and eight rows
keep each M6 plate at 0.61 um, below the largest M6 height of 0.64 um
that the kit's deck allows. M8 and M9 straps stand 1.0 um apart, the
deck's spacing for edges longer than 1 um.

The M6 plates of the stacks under one M8 strap close one or two gcell rows
(0.57 um) of M6 across a partition, where M6 is the only horizontal layer
of the top. Over the tile row and over the solver, stacks therefore stand
only on feed rows (``flow/ppe_top/stacks.tcl``, run after pdngen): every
third M8 pair, counted from the pair nearest the partition's centre line,
and the neighbouring pair across that line. The band above the solver
keeps the one pair that lies wholly inside it. The south band beside the
solver and the block buffers keep a stack at every crossing. The M8
straps between the feed rows carry no stack, and M9 still crosses every
one of them. The feed rows are given in the following table (y of the VSS
strap of each pair, VDD 2.6 um above it).

=============  =========================================================
Region         Feed rows (um)
=============  =========================================================
Tile row       153.05 and every 16.2 um from 158.45 (77.45 to 239.45)
Solver         34.25 and every 16.2 um from 28.85 (12.65 to 61.25)
Band           66.65
=============  =========================================================

A partition strap is then fed every 16.2 um, and every 5.4 um next to
the centre line. The strap's own drop between two feed rows, with a
tile's 2.8 mA a strap spread evenly, is below 1 mV on 0.312 um of M5. The
second pair at the centre line serves the sign-off model, which takes each
strap's whole current in on that line. With the centre pair alone, the
tiles' VDD node read 1.91% in the estimate of section 6.2, against 1.30%
with both pairs. The gcell rows that hold a plate are given in the
following table, from the floorplan database.

=========================  =====================  =====================
Region                     Stack at every M8      Feed rows only
                           crossing               (``stacks.tcl``)
=========================  =====================  =====================
``u_tile1``                127 of 295 rows        49 of 295 rows
Solver                     49 of 108 rows         20 of 108 rows
Band above the solver      11 of 19 rows          5 of 19 rows
M6 height under a plate,   22.7%                  8.7%
``u_tile1``
=========================  =====================  =====================

M7 is vertical over the partitions, and its plates stand at the same
partition straps as before, so the M7 width that they block (15.4% over a
tile) does not change. The outermost M5 straps of the west and east
margins lie within the span of M8, so the rows in the margins and the
corners reach M8 as well. Every strap ends in the core, except the last
VDD M8 strap, whose centre lies 0.7 um below the core's north edge. It
reaches 0.12 um past that edge, and the M9 straps end with it.

That strap crosses the north edge of the tile row. At each position of the
top's own M5 straps (10.8 um apart) pdngen stands a stack from it on a
0.33 um piece of M5, of which the lower 0.28 um lies inside the tile's
outline. The piece joins nothing but its stack. A partition's abstract
obstructs M5 as one box over all the M5 that the partition routes, so
whether the pieces meet it depends on the partition's own routing: the
base tile routes M5 to 0.37 um below its north edge, and its obstruction
misses them; the final tile routes M5 to 31 nm below that edge, and
sign-off's routing check read the pieces as shorts of VDD to the four
tiles' obstructions (ppe_top-final-eco-5). The final top's final stage
therefore removes, before fill, each grid shape whose metal meets a
partition's obstruction on its layer and is not on a pin of its own net
(``flow/lib/grid_trim.tcl``): 49 pieces and their 49 V5 stacks, leaving
the V6 and V7 cuts and the M6 plate above each, still joined to the M8
strap. The base top runs no such stage; the script removes nothing from
its database.

The drop analysis of the sign-off takes each partition's current in at one
point of each of its supply straps, on the partition's centre line, and the
VSS bumps lie 24 to 26 um from the centre line of the tile row, which is
why a VSS M8 strap runs along that line.

6.2 Drop budget and supply points
---------------------------------

The static drop budget of 3% of the supply is split into 0.5% inside each
partition and 2.5% at the top. The top is fed at points that model the
DSP's bumps, a 16 um pad every 50 um for each rail. The two bump grids are
centred on the core, with VSS offset by 25 um in x and y from VDD, which
gives 60 pads for each rail on the 609.4 x 243.8 um die. The M9 pitch is a
third of the 25 um between a VDD and a VSS bump column, so every pad covers
two M9 straps of its own rail, and each pad is given as four feed points
along each of them. ``scripts/power/bump_sources.py`` writes the feed
points into the top's sign-off configuration. The SRAMs' power for the drop
analysis is given in the following table.

======================  ==========
SRAM                    Power (mW)
======================  ==========
``fakeram_256x64``      1.5
``fakeram7_64x256``     2.5
``fakeregfile_128x64``  1.0
======================  ==========

Until the top is routed, its drop is estimated on the floorplan database
with OpenROAD's power grid analysis, fed only at these points, with M8 and
M9 at 0.401 ohm a square as in the sign-off's analysis. A tile draws
48.4 mW, the solver 19.2 mW, each block buffer 5.32 mW and the top's own
cells 11.7 mW, spread over the tap cells of their regions. Model C takes
each partition strap's current in at one point on the partition's centre
line, as the sign-off does, and model S spreads it along the strap. The
estimates for the grid of section 6.1 are given in the following table,
with a stack at every crossing for comparison (run record
ppe_top-busplan-4).

===============================  =================  =================
Figure (model)                   Stack at every     Feed rows
                                 crossing
===============================  =================  =================
Tiles' VDD / VSS node (C)        1.26% / 1.42%      1.30% / 1.46%
Solver VDD / VSS node (C)        0.54% / 0.46%      0.55% / 0.43%
Worst top cell VDD / VSS (C)     0.51% / 1.03%      0.59% / 1.16%
Worst VDD / VSS, whole top (S)   0.37% / 0.52%      0.53% / 0.56%
===============================  =================  =================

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
- After the tree, a trunk of BUFx12 buffers runs from a root buffer in
  the channel between the south band and the tile row, straight above the
  clock pin (on M7 under the middle of the core, reached over the solver),
  along that channel to the west and to the east, with a buffer (a
  node) every 60 um. Each sink of the clock pin (region taps, clock gates,
  partition clock pins) branches off the node nearest to it, and a
  partition's branch ends in a buffer on the spine under its pin, 6 um
  from it, so that the pin's net holds no wire that flat timing would
  count in both the launch and the capture paths inside the partition.
  Each node has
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

The trunk is balanced on placement parasitics. Routed, the west half of
the spine came out slower than the east (62.6, 51.3, 46.4 and 63.8 ps a
segment at SS against 37.5 to 26.9 ps in ppe_top-route-6), and the
registers on port paths spread from the east tap stage at 478.2 ps to the
west tap stage at 590.8 ps at SS. The ECO therefore balances the port
registers on the routed database (``eco_port_balance``): they are grouped
by their region tap, and the tap of the register furthest from the mean
at either corner moves one step: a late tap hangs on the ladder step
before its own, an early one gets one more BUFx4 before it, on a free
site beside it. A step is kept where the largest distance from the mean
falls at both the slow and the fast corner and setup stays where it was,
and at most eight steps are made a pass.

9. Final revision placement
===========================

The final revision's tile is placed from the signed-off base database, so
that the logic it shares with the base keeps the base's placement. The
floorplan stage runs with the base's own scripts, and the placement stage
stops when the outline, rows, pins, macros, taps or rail stub blockages
differ from those of the base database in any point. Global placement is
replaced by ``flow/lib/incremental_place.tcl``, and repair, detailed
placement and every later stage run as in the base. The stage is chosen by
naming the base database, for example ``make REVISION=final
BASE_DB_ppe_tile=build/flow/ppe_tile/final.odb place-ppe_tile``. Without
``BASE_DB_ppe_tile`` the final revision is placed from scratch.

The stage takes the following steps.

1. The netlist is prepared as in global placement: synthesis buffers are
   removed and the ports are buffered.
2. Each instance of the final netlist is matched with the base by the
   rules below. A matched instance takes the base's place, orientation and
   master, so the kept cells are legal among themselves and keep the
   base's sizing and Vt.
3. A net of more than 30 loads whose driver is kept, or is a port, takes
   the base's buffer tree below that driver, with each buffer at its base
   place and each kept load on its base branch. Every other base cell
   without a match (clock tree, repair and hold buffers, fill and renamed
   gates) is dropped.
4. Each new cell starts at the mean position of the cells and ports on its
   nets of at most 30 pins, found in twelve passes so that chains of new
   cells reach their placed neighbours.
5. Kept cells in every 10 um bin whose seeded density exceeds the
   placement density by more than 0.1, and in the bins around it, are
   released and move with the new cells from here on. Held everywhere,
   the kept cells left the final tile's step tables 76% to 78% of the
   register window's corner, and the route stalled there
   (ppe_tile-final-route-1). The flow's global placer then spreads the new
   and released cells to the placement density, with every other kept
   cell held in place.
6. The new and released cells are legalized into the sites that the kept cells, taps,
   macros and blockages leave free, by ``scripts/place/abacus.py``, and
   new loads of a kept buffer tree join its nearest branch.
7. The detailed placer's improvement (``improve_placement``) runs with the
   kept cells held in place, and the scan chains are stitched by location
   as after global placement.

The matching rules are given in the following table.

======================  ===================================================
Instance                Kept when the base holds an instance of
======================  ===================================================
Flop                    the same name (taken from the RTL register)
Gate, buffer, tie       the same name, the same function (master without
                        drive strength and Vt) and the same net name on
                        every output pin
======================  ===================================================

Gate names are numbered per module by synthesis, and the numbers shift in
a module whose logic changed, so a name alone does not identify a gate.

The legalization follows "Abacus: fast legalization of standard cell
circuits with minimal movement", chapter 3 (Clusters and dynamic
programming). Each free row segment between kept cells is taken as a row,
every cell has unit weight, and the rows are tried outward from the
cell's own until the vertical distance alone exceeds the best cost. The
flow's own legalizer (``detailed_placement``) puts each cell in the
nearest free site found by a search around it and forms no clusters, so
the project has its own. The first pass of ``improve_placement`` is the
independent set matching of "Independent set matching", section "The
algorithm", followed by global and vertical swaps, reordering and random
moves, all within the flow's displacement limit (``DPO_MAX_DISPLACEMENT``).
The flow's detailed placement after repair runs it again with every cell
free to move.

The fraction of cells kept, the moves at each step and the comparison with
a placement from scratch are recorded in the run record
ppe_tile-final-place-1. ``make REVISION=final BASE_DB_ppe_tile=...
place-shift-ppe_tile`` writes the cell moves, wire length and slack of a
placed database against the base to ``place_shift.txt``.

9.1 Final top
-------------

The final revision changes the tiles alone: the top's RTL and constraints
are the base's, and the tile keeps its outline, pins and pin order (the
``[frozen]`` table of the final tile's sign-off configuration); its LEF
differs from the base tile's only in the height of its obstructions,
which end at 168.143 um against 168.107 um, on LVTN to SLVTP and on M1 to
M5 (an earlier form of this section named the implant layers alone; the
final top's sign-off lists all eleven, ppe_top-final-eco-2). The final
top therefore starts from the base top's
closed routed database (``build/flow/ppe_top/eco.odb``, the result of
its ECO stage before its hold stage, named by ``ECO_BASE_ppe_top``; the
final top runs its own hold stage against the final tile's views) and keeps its floorplan, bus plan, grid, placement,
clock trees and routing. Its ECO stage times it afresh on the final tile's
hand-off views and repairs what they change, with the base's passes and
scripts, and its final stage merges the final tile's GDS. The stage stops
unless the final top's synthesized netlist equals the base's but for the
source paths that synthesis writes into it
(``scripts/views/same_netlist.py``). ``make REVISION=final ECO_BASE_ppe_top= ...`` builds the final top
from its own floorplan instead.

The database taken over carries the base tile's abstract as the
``ppe_tile`` master, whose obstructions end 36 nm lower than the final
tile's LEF, and sign-off's macros check failed on them
(ppe_top-final-eco-2). odb keeps a master's obstructions when they are
destroyed one by one, so before its first pass the stage reads each
macro master of the database again from the level's LEFs
(``flow/lib/eco_carry.tcl``): the master is read into a library of its
own, every instance takes it, and the old master is destroyed, once
outline and pins have been found equal. The final top's stage replaced
the tile's master (11 obstructions differ) and read the SRAM's and the
solver's again with the same obstructions (ppe_top-final-eco-3).

The port delays of both tops count from the register nearest the mean
clock arrival, which the clock tree stage chose on its own layout and
wrote into the constraints of every later stage, while sign-off chooses
it again on the finished layout. On the final tile's views the two
differed by 16.5 ps at SS, and the final top missed setup by 9.6 ps on
``cfg_in_tvalid`` (ppe_top-final-eco-2); with the mended RTL the base top
missed hold at FF by 6.4 ps on 48 scan input paths that its ECO read at
+4.1 ps (ppe_top-route-7). In each ECO pass of the top, in both
revisions, a session of its own therefore reads the pass's extracted
parasitics, then the level's constraints, and writes them with the
register chosen on that layout; the repair then reads them.

That session loads both corners and chooses one register for both, the
slow corner's, while sign-off times each corner in a session of its own
and chooses there: on the base top of ppe_top-eco-3 it chose
``u_replay/blk_data[44]`` at SS and a register of the ring stop's request
engine at FF, and read hold at FF -1.1 ps on 8 tap input paths that the
ECO read at +1.9 ps. The ECO of the top also takes placed and routed
edits only where a corner misses, so it left those paths below its own
8 ps margin. After the ECO, a hold stage (``make hold-ppe_top``,
``flow/lib/eco_hold.tcl``) therefore extracts the database in a session
with the fast corner alone, reads the constraints there, so that they
choose the register as sign-off's fast session does, and repairs hold to
8 ps; the ECO's route step routes the new cells. It runs two such passes,
of which one that finds hold within the margin changes nothing, and a
last session times both corners for the log. The final stage reads its
database.

That session also reads the level's own repair settings
(``flow/ppe_top/eco_carry.tcl``), which the flow alone uses: the tiles'
clock pins carry 33 ps of hold uncertainty, 25 ps above the constraints'
8 ps. Flat timing of ppe_top-final-eco-3 read hold at FF 21.6 to 23.7 ps
below the top's own figure on the scan inputs of ``u_tile0``, ``u_tile2``
and ``u_tile3`` (-10.3 ps against +12.5 ps from ``scan_in[66]``), since
the tile's Liberty view gives each input a scalar hold arc made with the
tile's own clock port, while that top drove each tile's ``clk`` through
85 ps to 90 ps of slew and 23 ps to 26 ps of wire that launch and
capture do not share (checks document, section 3.5). The margin stays
with the driver now beside each pin, which has not been timed flat.
