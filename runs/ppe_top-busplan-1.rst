.. ===========================================================================
.. ppe_top-busplan-1.rst  Planned top buses, channels and south band
.. ===========================================================================

ppe_top-busplan-1: planned buses and channels, judged at global route
=====================================================================

Run from synthesis to global route by the engine directly (``make -n``
command lines, NUM_CORES of 2 to 4) in a build folder of its own, against
development views: the LEF written by ``write_abstract_lef`` from each
partition's floorplan database (tile 138.564 x 168.48 um, solver 150.012 x
62.1 um) and the Liberty of ppe_tile-route-6 and of the solver's earlier
hand-off. The top's grid came from the committed ``flow/ppe_top/pdn.tcl``,
since the script in the work tree was being reworked and stopped with
PDN-0179. No detailed route was run. Picture (the database after the
clock tree, fences in grey, banks in the band and channels):
ppe_top-busplan-1.png.

Plan
----

The tap gets one fixed BUFx4 a bit in the channel between ``u_tile0`` and
``u_tile1`` and in the channel between ``u_tile2`` and ``u_tile3``, each on
the row of its track, and keeps its three registers. The block bus and the
column broadcast get a launch bank and three banks along the band under
the tile row. The 1,348 bank buffers are fixed, and they and the 178
buffers that split the capture branch off the tap are dont_touch with
their nets. The ring stop, the hub, the sequencer and the replay stand in
fences, and the band and the two outer channels are closed by hard
blockages after global placement (floorplan document, section 5).

Before fixing anything, the longest block bus bit (about 480 um to
``u_tile3``) was timed with OpenSTA on the views' Liberty at SS, a 5%
derate and the flow's M6 RC, as a chain of BUFx4 with 95, 150, 150 and 60
um segments: 457 ps from the launching clock against about 560 ps of the
top's share, slews at most 128 ps. No pipeline register is needed.

Placement and clock tree
------------------------

The first placement (R1) left the replay, the capture, the local registers
and the reset control free, and the resizer added 3,814 buffers on 1,408
nets, many of them over the partitions. Its legalization had not ended
after 22 minutes and was stopped. R2 fences those modules as well and
plans the column broadcast. Its resizer added 441 buffers on 224 nets, and
placement ended at +21.1 ps on ideal clocks.

Four faults of the plan's own scripts were met and fixed on the way:

- Blockages made before global placement diverged the placer (GPL-0304):
  it counts blockage area inside every fence, and the tap fences had less
  than no free area. They are now made after global placement.
- One blockage over a whole channel failed the placement check on 3,941
  taps, end caps and banks standing under it ("Placed in rows"). The
  blockages now cover each row around its fixed cells, 2,910 in all.
- Fence edges off the row grid failed the region check on 24 cells. The
  edges now snap to rows and sites.
