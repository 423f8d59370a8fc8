.. ===========================================================================
.. ppe_tile-place-1.rst  First placement of the step tile
.. ===========================================================================

ppe_tile-place-1: first placement of the step tile
==================================================

Run by ``make place-ppe_tile`` on the netlist of ppe_tile-synth-1, in the
derived outline of 143.208 x 175.230 um, with the flow SDC
(``constraints/ppe_tile.sdc``, scan enable free) at the slow corner with
ideal clocks. The placement report reads:

.. code-block:: text

   setup WNS (ps)                   -104.2
   setup TNS (ps)                  -5280.1
   hold worst slack (ps)               1.4
   Vt SL (% of cells)                 30.0
   utilization (%)                    46.1
   global route overflow                 0

The setup misses come from the RTL. Repair sized, buffered and cloned, and
stopped at -104 ps on paths of 32 to 35 stages, which is a
whole cycle of logic without wire. The failing endpoints, grouped by
register (``build/flow/ppe_tile/place_violations.txt``), are given in the
following table.

===========================================  =====  ======  ======  ==========================================
Endpoint                                     Count  Slack   Stages  Worst start
===========================================  =====  ======  ======  ==========================================
``u_fft_datapath/odd_data[*]``               61     -104.2  34      ``u_fft_datapath/u_unit_y/imag_low[*]``
``g_lane[*].u_mac_lane/product_sum[*]``      26     -90.3   32      ``u_accumulation_control/op_slot[*]``
``u_error_lane/product_sum[*]``              5      -60.4   33      ``u_accumulation_control/error_op_part[*]``
``u_fft_datapath/u_unit_*/{real,imag}_*``    46     -40.6   31..35  ``u_fft_datapath/unit_mode_input[*]``
``u_fft_datapath/u_half/{real,imag}_*``      11     -25.8   27..28  ``u_fft_datapath/half_imag[*]``
===========================================  =====  ======  ======  ==========================================

The worst path runs from the first stage of the complex multiplier
``u_unit_y`` through its recombining 35-bit add (17 MAJ carry stages,
480 ps) and on through the rounding and selection in ``u_fft_datapath``
into ``odd_data[13]``, in one cycle, because the multiplier's outputs are
not registered. The MAC lane paths select the operands by ``op_slot`` and
form the 8 x 8 products and their sum in the same cycle. The first stage
of each complex multiplier takes its operand through the mode selection
(``unit_mode_input``) before the products. Each needs a register in the
RTL, and no flow setting was swept for them.

The Vt balance of the repair step returned 2,663 of 25,982 SLVT cells to
LVT, which left SLVT at 30.0%.

A second finding came from the CI check of this run's global placement:
the buffers that timing-driven placement inserts are not on the supply
nets, because the engine connects supplies only in its final report.

.. code-block:: text

   FAIL  supply-pins   every supply pin on a net of its kind
         u_fft_datapath/u_unit_x/place16125/VDD ...

The stitch and repair hooks now end with ``global_connect``, and the run
was repeated as ppe_tile-place-2. Hold is on ideal clocks and is not a
result. Not checked: routing beyond a trial global route, and any corner
but the slow one.
