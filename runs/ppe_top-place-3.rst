.. ===========================================================================
.. ppe_top-place-3.rst  Top placement with 88 scan chains
.. ===========================================================================

ppe_top-place-3: top placement with 88 scan chains
==================================================

Run by ``make place-ppe_top THREADS=4`` at commit ``de21fb4``, after the
scan bus grew to 88 chains (12 of them the top's own) and the ring pins
moved east of the solver. The partitions were read through the views of
ppe_tile-place-2 and ppe_solver-place-3. The placement report reads:

.. code-block:: text

   setup WNS (ps)                   -386.4
   setup TNS (ps)                 -10416.5
   hold worst slack (ps)              15.2
   Vt SL (% of cells)                 18.5
   utilization (%)                     6.2
   global route overflow               730

Two groups of paths fail. The worst is ``scan_out[11]``: the stitcher cut
the top's flops into twelve stripes of equal count from west to east and
gave them to the chains in the order of their pins, but all twelve pin
pairs stood at the west end (x = 13 to 22 um). Chain 11 then ended in the
tap's east stage at x = 621 um, and its port buffer drove 3,235 fF of wire
back to the pin (slew 1,072 ps, arrival 1,156 ps against 770 ps).

.. code-block:: text

   u_tap_east_stage/beat_valid_out$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   45.25
   scan_out_buffer_11/Y (BUFx24_ASAP7_75t_SL)                          84.54
   scan_out[11] (out)                                     3234.70 fF  1156.41
                                                                    -386.41 slack

The other 400 or so failing endpoints are the SE pins of the tap's west
stage. The ring pins, and ``scan_en`` with them, had moved to x = 400 um,
and the enable crossed 390 um of die through 13 buffers (949 ps) at the
functional period. Neither sign-off mode times ``scan_en``, since both
hold it constant, so this path exists only in the flow's constraints.

The flop stripes show where the top's 3,407 flops stand: two stripes lie
between x = 7 and 65 um (tap west stage, block buffers, replay), one
spans x = 65 to 354 um, eight lie between x = 354 and 455 um (ring stop
and sequencer east of the solver, 1,139 and 168 um2 of cells) and the last
holds the tap's east stage.

The trial route overflows on 730 resources, 481 of them between x = 350
and 400 um and y = 25 to 75 um, over the east half of the solver and the
channel above it, as in ppe_top-place-2. Moving the ring pins east did not
cure it. The nets there are repair buffers, the hub (``u_hub``), the tile
column and register read buses (``tile2_col_data``, ``tile2_rdata``,
``reg_rdata_any``) and the tap's middle stage. They run from the ring stop
and the sequencer east of the solver to the hub and the tiles' pins, and
over the solver only M6 runs east to west.

Fixes for ppe_top-place-4:

- The top's twelve scan pin pairs stand south of their stripes and outside
  the solver's span (flow/ppe_top/pins.tcl).
- The flow's constraints give ``scan_en`` the scan period of 10 cycles by a
  multicycle path with its written reason. The sign-off modes are unchanged.
- The top's global routing keeps 10% of M6 and M7 in reserve instead of
  25%, since over the partitions those layers carry no pins
  (flow/ppe_top/fastroute.tcl).

Placement without the timing repair of the flow's last stage, the CTS and
routing were not run on this database.