- The tree builder placed the buffers below the middle tap stage's region
  taps over the tiles, and the legalizer moved them 80 to 140 um into the
  south band (396 ps on one buffer's wire). The trunk then had to delay
  every other branch, and its worst error was 112 ps. A buffer whose loads
  all stand in one fence now joins it (1,152 joined). The trunk error fell
  to 52.9 ps, with mean register arrivals of 541 to 605 ps at SS and 289 to
  340 ps at FF.

The clock tree stage fixed 204 trunk buffers on channel sites, at most
0.24 um from their place, and ended at +1.1 ps setup and +14.1 ps hold on
placement parasitics, with 2,401 hold buffers.

Global route
------------

GR1 left 4 gcells over on M6 and read, on its own parasitics:

.. code-block:: text

   worst slack max -882.0
   worst slack min -63.1
   tns max -110252.0
   blk_bank3_165/A                       320.00 2141.42 -1821.42 (VIOLATED)
   tap_east_bank_88/A                    320.00 1313.32 -993.32 (VIOLATED)

The guides of the planned nets showed the cause: ``tap_west_bank_71_net``
ran from its bank up the channel on M3 and 145 um along the top edge of
``u_tile1`` on M2, and the block bus went the same way on M7, M3 and M2.
The partitions' views leave their core margins (about 1 um) without
obstruction on M1 to M5, and the router used those strips. GR2 closes each
partition's outline with routing obstructions on M2 to M5, except 1.2 um
along its pin edge. A region adjustment of 100% on the same boxes was
tried first and raised the capacity of M2 to M5 tenfold (GRT-0053, -960%
to -4,900%), so it was stopped at once.

GR2 ran 30 extra passes in 25.2 minutes and left 25 gcells over by one
track (20 on M6, 3 on M2, 2 on M4), all in the band above the solver and
over the lower edge of ``u_tile1`` and ``u_tile2``, where the ``col_out``
buses into the hub, the register read data, the ``res_`` bus, the block
bus and the broadcast all cross. The band and the outer channels hold only
planned cells, as counted by ``flow/ppe_top/grt_post.tcl``:

.. code-block:: text

   channel band: taps 568 banks 809 trunk 59
   channel 0: taps 1248 banks 178
   channel 1: other 26 trunk 4 {fence tap_middle} 458 taps 1248
   channel 2: taps 1248 banks 178

The 26 other cells in the middle channel are the clock tree buffers of the
middle tap stage, inside its fence. The runs are compared in the following
table (timing on each route's own parasitics, slew misses against the
Liberty limit of 320 ps).

==============================  ===============  ===============  ===============
Figure                          ppe_top-route-4  GR1              GR2
==============================  ===============  ===============  ===============
Gcells over at the end          0                4                25
Setup WNS, SS (ps)              -766.4           -882.0           -856.1
Setup TNS, SS (ps)              not recorded     -110,252         -144,240
Hold WNS (ps)                   -40.5            -63.1            -129.9
Slew misses                     not recorded     906              912
Capacitance misses              not recorded     18               31
Unplanned cells in the band     1,642 (route-3)  0                0
Global route runtime (min)      17.8             22.5             25.2
==============================  ===============  ===============  ===============

The worst paths of GR2 are given in the following table.

====================================  ==============================  ===========
Start                                 End                             Slack (ps)
====================================  ==============================  ===========
``u_tile0`` (``reg_rdata``)           ring stop ``answer_data[19]``   -856.1
``u_sequencer/seq_acc_start``         ``u_tile3``                     -846.0
``u_tap_middle_stage`` (valid)        ``u_tap_east_stage``            -457.1
``u_replay/blk_data[96]``             ``u_tile3``                     -597.5
``u_tap_west_stage`` bit 67           ``u_tap_middle_stage``          -95.4
====================================  ==============================  ===========

The first two run on buses left to the placer (``reg_`` read data from
``u_tile0``, about 280 um, and the ``seq_`` broadcast), whose repair
buffers now stand in the south band away from their route. The planned
nets are detoured as well. ``middle_data[23]``, 147 um straight over
``u_tile2`` between its stage inverter and its bank (both on the row at
y 99.36), was routed from the bank down the channel on M2 and M3 into the
band, 52 um west on M4, and back up over ``u_tile2`` on M6 and M7 in
steps, and its bank input slew reads 1,905 ps. The block bus segment from
the second to the third bank runs on M2 to M4 in the band. The bank
placement holds, but the router still spends the band's and the tile
edge's horizontal tracks on the unplanned buses first, and the planned
nets go round them.

The next run needs the horizontal demand at the solver's north edge cut
or the planned nets routed first: the ``col_out`` buses into the hub and
the ``reg_`` read data planned with banks of their own on a path over the
solver's middle height on M6, or the planned bus nets routed by script
before the global router, and the band widened to 12 um if that is not
enough. The soft blockage at the solver's east end is gone, since the hard
blockage over the band covers it and no unplanned cell stands there. The
legalizer's reach over the whole die and the clock nets' loss of their
non-default rule in ``grt.tcl`` were kept: no run without them was
judged. A legalization of R2's placement with a reach of 60 x 40 um had
not ended after 4.5 minutes and was stopped.

Not checked
-----------

Detailed route, extraction, the ECO, sign-off and flat timing were not
run. No repair ran after global route, so the slew and hold figures are
those of the clock tree stage's repair on placement parasitics. The
partitions' views are development views: final Liberty of the new outlines
does not exist yet. The hub in the lower half of its band (a third run,
meant to spread the ``col_out`` buses over the solver's height) was
stopped in placement with -669 ps on ring stop paths and was not judged.
