.. ===========================================================================
.. ppe_top-busplan-3.rst  Clock under the root, local bus over the solver
.. ===========================================================================

ppe_top-busplan-3: clock port under the trunk's root, local register bus over the solver
========================================================================================

Run from floorplan to global route by the engine directly (``make -n``
command lines, NUM_CORES of 4 at most) in a build folder of its own, from
the synthesized netlist of ppe_top-busplan-1. The views were the tile's
hand-off view of ppe_tile-route-7 and the solver's hand-off view as it
stood at 21:45 UTC, before its Liberty was rewritten. The grid came from
the committed ``flow/ppe_top/pdn.tcl``. The floorplan and placement ran
twice, the tree stage five times and global route six times, three of
them to the end (GR-c, GR-e and GR-f below). GR-f is the state of the
committed scripts. No detailed route was run. Picture (GR-f's database,
with the clock port under the solver): ppe_top-busplan-3.png.

Clock trunk
-----------

In ppe_top-busplan-2 the stub from the clock port beside the ring pins to
the spine's root ran in the band and was detoured over the tile row (1,437
um of guides for 145 um). The clock port is now on M7 under the middle of
the core (x 304.7 um), and the root buffer stands right above it in the
band as the spine's middle node, so the trunk has no stub. The port's net
was routed as planned on GR-e and GR-f (GR-e shown):

.. code-block:: text

   clk                 M6    3.4 M7   69.0                  x 304.4-307.2 y 0.0-69.0
   trunk_root_net      M4   43.9 M5   55.3 M6  143.1 M7  222.3   x 244.5-364.8 y 53.6-97.5
   trunk_west2_net     M4   64.4 M5    3.4                  x 124.3-187.0 y 65.5-69.0
   trunk_east1_net     M4   50.7 M5   22.8 M6   21.7 M7   17.7   x 365.4-425.2 y 51.3-69.0

The spine outside the solver's span routes straight on M4. The root's own
net, which feeds both first nodes and the middle ladder, is still routed
with about 470 um of guides for 130 um, over the solver and up into the
tile row.

The tree stage's rounds of branch moves did not settle: six branches
swung between two steps, and the last round left the state with 92.2 ps
of worst error, not the one with 43.2 ps. A gated word of the request
engine was then clocked 160 ps before the address register that feeds it,
counting the 5% derates (112 ps without them). The trunk now sets the branches
back to the round with the smallest error:

.. code-block:: text

   trunk: round 9, target mean arrival 540.6 ps slow, 303.3 ps fast, worst error before it 43.2 ps, 6 branches moved
   trunk: branches set back to the round with 43.2 ps of worst error

Even so, a word register of the request engine was still clocked 110 ps
before that address register, counting the derates (61 ps without them),
at the tree stage in a session of its own with the same wire values. The trunk's own figure for that
gate's registers was within 20 ps of the target, and the difference was
not traced.

The mean register arrivals are given in the following table, at the tree
stage of GR-c and GR-e as the trunk measures them (placement parasitics)
and on GR-e's and GR-f's parasitics (``grt_post.tcl``). A partition's figure is its pin's arrival
plus the mean of its view's clock tree paths, given against the mean of
the top's own registers.

==========================  ===============  ===============  ===============
Sinks                       Tree stage,      GR-e,            GR-f,
                            SS / FF (ps)     SS / FF (ps)     SS / FF (ps)
==========================  ===============  ===============  ===============
Top's registers, mean       557.7 / 287.9    642.5 / 346.6    643.3 / 344.3
Top's sinks (tree) or       511 to 584 /     567 to 666 /     582 to 656 /
fences (route), means       267 to 318       299 to 387       309 to 374
``u_tile0``                 +2.8 / +42.2     -31.2 / +18.6    -3.6 / +42.6
``u_tile1``                 -19.3 / +23.0    -72.9 / -18.0    -20.0 / +19.5
``u_tile2``                 -15.9 / +25.1    -17.4 / +26.4    -13.5 / +24.7
``u_tile3``                 -39.9 / +26.1    -21.4 / +44.6    -37.3 / +33.4
``u_solver``                -7.7 / +10.9     -55.4 / -24.6    -55.1 / -31.0
==========================  ===============  ===============  ===============

The tile's new view is 12 ps deeper at SS and 8 ps at FF than the one the
trunk was last tuned on, and a view scales by 1.57 between SS and FF
against 1.78 for the top's own tree, so a tile balanced at SS is about
20 ps late at FF. On GR-f the partitions' clock pins see 336 to 370 ps at
SS and 167 to 215 ps at FF, and the top's registers range from 532 to
677 ps at SS. Sign-off wants the port registers within 30 ps of the mean,
which no stage meets yet. The trunk shares only its root between distant
regions, so the 5% derates alone cost a path between the ring stop and a
far fence about 60 ps.

