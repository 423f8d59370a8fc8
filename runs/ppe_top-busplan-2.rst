.. ===========================================================================
.. ppe_top-busplan-2.rst  Every crossing bus planned, trunk rebalanced
.. ===========================================================================

ppe_top-busplan-2: every crossing bus planned, judged at global route
=====================================================================

Run from floorplan to global route by the engine directly (``make -n``
command lines, NUM_CORES of 1 to 4) in a build folder of its own, from the
synthesized netlist of ppe_top-busplan-1. The views were the tile's
development view of ppe_top-busplan-1 (LEF from its floorplan database,
Liberty of ppe_tile-route-6) and the solver's plan view
(``build/flow/ppe_solver/plan``). The grid came from the committed
``flow/ppe_top/pdn.tcl``. Placement ran once. The tree stage ran five
times on that placement (T1 to T5 below) and global route twice, on T1
(GR1) and on T5 (GR5), which is the state of the committed scripts. A
route on T3 was stopped once T4 was ready. After the last edits to the
scripts (message numbers and comments) the floorplan and the tree stage
were run once more and gave the same figures. No detailed route was run.
Picture (the database after T5, fences in grey): ppe_top-busplan-2.png.

Plan
----

Every other crossing bus now has fixed banks as well (floorplan document,
section 5.3): the ``col_out`` buses of ``u_tile2`` and ``u_tile3`` into
the hub, the ``reg_`` write bus from a launch bank over the ring stop, the
read data of ``u_tile0``, the ``seq_`` starts from a launch bank over the
sequencer, the status bits of ``u_tile3`` and the reset. The 33 gates of
the read-data OR join the ring stop's fence. That makes 1,727 bank
buffers, against 1,348. The other buses stay within one segment of their
fence and have no bank.

The bank cells are connected to VDD and VSS before they are made
dont_touch. The grid stage of ppe_top-busplan-1 logged PDN-0189 1,001
times, this run none.

The first placement stopped in the resizer with ODB-0373 and then with
RSZ-3006: the net into the reset's launch bank, ``reset_n``, also feeds
the reset logic of every fence in the south band, and kept, it could not
be buffered. The net into a launch bank and the launch bank's input are
now left to repair. Placement then added 214 buffers on 115 nets (441 on 224 in
ppe_top-busplan-1) and ended at +13.0 ps on ideal clocks, in 5.2 minutes.

Clock trunk
-----------

The spine now starts in the middle of the sinks, 79 um west of the clock
port, and each end lies five nodes from the root. The tree stage was run
with four rules for the target and the partitions' branches, on the same
placement. The mean register arrivals on placement parasitics, as the
trunk reports them, are given in the following table. A partition's is its
pin's arrival plus the mean of its view's clock tree paths.

===============================  ==========  ======  ==========  ==========  ==========  ==========  ==========
Trunk                            Target SS   Worst   Top's own   Top's own   Partitions  Partitions  Hold
                                 / FF (ps)   error   sinks, SS   sinks, FF   against     against     buffers
                                             (ps)    (ps)        (ps)        target, SS  target, FF  inserted
===============================  ==========  ======  ==========  ==========  ==========  ==========  ==========
ppe_top-busplan-1                544 / 303   60.4    532 to 605  265 to 317  +9 to +28   +7 to +37   2,401
T1: partitions set the target    605 / 360   58.1    582 to 662  301 to 355  -11 to +18  -12 to 0    4,157
T2: target from the top's sinks  566 / 316   43.6    530 to 604  275 to 327  -1 to +39   +3 to +44   4,052
T3: every partition one node     585 / 333   63.3    560 to 648  291 to 359  -19 to +28  +1 to +13   4,009
nearer the root
T4, T5: outer partitions one     585 / 333   42.9    561 to 628  291 to 341  -18 to +12  0 to +13    3,884
node nearer the root
===============================  ==========  ======  ==========  ==========  ==========  ==========  ==========

