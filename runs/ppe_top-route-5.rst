.. ===========================================================================
.. ppe_top-route-5.rst  Top in its outline, routed in detail
.. ===========================================================================

ppe_top-route-5: top with the bus plan, routed in detail
========================================================

Run by ``make THREADS=6 final-ppe_top`` from synthesis to detailed route
with the scripts of commit ``64e07c3`` (bus plan, grid and fences of
ppe_top-busplan-4, plus the repair after global route described in
section 1), against the hand-off views of the signed-off partitions
(ppe_tile-route-7 and ppe_solver-route-6, whose databases were rebuilt
by make after the ECO script changed and came out equal, byte for byte,
to the signed-off ones). The ECO stage is described in section 4. No
sign-off run was made. Picture (the routed database, ``routed.odb``):
ppe_top-route-5.png.

1. Trial: the engine's repair after global route
------------------------------------------------

Before this run, the tree-stage database of ppe_top-busplan-4 (GR-a) was
routed globally again in that run's build folder with the stage's
settings, except that the engine's own repair after the route was left
on (``repair_design``, then ``repair_timing`` for setup and hold, each
followed by a legalization and an incremental route) and the
legalizations took the level's reach. The route was the same as GR-a's
(no overflow). The repairs, on global-route parasitics at 4 threads:

.. code-block:: text

   [INFO RSZ-0034] Found 140 slew violations.
   [INFO RSZ-0038] Inserted 274 buffers in 140 nets.
   Took 138 seconds: repair_design -verbose -slew_margin 20
   [INFO RSZ-0094] Found 164 endpoints with setup violations.
       final |  1 |  23 |  24 |  1 |  1 |  +0.0% |  -31.700 |  -46.3 |  -46.3 |  2 | u_tile3/blk_data[99]
   [INFO RSZ-0046] Found 810 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 852 hold buffers.
   Took 552 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   worst slack max -69.2
   worst slack min 2.0
   tns max -665.4

Setup repair took the worst slack from -102.3 ps to -31.7 ps in its own
view. The hold repair to 15 ps then added 852 buffers, over 700 of them
while its worst endpoint (``u_ring_stop/u_profile_buffer/words[0][1058]``)
stayed at -2.04 ps, and after legalization and the incremental route the
stage read setup -69.2 ps. The stage (``flow/ppe_top/grt.tcl``) now
repairs slew and setup after the route and leaves hold to the ECO on
extracted parasitics.

2. Synthesis to global route
----------------------------

Stage times at 6 threads: synthesis 24 s, floorplan 11 s, global
placement 83 s, clock tree 2 min 22 s (setup +11.4 ps and hold +5.0 ps
on placement parasitics, after 3,703 and 48 hold buffers), global route
16 min 57 s. Global route ended without overflow (the same 593,698 um of
wire as GR-a), then repaired as in the trial without the hold step:

.. code-block:: text

   Took 165 seconds: repair_design -verbose -slew_margin 20
   Took 16 seconds: repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
   worst slack max -69.1
   worst slack min -15.9
   tns max -660.8

Against GR-a (-102.3 ps, TNS -2,519.7 ps, 331 slew misses) this is
-69.1 ps, TNS -660.8 ps and 251 slew misses and one capacitance miss.
The worst path is still the local register read: ``u_capture/blocks_lost[7]``
(x 35 to 88 um) through ``u_registers`` (x 224 um) and the read bus
banks across the solver into the ring stop's request engine (x 385 um),
whose capture clock arrives 104.7 ps before the launch clock (480.8 ps
against 585.5 ps at SS). The worst slews are on planned tap segments,
which repair leaves alone: ``tap_east_bank_25/A`` at 1,163 ps, on the
147 um segment ``middle_data[122]`` over ``u_tile2`` driven by an INVx3 of
the middle stage, while ``middle_data[144]`` beside it reads within the
limit. Why some tap bits route so much worse than their neighbours was
not found in this run.

3. Detailed route
-----------------

The router ran to its own end (30 passes, no early stop) in 1 hour 33
minutes on 6 threads, with a peak of 18.9 GB. Its violations after each
pass:

.. code-block:: text

   7576 755 471 58 22 17 17 8 8 8 8 8 8 8 9 9 8 8 8 8 8 9 9 6 6 6 6