Band above the solver
---------------------

The first idea was a region reserve in the band over the solver's width:
a third of M2 and half of M4 and M6 kept, so that the through buses run
on M6 over the solver. Set on the band's full height it emptied M4 in the
gcells that a partition edge cuts and wrapped their capacity round
(GR-a, stopped at once):

.. code-block:: text

   M4         Horizontal    1538986      34151659          -2119.10%

With the region 1.2 um clear of the partitions (GR-c) the band carried
210 to 266 wires at each cut instead of about 490, but the router moved
them onto M6 over the tile row as much as over the solver, the root net
went up to the die's north edge (504 um of M7), and the block bus took
674 ps on one segment. GR-c ended with 131 gcells over, setup -753.2 ps
and hold -395.1 ps, and the reserves were taken out again. M6 over the
solver is not the free layer that it looks: the grid's M5 to M8 stacks
under every M8 strap leave two gcell rows in every 5.4 um with no M6
track, and the congestion report shows three tracks a gcell between them
(``capacity:3 usage:4`` at y 53.0 um, x 272 to 290 um).

The core margins under the solver and over the tile row had no
obstruction, and GR-c ran local register bits along the strip under the
solver on M2 (one bit on 161 um of M2). Those strips are now closed on M2
and M4 (``grt.tcl``).

Local register bus
------------------

The request engine's address, write strobe and write data (21 bits that
``u_registers`` uses) and the 32 read data bits now have a bank at the
east edge of the sequencer fence (x 226 um) and one at the west edge of
the ring stop fence (x 384 um), between y 6 and 20 um, so that the wire
between them crosses the solver and not the band. The round trip is
866 ps at the tree stage with equal clock arrivals (floorplan document,
section 5.4), 134 ps inside the period. On the routes it missed: by
129.0 ps on GR-e and by 46.2 ps (write) and 123.8 ps (read) on GR-f. The
crossings were routed with a median of 291 um of guides for 158 um
(GR-f), partly on M7 around the stack rows over the solver, and 11 bank
inputs saw slews of up to 483 ps against the limit of 320 ps. GR-f's
worst path is a read of ``blocks_lost``, which reaches ``u_registers``
from the capture in the south-west unplanned (451 ps of slew), and whose
capturing word register is clocked 117 ps before the launching one.

Scan hold
---------

Of the shift links that took hold buffers at the 15 ps margin, most join
two flops on different leaf nets below the same region tap or clock gate.
Links below one tap are now repaired to a hold margin of 5 ps
(``clock_post.tcl``), and links between taps and every path into a
partition keep 15 ps. The change of their hold slack from the tree stage
to GR-f's parasitics is given in the following table.

==============================  =====  ===============  ==============
Links                           Count  Change (ps)      Worst on GR-f
                                                        (ps)
==============================  =====  ===============  ==============
One leaf net                    1,539  -2.8 to +2.7     13.0
One tap, no hold buffer         1,176  -2.4 to +5.9     3.7
One tap, behind hold buffers    30     -6.3 to +0.6     2.0
Between taps, no hold buffer    38     -20.3 to +53.1   -4.6
Between taps, behind buffers    580    -23.1 to +21.1   -4.7
==============================  =====  ===============  ==============

The 5 ps margin therefore held on the route for every link below one
tap. The hold buffers are compared in the following table, counted by
the pin that each chain of hold buffers ends on.

=====================================  ==============  ==============  ==============
Figure                                 ppe_top-        Tree of GR-c    Tree of GR-f
                                       busplan-2, T5   and GR-e
=====================================  ==============  ==============  ==============
Margin on links below one tap (ps)     15              15 / 5          5
SI pins behind hold buffers            not counted     1,401 / 625     610
Hold buffers in the database           3,476           not counted /   2,654
                                                       3,129
Hold buffers ending on SI pins         1,974           not counted /   1,373
                                                       1,799
=====================================  ==============  ==============  ==============

The links left are between two taps, where the trunk's 43 ps of error
stands between launch and capture. Of the 625 links between taps on
GR-e's tree, 515 missed hold before repair, 448 of them by up to 20 ps,
so they need their buffers. The first attempt passed the link list to
``get_cells`` as one list, which did not match names with brackets
(STA-0349), so no SI pin was exempted. Each name is now passed alone. The
rule for links on one leaf net only, tried before, exempted 1,448 links
that had 15 ps already and changed nothing.

Global route
------------

GR-e kept the pins of ppe_top-busplan-2 for the tap. Its worst paths were
planned bank segments that the router detoured: the block bus's segment
from the second to the third bank drove 50.9 fF for 150 um and took
517 ps, and the tap segments, planned straight across a tile on M6, had
up to 1,039 um of guides, most of it on M7 up and down the tile:

