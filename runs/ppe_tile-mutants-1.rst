.. ===========================================================================
.. ppe_tile-mutants-1.rst  Tile mutant survivor in the error lane
.. ===========================================================================

ppe_tile-mutants-1: tile mutant survivor in the error lane
==========================================================

Run by ``signoff run signoff/ppe_tile.toml --only lock,mutants`` on the RTL
and testbench at ``9f5caf8``, with the command's own draw. The check passed
with 29 of 30 mutants caught over all modules and 15 of 20 in control
logic, in 364 s.

1. Survivor
-----------

The one survivor among all modules is in the error lane. The command
reports it as follows.

.. code-block:: text

   15,all,survived,,"rtl/tile/ppe_tile_error_lane.sv:32: u_error_lane.column_word[8]
   stuck at 1 in 'column_word <= local_word;', in the logic of u_error_lane.column_word
   (Yosys's $mux, pin A, bit 8 of 64)"

Pin A of the enable multiplexer is the held value, so the mutant loads
``column_word`` normally when ``copy`` is asserted and sets bit 8 at every
lane clock edge without ``copy``. Bit 8 is the low bit of the x
quadrature value of the even bin in the word.

2. Why no run sees it
---------------------

The mutant is equivalent. The lane only reads bits [15:0] of
``column_word`` at the first lane edge after the word is loaded, before a
held value can reach them. The accumulation control decodes the copy, the
error bin reads and the lane operations of column ``l`` from one time
base, with the operation time one cycle behind the copy time, so in
every column the copy of a word is followed by its parts 0 to 3 on the
next four cycles. The following table gives the lane inputs from the
cycle ``t`` in which ``error_copy`` is asserted. ``column_pair`` takes the
selected bits at the edge that ends the cycle.

=====  ==============  =================  =======================  =============================
Cycle  ``error_copy``  ``error_op_part``  ``column_pair`` takes    ``column_word`` in the mutant
=====  ==============  =================  =======================  =============================
t      1               3 (previous word)  [63:48] of the old word  new word loaded
t + 1  0               0                  [15:0] of the new word   bit 8 set
t + 2  0               1                  [31:16]                  bit 8 set
t + 3  0               2                  [47:32]                  bit 8 set
t + 4  1               3                  [63:48]                  next word loaded
=====  ==============  =================  =======================  =============================

The altered bit is therefore present only in cycles t + 2 to t + 4, in
which parts 1 to 3 select other bits. The other inputs cannot break this
order:

- The lane clock gate is enabled by ``acc_active``, which holds from the
  first copy of a column to the last operation, so no lane edge is
  skipped between a copy and its four parts.
- A reset clears ``error_copy``, ``error_op_valid``, ``pair_valid`` and
  ``sum_valid`` at the same edge and stops the column counter. The next
  operation comes only after ``seq_acc_start`` and a new copy.
- ``seq_acc_start`` restarts the counter only while the control is
  inactive, and ``seq_tile_index`` selects the broadcast, not the error
  lane timing.

The same holds for every LANES value that the lane allows, because the
one-cycle offset between copy time and operation time does not depend on
LANES. Any change to the held value of bits [15:0] is invisible at the
tile ports in the same way, so no testbench run can catch this mutant and
no test was added.

The command's own proof gave no verdict on it within its time limit,
since it works on the whole tile. The argument was checked by a proof
with SymbiYosys (``abc pdr``) on a smaller model: the accumulation control
at LANES 4 drove the error lane and a copy of it carrying the mutation,
both clocked through a clock enable equal to the gate's enable, with
free data inputs, free ``rst_n``, ``seq_acc_start`` and tile index, and a
start from zeros. It proved that the two lanes register the same
``column_pair`` in every cycle with ``pair_valid`` set. The same model
with bit 16 in place of bit 8 failed at step 12, as bits [31:16] are read
two edges after the load. A direct comparison of ``sum`` did not finish
within 30 minutes because of the multipliers. The proof files are not
kept in the repository.

3. Results
----------

The testbench and the RTL did not change, so the figures below hold
before and after this record. The bench ran with
``signoff run signoff/ppe_tile.toml --only lock,design,bench`` and the
mutants check was run a second time after the record was committed.

============================  ==========================================
Check                         Result
============================  ==========================================
Bench, 10 runs on the RTL     pass, bit-exact, 31 s
``FIGURE tile_block_cycles``  34,723
Mutants, all modules          29 of 30 (at least 26)
Mutants, control logic        15 of 20 (at least 14)
============================  ==========================================

4. Not checked
--------------

The five survivors among the control mutants pass the bar and were not
analysed. Two hold ``u_fft_datapath.busy`` high (``ppe_tile_fft_datapath.sv``
line 662), and ``busy`` drives only the FFT clock gate's enable. The others
hold the ``half_cos`` condition (line 387) and the ``even_write`` condition
(line 459) of the FFT datapath, and invert bit 2 of the reset value of
``column`` in the accumulation control, which ``seq_acc_start`` sets to 0
before the counter runs.
