.. ===========================================================================
.. ppe_tile-route-2.rst  Tile routed, repaired by ECO and finished
.. ===========================================================================

ppe_tile-route-2: tile routed, repaired by ECO and finished
===========================================================

Run by ``make handoff-ppe_tile THREADS=8`` on the global route of
ppe_tile-route-1, with the supply straps cut back to the core before
detailed routing, then by ``make signoff-ppe_tile``.

Detailed routing ended at pass 10 with no marker (1 h 29 min on 8
threads, beside the solver's route and a CI run). Extracted, the database
missed setup by 127.0 ps (TNS -438.3 ps) on 14 endpoints, all write data
inputs of the FFT register files (``u_fft_bank0/u_regfile/wdata_in[*]``),
where the global route had read -7.2 ps. Hold was +11.5 ps.

The ECO stage needed three attempts:

- Rebuffering on the routed database stopped on RSZ-0074 (``Failed to
  build tree from global routes``), since a routed database keeps no
  global routes.
- Swaps without a started global router crashed OpenROAD in
  ``grt::GlobalRouter::addDirtyNet`` (signal 11).
- Swaps within the cell footprint, with the global router started, closed
  setup (26 cells: 20 threshold-voltage swaps and 6 larger drive
  strengths, worst slack +0.4 ps on OpenROAD's extraction).

Sign-off then found that the 6 larger cells had overlapped their
neighbours. The lines are:

.. code-block:: text

   fail legal: check_placement: overlap (5): u_fft_datapath/_07223_
        (NAND2x1p5_ASAP7_75t_L) overlaps FILLER_220_1591 (DECAPx4_ASAP7_75t_SL) ...
   fail opens: 53 of 79017 nets open
   fail shorts: 5 shorts

So the placement, parasitics, LVS and routing results of this run judge a
broken layout. The checks that do not depend on it gave the following
results.

=====================================  =================================
Check                                  Result
=====================================  =================================
Setup, every mode and corner           met
Hold, func and shift FF                -4.6 ps, 1 endpoint into
                                       ``u_fft_bank0/u_regfile/wdata_in[22]``
Slew, func SS                          72 pins over 320 ps, worst 386.7 ps
                                       in ``u_half_twiddle``
Clock slew, TT                         6 pins over 60 ps, worst 121.5 ps
Size                                   66,779 cells against 66,000
Bench, coverage, design, sdc           pass
Constrained, exceptions                pass
=====================================  =================================

The run was recorded before its power, IR, DRC, gate-level simulation,
equivalence and RTL checks had ended. The targets script passed on the
finished database (utilization 47.0% by R12's definition, SLVT 24.1%, 16
chains of 324).

The ECO stage now repairs setup with threshold-voltage swaps only
(``-sequence vt_swap``), which keep every outline and pin. That version
has not been run yet.