With the partitions in the target (T1), the top's own sinks could not meet
both corners: a view's tree scales differently between SS and FF from the
top's, and every ladder step adds twice as much at SS as at FF. With the
target from the top's sinks alone (T2), ``u_tile0`` and ``u_tile3`` at the
ends of the spine came 39 and 28 ps late at SS and 44 and 35 ps at FF, since
a partition's tree is 40 to 60 ps deeper than a region tap's and the top's
own sinks there take no ladder step. Branching every partition one node
nearer the root (T3) crowded the root node, and the middle tap's upper
half came 47 ps late. The committed rule (T4) moves only the partitions
more than one node from the root. T5 differed from T4 only by a ladder
sized at both corners, which chose the same steps, and was taken out
again. Its figures at the end of the tree stage:

.. code-block:: text

   trunk: round 5, target mean arrival 585.0 ps slow, 333.0 ps fast, worst error before it 42.9 ps, 0 branches moved
   trunk: sink u_tile0/clk, node -3, ladder step 0, mean register arrival 567.1 ps slow, 341.5 ps fast
   trunk: sink u_tile1/clk, node -1, ladder step 4, mean register arrival 591.8 ps slow, 342.3 ps fast
   trunk: sink u_tile2/clk, node 1, ladder step 4, mean register arrival 593.8 ps slow, 343.9 ps fast
   trunk: sink u_tile3/clk, node 3, ladder step 0, mean register arrival 570.5 ps slow, 345.5 ps fast
   trunk: sink u_solver/clk, node 0, ladder step 5, mean register arrival 596.9 ps slow, 333.4 ps fast
   trunk: sink trunk_tap_7/A, node 1, ladder step 7, mean register arrival 566.7 ps slow, 292.8 ps fast

The port registers are not yet at the mean at every corner. The ring
stop's lower region (``trunk_tap_7``, 158 registers) stays 18 ps early at
SS and 40 ps early at FF, and the west margin's upper half
(``trunk_tap_1``) 18 ps late at SS. Hold repair is not yet the exception
either. Of the 3,476 hold buffers in T5's database, 2,018 end on a scan
flop's SI pin (2,164 of 4,265 in ppe_top-busplan-1): shift paths from
one flop's QN to the next flop's SI, with no logic between them, that miss
the 15 ps repair margin. 174 end on the write data of ``u_block_buffer1``,
and none on a partition pin. The shift paths need their chains stitched
with a delay of their own, or a smaller margin on SI pins, which this run
did not try.

The clock slew at the capture's 225 register pins is at most 24.6 ps at
SS on T5's tree (placement parasitics), and 60.7 ps at the clock gate
that feeds them, against 234.1 ps at TT on 44 register pins in the
sign-off of ppe_top-route-4. No register pin hangs on a long leaf net at
this stage. It was not measured on route parasitics.

Scan hold
---------

Before hold repair, every partition ``scan_in`` pin whose hold slack in
the top's view is under 45 ps gets BUFx2 delay buffers beside the pin
until it reaches that: the flat miss of 26.5 ps on top of the 15 ps
repair margin. On ppe_top-busplan-1's tree that took 54 buffers, all on
``u_tile0`` (slack 4.4 to 17.8 ps before, 45.5 to 56.1 ps after). With
the rebalanced trunk T5 needed none: ``u_tile0`` stands 8.5 ps late at FF
against 37 ps before. The scan inputs of ``u_tap_west_stage`` and
``u_sequencer`` are the top's own flops and are left to the hold repair
with its 15 ps margin. On GR5's parasitics the scan inputs read -183.3 ps
of hold, with the clock off its plan (next section), so the repair is not
yet shown to hold after routing.

Global route
------------

GR5 left one gcell over by one track, on M6, and read on its own
parasitics:

.. code-block:: text

   worst slack max -718.4
   worst slack min -203.1
   tns max -151162.1
   channel band: taps 568 banks 1188 trunk 54
   channel 0: taps 1248 banks 178
   channel 2: taps 1248 banks 178

