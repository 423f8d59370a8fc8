.. ===========================================================================
.. ppe_tile-synth-2.rst  Tile cell count brought under the ceiling
.. ===========================================================================

ppe_tile-synth-2: tile cell count brought under the ceiling
===========================================================

Run by ``make synth-ppe_tile THREADS=4`` (input key ``d2c47140``) and
``signoff run signoff/ppe_tile.toml --only size``, then by
``make place-ppe_tile THREADS=4`` on the same netlist (ppe_tile-place-3),
in the outline of ppe_tile-place-2 with the flow SDC at the slow corner on
ideal clocks.

1. Cause
--------

The size check failed on the netlist of ppe_tile-route-5, which is also
what the RTL at ``ddf7c9e`` synthesizes to (71,257 cells with buffers and
ties):

.. code-block:: text

   fail cells: 66779 cells (at most 66000), buffers and ties aside; 44000 planned

Each complex multiplier formed eight 16 x 9 products, and every product
had its own carry adder ahead of its register, followed by three more
adders in the second stage. Alone, a 16 x 9 product took 1,012 cells
without buffers, so the carry adders were a large part of the 8,254 cells
of each multiplier. The MAC lanes, the butterfly and the row update held
further adders that the structure did not need.

2. Fix
------

The following changes were made. Every one keeps the arithmetic exact, so
the results are bit-identical and the pipeline depth is unchanged.

- Complex multiplier: each of the four halves (low and high byte of the
  second operand, real and imaginary part) is one sum of two products,
  which synthesis builds as one tree with one carry adder. The second
  stage adds two terms instead of four.
- Butterfly: the sign of ``j t3`` is applied to the operand, so one adder
  per component serves both transform directions.
- FFT datapath: each sum is aligned to the rounding point of its mode
  first, so one rounder per component serves scale and rotation.
- MAC lane: each pair of signed 8 x 8 products is taken as unsigned
  products less the sign terms, a smaller tree than Yosys builds for
  signed products.
- Row update: an increment is at most 34 bits wide, so the upper 30 bits
  of the 64-bit sum step by one at most and take an incrementer.

The cells per unit before and after are given in the following table
(Yosys statistics, buffers included).

=======================================  ===========  ===========
Unit                                     Before       After
=======================================  ===========  ===========
``u_half``, ``u_unit_x``, ``u_unit_y``   3 x 8,254    3 x 7,546
``u_butterfly``                          6,163        5,872
``u_fft_datapath`` own logic             6,320        5,986
``g_lane[0..3].u_mac_lane``              4 x 3,041    4 x 2,908
``u_row_update``                         5,406        4,932
=======================================  ===========  ===========

3. Results
----------

The size check now reads:

.. code-block:: text

   PASS  size         2 of 2 items passed, 20 s
   figures: synth_cells=67486

The figures before and after are given in the following table. The
placement figures before are those of ppe_tile-place-2 (commit
``3a6bbe9``), because the RTL at ``ddf7c9e`` was not placed again.

========================================  ==============  ==============
Figure                                    Before          After
========================================  ==============  ==============
Sign-off cells, buffers and ties aside    66,779          63,282
Synthesized cells                         71,257          67,486
Synthesized cell area (um2)               8,436.9         8,079.9
Flops                                     5,184           4,908
Setup worst slack at placement (ps)       +10.2           +9.4
Setup TNS at placement (ps)               0.0             0.0
Placed cells                              73,618          73,337
SLVT share at placement (% of cells)      25.7            27.8
Utilization at placement (%)              43.5            42.9
Global route overflow                     0               0
``FIGURE tile_block_cycles``              34,723          34,723
========================================  ==============  ==============

The worst placed path is now in the first stage of the complex
multipliers, at the repair margin:

.. code-block:: text

   Startpoint: u_fft_datapath/unit_sample[57]$_DFF_P_
   Endpoint: u_fft_datapath/u_unit_y/imag_low[24]$_DFF_P_
                                   933.60   data required time
                                  -924.23   data arrival time

The bench passes bit-exactly through ``signoff run --only
lock,design,bench`` for the tile and for the top, and the model tests
pass. The four-state reset check passes on the RTL, and the tile's
coverage stays at 100% of lines and branches. The mutants check passes at
both levels, with the figures in the following table.

==========================  ===================  ===================
Mutants caught              Before               After
==========================  ===================  ===================
Tile, all modules           30 of 30             29 of 30
Tile, control logic         15 of 20             15 of 20
Top, all modules            29 of 30             29 of 30
Top, control logic          19 of 20             19 of 20
==========================  ===================  ===================

The tile's draw moved with the changed expressions. Its one survivor
among all modules holds bit 8 of ``u_error_lane.column_word`` at one while
the word is held, in a file that did not change, and no test was added
for it.

4. Trials not kept
------------------

The trials below were synthesized and not kept. Figures for one
multiplier come from synthesis of that module alone with the flow's
settings, as cells without buffers (7,887 for the multiplier as it was).

=============================================================  ===================  ===========================================
Trial                                                          Figure               Reason
=============================================================  ===================  ===========================================
Booth mapping for the tile (``SYNTH_OPERATIONS_ARGS=-booth``)  71,423 cells         larger than 71,257
Default adders instead of the Kogge-Stone map                  71,238 cells         19 cells fewer, not worth the change
ABC delay target 900 ps                                        67,685 cells         same netlist size and timing
ABC area script, one multiplier                                12,333               larger
Three-multiplier form with the byte split                      7,886                the pre-adders and six registered products
                                                                                    with their own adders use up the smaller tree
Three-multiplier form, no split                                6,683                one 16 x 18 product a cycle, against the plan
Unsigned products with sign terms in each half                 7,008; tile 63,448   placement -12.8 ps at ``u_half/imag_high``
Coefficient split in three parts, unsigned                     7,674                little gain, slower first stage
Eight unsigned products with sign terms                        8,227                larger
=============================================================  ===================  ===========================================

The unsigned form of the error lane, two half tables in the twiddle
lookup and one shared phase adder in the dispersion unit each changed
their unit by less than 50 cells, so they were not kept either.

Not checked: the clock tree, routing and sign-off of this netlist (the
routed database of ppe_tile-route-5 is of the earlier netlist),
equivalence and gate-level simulation, hold on propagated clocks and any
corner but the slow one.