.. code-block:: text

   tap_east_bank_49_net   M2 1.1 M3 1.1 M4 8.6 M5 12.5 M6 230.9 M7 784.9   x 454.3-600.8 y 189.2-241.7

Over a tile M6 is all but empty (117 wires at x 530 um). The cause is the
grid's stacks: the tap pins stood every 0.92 um, and by the grid's
geometry about a third of them fell on a gcell row that an M8 strap's
stacks leave without a track. For GR-f the tap pins take only M6 tracks
at least 0.95 um from an M8 strap's centre line (``pins.tcl``), 0.57 um
clear of every plate, and the tap banks follow their bits' rows. The same
net then took 359 um of guides:

.. code-block:: text

   tap_east_bank_49_net   M2 2.3 M3 21.7 M4 5.1 M5 12.0 M6 182.4 M7 135.7   x 454.3-600.8 y 186.4-242.8

GR-f read on its own parasitics:

.. code-block:: text

   worst slack max -123.8
   worst slack min -50.4
   tns max -8668.1
   M4             1255511        193619           15.42%             3 /  0 / 51
   M6             2040602        264106           12.94%             3 /  0 / 407

The runs are compared in the following table (timing on each route's own
parasitics, slew and capacitance misses against the Liberty limits).

==============================  =================  ===========  ===========  ===========
Figure                          ppe_top-busplan-2  GR-c         GR-e         GR-f
                                (GR5)
==============================  =================  ===========  ===========  ===========
Overflow (tracks)               1                  131          5            484
Setup WNS, SS (ps)              -718.4             -753.2       -305.6       -123.8
Setup TNS, SS (ps)              -151,162           -91,743      -17,589      -8,668
Hold WNS (ps)                   -203.1             -395.1       -40.5        -50.4
Slew misses                     755                not counted  733          582
Capacitance misses              8                  not counted  11           9
Global route runtime (min)      25.7               41.5         28.4         30.9
==============================  =================  ===========  ===========  ===========

GR-f's overflow lies in 439 gcells, one to three tracks each, mostly on
M6. 324 of them are over the solver and in the band above it (x 200 to
400 um, y 0 to 80 um). The congestion reports of its passes fell from 653 gcells to 97 by
the 25th and rose again to 184 by the 30th, and GR-e, from the other
placement, ended with 5. Over the solver M6 is the only horizontal layer,
and the stack rows leave three tracks in some gcells, so the through
traffic that the band sheds there is close to that layer's capacity.

The worst setup and hold slack through each bus on GR-e and GR-f is given
in the following table.

==========================  ===============  ===============
Bus                         GR-e, setup /    GR-f, setup /
                            hold (ps)        hold (ps)
==========================  ===============  ===============
Tap, west to middle         -131.1 / 50.6    -70.7 / 81.5
Tap, middle to east         -290.9 / -15.0   -34.3 / -5.0
Block bus                   -305.6 / 78.2    -43.6 / 72.0
Column broadcast            143.3 / 122.0    179.1 / 105.8
``col_out``, worst tile     245.0 / 40.2     293.2 / 50.2
``reg_`` write              -8.3 / 138.4     183.2 / 139.2
``reg_`` read, worst part   262.1 / 18.2     217.4 / 34.8
Local registers             -129.0 / 69.3    -123.8 / 109.7
``seq_`` starts             196.3 / 135.4    202.4 / 129.7
``seq_`` status             250.1 / 43.7     275.0 / 11.3
``res_``                    501.5 / -40.5    512.3 / -50.4
Reset                       278.1 / 167.0    324.6 / 158.1
Scan in                     120.9 / 33.6     213.6 / 38.8
Scan out                    436.4 / 39.1     370.3 / 51.3
==========================  ===============  ===============

Neither route meets the goal of no overflow, setup within about -50 ps
and hold within -30 ps. What is left is the local register bus and the
unplanned ``blocks_lost`` bits into ``u_registers``, the clock's spread
over the fences, and M6's capacity over the solver under the stack rows.

Not checked
-----------

Detailed route, extraction, the ECO, sign-off and flat timing were not
run, and no repair ran after global route. GR-c's post-route script
stopped on a variable clash after the bus table, so its clock arrivals,
scan links and slew counts were not reported. GR-e and GR-f come from two
placements of the same scripts but for the tap pins, so the share of the
tap pins in GR-f's gains is not separated from the placement's. The
solver's rewritten Liberty (after 23:00 UTC) was not taken. The round trip
of the local register bus was timed by hand for one crossing only.
Section 8 of the floorplan document still describes the trunk with a root
buffer beside the clock pin and a stub to the band.
