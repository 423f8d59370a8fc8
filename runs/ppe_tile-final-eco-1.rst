.. ===========================================================================
.. ppe_tile-final-eco-1.rst  Final tile: ECO on the routed database
.. ===========================================================================

ppe_tile-final-eco-1: final tile repaired, finished and signed off
===================================================================

The routed database of ppe_tile-final-route-1 (run B) was taken through
the ECO, finish and hand-off stages by ``make THREADS=8 REVISION=final
handoff-ppe_tile`` with the scripts of this record's commit, and judged by
``signoff run signoff/ppe_tile_final.toml``. Picture (the finished
database): ppe_tile-final-eco-1.png.

1. Placement repeated with the committed script
-----------------------------------------------

``flow/lib/incremental_place.tcl`` had been edited after run B's
placement had started, so make took the placement for stale. The
placement stage was run again with the committed script
(``make THREADS=8 REVISION=final place-ppe_tile``, 11 min 52 s). Its
``placed.odb`` had the same SHA-256 as run B's
(``5780106d2a25...``), and its displacement report was the same line for
line. The clock tree, global route and detailed route of run B were
therefore kept, and their stage stamps were renewed by hand; they were
not run again.

2. Why swaps were not enough
----------------------------

With threshold-voltage swaps alone (the tile's ECO until then), the ECO
ended at setup -32.9 ps and hold -13.3 ps at SS on the extracted route:

- Hold: write data and addresses of the SRAMs (``u_rowsum_bank``,
  ``u_column_bank0`` and ``u_column_bank1``) missed by up to 13.3 ps, which
  no swap repairs.
- Setup: five endpoints of ``u_unit_x`` and ``u_half`` (-32.9 to
  -5.3 ps). The worst, ``u_unit_x/real_low[25]``, is captured at 294.1 ps
  from ``clkbuf_leaf_10_fft_clk`` and launched at 382.3 ps from
  ``clkbuf_leaf_26_fft_clk``: 88 ps of skew inside the FFT clock's tree.
  The capture flop's own launched paths had 648 ps to spare and its data
  input 151.7 ps of hold.

3. ECO with edits and skew buffers
----------------------------------

The tile's ECO now swaps first and takes the placed and routed edits
where hold misses, or setup after the swaps
(``flow/ppe_tile/eco_routed.tcl``). The edits gained a step
(``eco_useful_skew`` in ``flow/lib/eco.tcl``): a flop that still misses
setup after sizing gets a clock buffer on its clock pin, then a second
and a third, while its launched paths keep 20 ps beyond the delay so far
and its data input 10 ps of hold. Three faults were met on the way and
fixed before this run: a net name given to ``insert_buffer`` with one
load pin was not found afterwards (RSZ-0069), path ends found before an
edit stopped the engine when read after it (signal 6), and the
incremental route after the legalization stopped on a few gcells over
capacity (GRT-0116), which the detailed router is now left to detour.

The ECO ran three passes (``ECO_PASSES``, now 1 2 3), each timing the
extracted route first:

=====  ========================  =================================================  ===============
Pass   Before repair (SS, FF)    Repair                                             Routed again
=====  ========================  =================================================  ===============
1      setup -41.9, hold -13.3   122 SLVT swaps (91 flops); 14 slew buffers;        926 nets
                                 269 cells resized; 6 skew buffers; 8 hold
                                 buffers (408 new or resized cells)
2      setup -1.8, hold +6.0     no swap left on the one failing path; 54 cells     125 nets
                                 resized, hold repaired (53 new or resized cells)
3      setup +0.9, hold +8.0     none                                               none
=====  ========================  =================================================  ===============

The skew buffers of pass 1:

.. code-block:: text

   [INFO FLW-1016] eco: skew buffer eco_skew_011186 on u_fft_datapath/u_unit_x/real_low\[25\]$_DFF_P_: setup was -30.3, now -6.5 ps
   [INFO FLW-1016] eco: skew buffer eco_skew_111187 on u_fft_datapath/u_unit_x/real_low\[25\]$_DFF_P_: setup was -6.5, now 15.2 ps
   [INFO FLW-1016] eco: skew buffer eco_skew_211188 on u_fft_datapath/u_half/real_high\[25\]$_DFF_P_: setup was -13.6, now 10.7 ps
   [INFO FLW-1016] eco: skew buffer eco_skew_311189 on u_fft_datapath/u_half/real_high\[24\]$_DFF_P_: setup was -10.5, now 13.8 ps
   [INFO FLW-1016] eco: skew buffer eco_skew_411190 on u_fft_datapath/u_half/real_high\[23\]$_DFF_P_: setup was -5.6, now 17.2 ps
   [INFO FLW-1016] eco: skew buffer eco_skew_511191 on u_fft_datapath/u_half/real_high\[22\]$_DFF_P_: setup was -4.9, now 18.2 ps

The detailed router's violations in pass 1's second session (the first
stopped on a pin without access point, DRT-1231, and listed its net
``net15094`` for the next) and in pass 2:

.. code-block:: text

   pass 1:  2485 372 319 29 17 5 5 0
   pass 2:  730 133 123 4 1 1 0

The stage took 84 minutes on 8 threads, with the base tile's ECO rerun
first (its database came out equal to the signed-off one). The peak
memory of an ECO route session was 23 GB.

4. Sign-off
-----------

``signoff run signoff/ppe_tile_final.toml -j 9 --record`` gave:

.. code-block:: text

   SIGNOFF PASS ppe_tile_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.000871 hold_slack_ns=0.007986 power_mw=49.015 synth_cells=70585 die_area_um2=23345 ...

Setup +0.9 ps and hold +8.0 ps, router, DRC and LVS clean, the frozen
comparison with the base tile (ports, pins, pin order, outline) without
a change, 49.0 mW, static drop 0.19% (1.32 mV), mutants 29 of 30 and
17 of 20. A first run of the same configuration had failed only its
slack and routing checks, because the pending rows of the final tile
(gatesim, routing, slack) named nothing that failed any more; the rows
were removed and the run repeated. The figures are recorded in
``runs/signoff.csv``.

5. Not run
----------

Flat timing and the final top were not run with this tile.