against 65 after the early stop of ppe_top-route-4. The six left are
three M5 spacing and three end-of-line keep-out markers between VDD and
signal wires at y 63.275 to 63.347 um, just above the solver's north edge
(y 63.2 um): ``trunk_n0_pad6_net`` (x 287.4 um), ``col_bank2_38_net``
(x 309.0 um) and ``col_bank2_61_net`` (x 319.8 um). Read from the routed
database, the VDD shapes there are the top's own M5 stripes over the
channel above the solver, which start at y 63.3 um, the channel's lowest
row (for example x 287.412 to 287.532 um, y 63.3 to 74.112 um); the
solver's supply straps end at y 62.13 um in the top's frame. The
markers are the spacing and end-of-line keep-outs between those stripe
ends and vertical M5 signal wires that pass beside them into the
channel. No change was made for them in this run.

4. ECO
------

The ECO's timing session on the extracted route read:

.. code-block:: text

   worst slack max -26.8
   worst slack min -20.7
   tns max -262.9

The top's ECO now takes the placed and routed edits when hold misses
(``flow/ppe_top/eco_routed.tcl``). Its first repair session stopped on
the first swap, since threshold-voltage swaps tried to change the master
of a planned bank (``ODB-0368`` on ``blk_bank3_102``); the swaps now skip
dont_touch cells. The first pass was then run again (extraction, repair
and route) with the engine commands of the make recipe, started by hand:
make would first have rebuilt both partitions' ECO stages for the changed
script, which had twice given databases equal to the signed-off ones.
Only the first of the three ECO passes was run, so the route of its edits
has not been timed on extracted parasitics.

The repair session (``5_4_eco1.log``):

.. code-block:: text

   [INFO FLW-1015] eco: hold misses by 20.7 ps, so cells are placed and routed again
   [INFO FLW-0989] eco: 35 cells swapped to SLVT, worst setup -26.8 ps
   [INFO RSZ-0038] Inserted 110 buffers in 65 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
       final |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -26.800 |  -26.8 |  -26.8 |  1 | u_tile3/blk_data[95]
   [INFO FLW-1017] eco: 0 skew buffers
   [INFO RSZ-0032] Inserted 228 hold buffers.
   [INFO FLW-0996] eco: 352 new or resized cells
   [INFO FLW-0992] eco: 639 nets to route again

The one setup miss left is the block bus into ``u_tile3``
(``blk_data[95]``, -26.8 ps), which ends on a partition pin, so no skew
buffer applies and sizing found nothing. Hold was repaired to 8 ps on
the route's estimates. The route of the 639 nets ran 30 passes:

.. code-block:: text

   3259 116 73 17 16 16 5 5 4 4 4 4 4 4 6 6 4 4 4 4 4 6 6 4 4 4 4

and ended with 4 markers. The fill, report and GDS stages were then run
with the recipe's engine commands (3 min 21 s).

5. Partial sign-off run
-----------------------

``signoff run signoff/ppe_top.toml --only slack,electrical,clocks,ir,routing
-j 12`` on the finished database (no sign-off, since checks were left
out; drc, lvs and the rest were not run):

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.15505 ns, u_reset_control/reset_n$_DFF_P_/QN to u_capture/u_write_gate/u_icg/ENA; 227 of 8577 endpoints miss
         fail hold/func/FF: -0.002906 ns, tap_in_data[129] to u_tap_west_stage/beat_data_out[129]$_DFF_P_/D; 20 of 8577 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 139 pins over; worst u_ring_stop/u_profile_buffer/wire6673/A 1.081 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 203.11 ps (at most 60), u_tap_middle_stage/beat_data_out[175]$_DFF_P_/CLK; 51 of 3407 pins over
   FAIL  ir           2 of 3 items passed
         drop/VDD pass 1.933 % (at most 2.5), 13.5 mV
         drop/VSS pass 1.6553 % (at most 2.5), 11.6 mV
         pending/* fail nothing fails under the pending row ppe_top:ir: remove the row
   OPEN  routing      5 of 7 items passed (2 M5 end-of-line and 2 M5 spacing markers)

The grid with stacks on feed rows meets the top's drop limit in the
sign-off check: 1.93% on VDD and 1.66% on VSS (was 8.98% and 6.68% on
the old grid), so its pending row is removed. Setup is worse than before
the ECO (-155.1 ps against -26.8 ps): the edits' nets were routed again
without a second timed pass, and the reset into the capture's clock gate
leads again. The ECO's later passes were not run.

6. Not run
----------

A whole sign-off run, the ECO's second and third passes, flat timing and
the targets script were not run on this database.
