.. ===========================================================================
.. ppe_tile-synth-1.rst  First synthesis of the step tile
.. ===========================================================================

ppe_tile-synth-1: first synthesis of the step tile
==================================================

Run by ``make synth-ppe_tile`` on the tile RTL as it stood with the
accumulation control of the first drop (input key ``7c11e721``), at 1.0 GHz
for the slow corner, hierarchical, with LVT, RVT and SLVT, ``-noabc`` and
an empty adder map. The netlist is 3.2 times the planned size, so the tile
outline was derived again from this netlist (see the floorplan document,
section 2) rather than taken from the plan.

The engine's report (``build/flow/ppe_tile/synth_cells.txt``) reads:

.. code-block:: text

   cells                           69878
   cells planned                   22000
   cell area (um2)                8335.9
   flops                            4180
   Vt SL                           27780   39.8%

The cells per unit are given in the following table, with the largest
sub-units of the FFT datapath.

========================================  =========  =====
Unit                                      Cells      Share
========================================  =========  =====
``u_fft_datapath``                        42,614     61.0%
  ``u_half`` (complex multiplier)         7,868
  ``u_unit_x`` (complex multiplier)       7,868
  ``u_unit_y`` (complex multiplier)       7,868
  ``u_butterfly``                         6,163
  own logic                               5,934
  ``u_dispersion``                        1,734
  ``u_half_twiddle``, ``u_unit_twiddle``  3,379
  ``u_column_packer``                     1,434
``u_row_update``                          5,406      7.7%
tile own logic                            4,345      6.2%
``g_lane[0..3].u_mac_lane``               4 x 3,084  17.7%
``u_error_lane``                          2,797      4.0%
``u_fft_sequencer``                       1,365      2.0%
others                                    1,013      1.4%
========================================  =========  =====

The three complex multipliers (eight 16 x 9 bit products each, on both
bytes of a 17-bit twiddle) take a third of the tile. A trial with Yosys's
Booth mapping (``SYNTH_OPERATIONS_ARGS = -booth``, flow variant ``booth``)
gave the same 69,878 cells, so it was not kept. The locked cell ceiling of
the tile is 44,000, which this netlist exceeds. That is for the RTL to
resolve, and is listed as open.

SLVT is 39.8% of the synthesized cells, above the 32% limit. The placement
step returns the SLVT cells with the most slack to LVT (run
ppe_tile-place-1).

Not checked here: equivalence of the netlist, and the final netlist's
growth.
