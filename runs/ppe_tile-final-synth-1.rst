.. ===========================================================================
.. ppe_tile-final-synth-1.rst  First synthesis of the final-revision tile
.. ===========================================================================

ppe_tile-final-synth-1: first synthesis of the final-revision tile
==================================================================

Run by ``make REVISION=final THREADS=4 synth-ppe_tile`` (input key
``b64e2aa6``, 4 min 36 s), which copied ``rtl/`` to
``build/final/flow/source``, applied ``eco/final/rtl.patch`` there and
synthesized the copy into ``build/final/flow/ppe_tile`` with the flow's
settings of the base. The base figures are those of the base netlist in
``build/flow/ppe_tile`` (input key ``d2c47140``, ppe_tile-synth-2). That
folder holds no ``synth_cells.txt``, so ``flow/lib/cell_report.tcl`` was
run again on a copy of its ``1_synth.odb``, with the report written under
the final revision's build folder.

1. Change
---------

The patch adds the step tables of the specification, section 8: eight
dispersion offsets and eight nonlinear weights in the register window,
each register behind its own clock gate, the entry of the running step
taken by the FFT sequencer as the step starts, the offset added to the
step coefficient, and a two-stage weighting of the Kerr power in the FFT
datapath, which stretches the Kerr butterfly from 8 to 10 cycles. No port
of ``ppe_tile`` changed.

The first synthesis of the drop copied both tables into the sequencer at
every block start and took weights up to 4.0 in 12 bits. It came to
8,759.1 um2, above the 8,600 to 8,700 um2 that the tile outline of
138.564 x 168.48 um leaves for 54% utilization after routing. Of its
+2,038 cells in the sequencer, the copies and their load multiplexers
were most, and the enable logic of the 352 table flops took another
100 um2 in the register window. Weights above 1.0 also clip the 8-bit
columns instead of scaling them. The copies were dropped (the tables are
written while the tiles are idle), the weights limited to 1.0 in 11 bits,
and the table registers put behind clock gates.

The engine's report (``build/final/flow/ppe_tile/synth_cells.txt``) reads:

.. code-block:: text

   cells                           70585
   cells planned                   22000
   cell area (um2)                8458.5
   flops                            5355
   Vt SL                           23004   32.6%

2. Results
----------

The figures of the base, the two trials and the recorded netlist are
given in the following table. The trial without copies had no clock gates
on the tables, and its reports were overwritten by the recorded run, so
two of its figures are missing. The gated design was first synthesized as
a trial into ``build/final/trial`` (8,454.4 um2) and then, after a
cleanup that left its logic unchanged, as the recorded run.

========================================  ==========  ==========  ==========  ==========
Figure                                    Base        Copies      No copies   Recorded
========================================  ==========  ==========  ==========  ==========
Input key                                 d2c47140    4effa5b0    trial       b64e2aa6
Synthesized cells                         67,486      73,065      71,712      70,585
Cells without buffers and ties            63,282      68,088                  66,167
Synthesized cell area (um2)               8,079.9     8,759.1     8,580.7     8,458.5
Flops                                     4,908       5,718       5,355       5,355
SLVT share at synthesis (% of cells)      32.5        32.6        33.0        32.6
Worst setup slack at synthesis (ps)       +53.1       +53.1                   +53.1
========================================  ==========  ==========  ==========  ==========

The recorded netlist adds 3,099 cells (4.6%) and 378.6 um2 (4.7%), or
2,885 cells without buffers and ties. The cells per unit are given in the
following table, with the change of each module's area from the Yosys
statistics.

===================================  ===========  ===========  ========  ===========
Unit                                 Base         Final        Change    Area (um2)
===================================  ===========  ===========  ========  ===========
``u_registers``                      340          1,682        +1,342    +179.2
``u_fft_sequencer``                  1,365        2,287        +922      +94.4
``u_fft_datapath``                   41,343       42,582       +1,239    +136.3
``g_lane[0..3].u_mac_lane``          4 x 2,908    4 x 2,801    -428      -33.2
``u_accumulation_control``           497          521          +24       +2.0
``u_row_update``                     4,932        4,932        0         0
tile own logic                       4,345        4,345        0         0
``u_error_lane``                     2,855        2,855        0         0
``u_gather``                         173          173          0         0
others                               4            4            0         0
===================================  ===========  ===========  ========  ===========

The register window holds the 344 table flops, 16 clock gates and a read
multiplexer over 19 registers. The sequencer's 44 new flops are the
accumulated ``D (8 t + j)`` and the selected weight, with two 8-to-1
selections of the tables. In the datapath the own logic grew by 1,239
cells: the 16 x 11 weight product, 59 flops of the weight pipeline and
the two longer descriptor stages. The MAC lanes and the accumulation
control did not change, so their -404 cells are the spread of synthesis
alone. In the trial without copies the lanes also came to 2,801 cells,
and the half twiddle lookup, which did not change either, moved by +91
and -27 cells between the four runs.

The new registers were timed on the synthesized netlist without wires, at
the slow corner with ideal clocks. Their worst paths are given in the
following table. The tile's worst path is unchanged, in the first stage
of ``u_half``.

=====================================================  ==========  ==========
Endpoint                                               Arrival     Slack
=====================================================  ==========  ==========
``u_fft_datapath/weight_product[15]``                  627.7 ps    +325.6 ps
``u_fft_datapath/weighted_power[14]``                  468.5 ps    +485.4 ps
``u_fft_sequencer/step_base[29]``                      543.0 ps    +411.1 ps
``u_fft_sequencer/step_coeff[18]``                     497.7 ps    +456.4 ps
``u_registers/g_step_table[0].weight[0]``              362.9 ps    +587.6 ps
``u_registers/g_step_table[0].u_offset_gate`` enable   302.2 ps    +612.3 ps
=====================================================  ==========  ==========

3. Checks on the patched RTL
----------------------------

The patched copy was also simulated outside the repository, with the
project's benches unchanged. The tile unit bench (``tb/unit/tile.mk``)
ran both tile cases with bit-exact column banks, error spectra and gather
words, and failed only on its read of ``TILE_INFO``, which now carries
bit 12. The top-level bench (``tb/run_bench.sh``) passed all nine tests
and printed ``FIGURE tile_block_cycles 35747``, the base's 34,723 plus the
1,024 cycles of the longer Kerr butterfly. The four-state reset check
(``scripts/fourstate/fourstate.sh rtl --rtl`` on the copy) passed. A
scratch copy of the tile unit bench that also writes and reads back both
tables matched two model cases bit for bit: a mixed-fiber link over two
blocks, and the full-scale block with weights from 0x001 to 0x400, writes
above 0x400 and offsets in every tile. That copy is not part of the
repository, and no write during a block was simulated.

4. Not checked
--------------

Placement, the clock tree, routing and sign-off of this netlist were not
run, and neither were equivalence, the scan chains or the size check.
The utilization of 52.0% to 52.5% in the tile outline is an estimate from
the base's growth at routing (14.3% in ppe_tile-route-6, 15.5% in the
locked limits' derivation). The locked size bar is 1.5 times 48,000
cells, against which the netlist has 66,167 cells without buffers and
ties.