The runs are compared in the following table (timing on each route's own
parasitics, slew and capacitance misses against the Liberty limits,
counted in the stage's report).

==============================  =================  ===========  ===========
Figure                          ppe_top-busplan-1  GR1          GR5
                                (GR2)
==============================  =================  ===========  ===========
Gcells over at the end          25                 10           1
Setup WNS, SS (ps)              -856.1             -537.2       -718.4
Setup TNS, SS (ps)              -144,240           -168,062     -151,162
Hold WNS (ps)                   -129.9             -46.0        -203.1
Slew misses                     912                805          755
Capacitance misses              23                 4            8
Bank buffers                    1,348              1,727        1,727
PDN-0189 warnings               1,001              0            0
Global route runtime (min)      25.2               25.6         25.7
==============================  =================  ===========  ===========

The worst setup and hold slack through each bus on GR5 is given in the
following table (``grt_post.tcl``, through the banks or the partition
pins).

==========================  ==========  =========  ==========================
Bus                         Setup (ps)  Hold (ps)  Note
==========================  ==========  =========  ==========================
Tap, west to middle         -61.5       80.6
Tap, middle to east         -103.9      -144.8
Block bus                   -385.1      91.9       on GR1 detoured over
                                                   ``u_tile2``
Column broadcast            51.2        71.9
``col_out``, ``u_tile0``    542.6       109.7
``col_out``, ``u_tile1``    574.6       42.6
``col_out``, ``u_tile2``    253.8       211.6
``col_out``, ``u_tile3``    -173.0      327.4
``reg_`` write              -357.0      82.6       launch 1,207 ps, ``u_tile0``
                                                   pin 745 ps
``reg_`` read, ``u_tile0``  -70.4       105.9
``reg_`` read, others       105.1       -22.4
                            or more     or more
``seq_`` starts             269.7       50.1
``seq_`` status             26.9        25.1
``res_``                    341.8       -165.6
Reset                       -198.5      228.1
Scan in                     234.3       -183.3
Scan out                    309.2       108.1
==========================  ==========  =========  ==========================

The congestion is gone, but timing on the route's parasitics is not that
of the planned wires. Two causes were seen:

- The clock arrives about twice as late as planned. The trunk's nodes and
  ladders stand in the band under the tile row, whose horizontal tracks
  the buses now fill, and the clock nets are detoured with them. The
  launching register of the worst path, in the ring stop, has 1,204 ps of
  clock network delay on GR5's parasitics (853 ps on GR1's), against a
  mean of 567 ps at SS for its region on placement parasitics. The stub
  from the clock port to the spine's root node runs about 145 um, up
  beside the solver's east edge and west along the band, in three nets
  between BUFx12 buffers. Their route guides add up to 1,437 um on GR5
  (1,030 um of it on M7, up over the tile row and back) and 870 um on
  GR1. The
  partitions' pins see 745 ps (``u_tile0``) to 921 ps (``u_tile3``), so
  the trunk's balance is lost, which accounts for the ``reg_`` write, the
  reset and most of the hold misses in the table.
- Planned nets are still detoured where the band is full. On GR1 the
  block bus segment from the second to the third bank
  (``blk_bank2_11_net``, 150 um between its banks) was routed with 343 um
  of M7 and 112 um of M3, up over ``u_tile2`` and back, and took 759 ps.
  GR1's gcells over were on M6 over the middle of ``u_tile2`` (y 162 um,
  tap and block bus) and over the middle of the solver (y 35 um, the read
  data of ``u_tile0`` and the solver).

The worst path of GR5 is no crossing bus: the local register read data
from ``u_registers`` (in the sequencer fence, west of the solver) to the
ring stop (east of it) takes 915 ps on one wire. That bus is internal to
the top and was left unplanned.

The next run needs the clock trunk kept out of the buses' way: routed
before the buses (by script, or with the tree's double-spacing rule on the
trunk nets alone), or its stub and spine given tracks that the buses
cannot take. The
local register bus needs banks, or ``u_registers`` a fence beside the ring
stop. The band may have to widen to 12 um.

Not checked
-----------

Detailed route, extraction, the ECO, sign-off and flat timing were not
run, so the scan hold figures are the top's view at the tree stage, and
the flat miss was not measured again. No repair ran after global route.
Clock arrivals on route parasitics were read only from the stage's own
path reports: a separate session cannot estimate parasitics from the
route guides (GRT-0008), and the skew between the partitions and the
top's registers at SS and FF is therefore given on placement parasitics
only (tree stage above). The tile's view is still the development view of
ppe_top-busplan-1, since the tile's plan view was not written in time.
The grid was not checked. The column broadcast's bank chain was timed by
hand (floorplan document, section 5.4); the other new chains were not.
