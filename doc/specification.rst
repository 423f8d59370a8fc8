.. ===========================================================================
.. specification.rst  Cavansite-PPE datasheet and specification
.. ===========================================================================

=====================================
Cavansite-PPE specification
=====================================

1. Design
=========

The Cavansite power-profile estimator (PPE) fits the fiber power of one line
port against distance. It captures 256-symbol blocks from the tap of the CD
compensator, forms one first-order nonlinear perturbation column for each of
32 distance steps, accumulates the Gram matrix ``G`` of the columns and their
correlation ``b`` with the model error over many blocks, and solves
``G p = b`` by conjugate gradient. The profile ``p`` is returned as a packet on
the DSP management ring.

The design is implemented in ASAP7 at 1.0 GHz as a top level ``ppe_top``
with two hardened partitions: the step tile ``ppe_tile`` (four instances,
``u_tile0`` to ``u_tile3``) and the solver ``ppe_solver`` (one instance,
``u_solver``). The following table gives the levels, their memories and
the cell estimates that the floorplan is sized for.

==============  ==========  =================================================  ================
Level           Instances   SRAMs per instance                                 Cells (estimate)
==============  ==========  =================================================  ================
``ppe_top``     1           2 x ``fakeram7_64x256`` (block buffers)            11,000 own
``ppe_tile``    4           4 x ``fakeram_256x64`` (columns),                  22,000
                            1 x ``fakeram_256x64`` (row sums),
                            2 x ``fakeregfile_128x64`` (FFT banks)
``ppe_solver``  1           2 x ``fakeram_256x64`` (matrix),                   19,000
                            1 x ``fakeregfile_128x64`` (vectors)
==============  ==========  =================================================  ================

The whole design holds 33 SRAMs. All SRAMs have typical-only timing views,
so every figure that depends on their timing is an estimate. Ports,
packets and registers are specified in the Cavansite-PPE interface
specification.

2. Operation
============

The host writes the tile dispersion coefficients (in the final revision
also the step tables of section 8), the solver settings and ``BLOCKS``,
then sets ``CTRL.ENABLE``. From then on the top captures blocks
from the tap whenever a block buffer is free, and the tiles process every
captured block in turn. After ``BLOCKS`` blocks the row sums and error
correlations of all tiles are gathered into the solver, which converts
them to FP32, adds the diagonal loading and runs conjugate gradient. The
profile is sent as a PROFILE packet, and the next estimate starts with the
next captured block. Estimates repeat for as long as ``ENABLE`` is set.
When ``ENABLE`` is cleared, the blocks in the tiles and in the block
buffers are processed and dropped, so the next estimate starts with the
next block captured after ``ENABLE`` is set again (interface
specification, section 4.3).

3. Block capture
================

3.1 Capture rule
----------------

The top counts the beats of each burst from 0 at the beat with
``tap_in_first`` set. A block is 64 consecutive beats of one burst whose
first beat has a count that is a multiple of 64. A block starts at such a
beat when ``ENABLE`` is set and a block buffer is free. Its beats are written
one a word into the buffer, beat ``i`` at address ``i``.

A block is abandoned before its 64th beat by a cycle without a valid beat
or by a beat with ``tap_in_first`` set. The buffer then stays free and
``BLOCKS_LOST`` counts up. A first beat that abandons a block starts the
beat count of its new burst at 0, so it can itself start the next block.
A long burst therefore gives a block at every 64th beat while a buffer is
free, and a block never spans two bursts.

3.2 Block buffers
-----------------

The two 64 x 256 block buffers are used in turn. A full buffer is handed to
the tiles with ``seq_block_start`` when the tiles are idle, and is freed
after the tiles' ninth replay of it. Bits [255:176] of a buffer word are
written as zero.

4. Step tile
============

4.1 Schedule
------------

Tile ``t`` (``seq_tile_index``) owns the global steps ``s = 8t + j``, j = 0 to
7. A block is processed in an FFT phase and then an accumulation phase,
which never overlap inside a tile. The FFT phase runs, for each local step
j in order, pass 1, pass 2 and pass 3 below, and then pass E. The
accumulation phase starts on ``seq_acc_start``, which the top gives when all
four tiles report ``seq_fft_done`` and no gather is running. The four tiles
see the same inputs apart from the strap and run in lockstep.

4.2 Number formats
------------------

A sample holds both polarizations as four 16-bit two's complement values
``(x_i, x_q, y_i, y_q)``, packed in one 64-bit word with ``x_i`` in bits
[15:0], then ``x_q``, ``y_i`` and ``y_q``. The operators used below are:

* ``rnd(v, s)``: ``floor((v + 2^(s-1)) / 2^s)`` for ``s`` of 1 or more;
* ``sat16(v)``, ``sat8(v)``: ``v`` limited to the signed 16-bit or 8-bit range;
* ``rot(v, e)``: ``v`` multiplied by ``exp(2 pi j e / 1024)`` for ``e`` in 0 to
  1023, given exactly as ``v`` when ``e`` is 0, and otherwise as
  ``re = sat16(rnd(v.re c - v.im s, 15))`` and ``im = sat16(rnd(v.re s + v.im c, 15))``
  with ``c = COS(e)`` and ``s = SIN(e)``.

The quarter-wave table holds ``Q(i) = floor(32767 cos(pi i / 512) + 0.5)``
for ``i`` = 0 to 256. With ``q = e / 256`` (integer part) and ``r = e mod 256``,
``COS(e)`` and ``SIN(e)`` follow from the quadrant ``q`` as in the following
table.

===  ===========  ===========
q    COS(e)       SIN(e)
===  ===========  ===========
0    Q(r)         Q(256 - r)
1    -Q(256 - r)  Q(r)
2    -Q(r)        -Q(256 - r)
3    Q(256 - r)   -Q(r)
===  ===========  ===========

4.3 Transform
-------------

The transform is a 256-point radix-4 decimation-in-frequency FFT, computed
in place over four stages on the two FFT banks, separately for each
polarization. Stage ``g`` (0 to 3) has groups of ``L = 256 / 4^g`` samples and
quarters of ``M = L / 4``. For each group base ``b`` and each ``n`` from 0 to
``M - 1`` the butterfly reads ``a_m = x[b + n + mM]`` for m = 0 to 3, forms

* ``t0 = a0 + a2``, ``t1 = a0 - a2``, ``t2 = a1 + a3``, ``t3 = a1 - a3``,
* forward: ``u0 = t0 + t2``, ``u1 = t1 - j t3``, ``u2 = t0 - t2``, ``u3 = t1 + j t3``,
* inverse: as forward with ``u1 = t1 + j t3`` and ``u3 = t1 - j t3``,
* ``v_m = sat16(rnd(u_m, 1))`` for each real component,

and writes ``x[b + n + mM] = rot(v_m, e_m)``, where
``e_m = (1024 - w) mod 1024`` in the forward transform and ``e_m = w`` in the
inverse, with ``w = (4 n m 4^g) mod 1024``. After stage 3 the bin ``k`` is at
``x[r4(k)]``, where ``r4`` reverses the four base-4 digits of ``k``. The
scaling by one half a stage makes the forward transform ``X = DFT(x) / 16``
and the inverse its inverse, apart from rounding.

The signed bin index of bin ``k`` is ``kk = k`` for ``k`` below 128 and
``kk = k - 256`` otherwise.

4.4 Passes
----------

The decided amplitude ``a`` and the received counts ``rx`` of each symbol are
those of the interface specification, section 2.2. Sample ``n`` of the block
is symbol ``n mod 4`` of beat ``n / 4``.

**Pass 1.** Load ``x[n] = 512 a`` for every component (each polarization,
in-phase and quadrature). Forward transform. Then for every bin,
``Z[k] = rot(X[k], e_k)`` with ``e_k = floor(ph_k / 2^22)`` and
``ph_k = (D_s kk^2) mod 2^32``, where ``D_s = (D s) mod 2^32`` and ``D`` is the
tile's ``DISP_COEFF``.

**Pass 2.** Inverse transform of ``Z``. For every time sample
``A = (x_i, x_q, y_i, y_q)``: ``P = x_i^2 + x_q^2 + y_i^2 + y_q^2``,
``P' = min(rnd(P, 16), 65535)`` and each component becomes
``sat16(rnd(P' c, 9))``. This is the Manakov Kerr term
``(|Ax|^2 + |Ay|^2) A``.

**Pass 3.** Forward transform of the Kerr term, giving ``Y``. For every bin,
``V = rot(Y[k], (1024 - e_k) mod 1024)``, the factor ``j`` gives
``(-V.im, V.re)``, and each component of the column is
``sat8(rnd(., 6))``. The result is column ``j``.

**Pass E.** Load ``x[n] = 64 (rx - 8a)`` for every component. Forward
transform. The error spectrum ``E[k]`` stays in the FFT banks for the
accumulation phase.

4.5 Columns
-----------

A column bin holds four 8-bit values packed as a sample (``x_i`` in bits
[7:0]). Column ``j`` is stored in column bank ``j / 2`` at words
``128 (j mod 2)`` to ``128 (j mod 2) + 127``; word ``w`` holds bin ``2w`` in bits
[31:0] and bin ``2w + 1`` in bits [63:32].

4.6 Accumulation
----------------

The accumulation phase broadcasts all 32 global columns ``l`` = 0 to 31 in
order: tile ``l / 8`` drives its column ``l mod 8``, word 0 to 127, on
``col_out``. Every tile multiplies each broadcast word against the same word
of its eight local columns, using LANES MAC lanes. For local column ``k`` and
global column ``l`` the column sum is

``S(k, l) = sum over bins and polarizations of (C_k.i C_l.i + C_k.q C_l.q)``

and is added into the row-sum bank word ``32 k + l`` as a 64-bit two's
complement value. While global columns 0 to 7 pass, the error lane forms

``b_k = sum over bins and polarizations of (C_k.i E.i + C_k.q E.q)``

for local column ``k = l``. For the first block of an estimate
(``seq_block_first``) the row-sum words and ``b_k`` are written with the new
sums; for later blocks the sums are added to the stored values, modulo
2^64. Row sums are therefore never cleared, and their content after reset
does not matter.

4.7 Gather
----------

On ``seq_gather_start`` the tiles send, in this order: tile 0 to 3 each its
eight diagonal words ``R[k][8t + k]`` (k = 0 to 7); then tile 0 to 3 each its
256 row-sum words in address order followed by ``b_0`` to ``b_7``. These are
1,088 valid hub words, all sent within 1,200 cycles of the start pulse. The
gather only reads the row-sum bank and the ``b`` registers, so it may run
while the tile runs the FFT phase of the next block.

4.8 Memory ownership
--------------------

The following table gives the unit that owns each tile memory in each
phase. A clock gate follows its unit's activity, never the block phase.

==============  ====================  ==============================  =================
Memory          FFT phase             Accumulation phase              Gather
==============  ====================  ==============================  =================
FFT banks       FFT unit              error lane reads ``E``          not used
Column banks    FFT unit (pass 3)     MAC lanes and broadcast read    not used
Row-sum bank    not used              MAC lanes (read-modify-write)   gather reads
==============  ====================  ==============================  =================

Because the gather may overlap the next block's FFT phase, the FFT unit
and the gather never share a memory, and the top starts the next
accumulation only after the gather has ended.

5. Solver
=========

5.1 Floating-point rules
------------------------

All solver arithmetic is FP32 on one operation, ``fma(a, b, c)``, the exact
value ``a b + c`` rounded once to nearest even. A subnormal input is taken as
zero. A zero result, and a result whose magnitude after rounding to 24 significant bits is below 2^-126, is ``+0``. An overflowed
result is an infinity of the result's sign. A NaN input, ``0 x inf`` or
``inf - inf`` gives ``0x7FC00000``. The derived operations are
``add(a, b) = fma(a, 1.0, b)``, ``mul(a, b) = fma(a, b, +0)``, and ``neg(a)``,
which inverts the sign bit.

5.2 Conversion
--------------

The first 32 gathered words are the diagonal ``d_g`` (g = 8t + k). With
``m`` the largest ``d_g`` as a signed value, the scale exponent ``e`` is the
position of the most significant one of ``m`` when ``m`` is positive, and 0
otherwise. ``conv(v)`` is the FP32 value nearest (ties to even) to
``v 2^-e`` for a signed 64-bit ``v``. The mean diagonal is
``mean = floor((sum of d_g) / 32)``, computed exactly.

The next 1,056 words give the matrix and ``b``: ``A[8t + k][l] = conv(R[k][l])``
for every ``l`` other than ``8t + k``,
``A[g][g] = fma(LOADING, conv(mean), conv(R[k][g]))`` on the diagonal,
and ``b[8t + k] = conv(b_k)``.

5.3 Dot product and matrix-vector product
-----------------------------------------

``dot(u, v)``: partial sums ``acc[h][c]`` for lane ``h`` (0, 1) and slot ``c`` (0
to 3) start at ``+0``; for ``i`` = 0 to 31 in order,
``acc[i mod 2][(i / 2) mod 4] = fma(u[i], v[i], acc[i mod 2][(i / 2) mod 4])``.
Then for each lane ``s_h = add(add(acc[h][0], acc[h][1]), add(acc[h][2], acc[h][3]))``
and ``dot = add(s_0, s_1)``.

``q = A p``: for each row ``i``, ``q[i]`` starts at ``+0`` and takes
``q[i] = fma(A[i][j], p[j], q[i])`` for ``j`` = 0 to 31 in order.

5.4 Reciprocal
--------------

For a normal ``d`` with sign ``sg``, unbiased exponent ``E`` and fraction ``f``
(23 bits), the seed is ``y = (-1)^sg (1 + T(f / 2^16) / 256) 2^(-E-1)``, or
``+0`` when ``-E - 1`` is below -126. The seed table holds
``T(i) = floor(256 (2 / (1 + (i + 0.5) / 128) - 1) + 0.5)`` for ``i`` = 0 to 127.
Two refinements follow, each ``t = fma(neg(d), y, 1.0)`` and then
``y = fma(y, t, y)``. The result is ``recip(d)``.

5.5 Conjugate gradient
----------------------

With ``N`` the ``ITERATIONS`` register taken at the solve start::

    x = +0, r = b, p = b, rr = dot(r, r), it = 0
    stop with reason 1 if rr is zero, reason 2 if it is not finite
    while it < N:
        q = A p
        pq = dot(p, q)
        stop with reason 3 if pq is zero, reason 4 if it is not finite
        alpha = mul(rr, recip(pq))
        for each i: x[i] = fma(alpha, p[i], x[i]); r[i] = fma(neg(alpha), q[i], r[i])
        it = it + 1
        rn = dot(r, r)
        stop with reason 5 if rn is zero, reason 6 if it is not finite
        beta = mul(rn, recip(rr))
        for each i: p[i] = fma(beta, p[i], r[i])
        rr = rn
    reason 0 when the loop ends by its count

The profile is ``x`` as it stands when the solve stops, sent with ``it``,
the reason and ``e`` (interface specification, section 3.4). Error-free
data gives ``b = 0``, reason 1 and a zero profile, and an all-zero gather
also gives ``e = 0``.

6. Clocks, reset and modes
==========================

The design has one clock, ``clk``. In mode ``func`` it runs at 1.0 GHz
(``clk``), and in mode ``shift`` it carries the 100 MHz scan clock
(``scan_clk``) with ``scan_en`` held high. Every clock gate is a
``ppe_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``, and every gate's enable includes the partition's registered
reset, so a reset reaches the flops behind a closed gate. The register
interfaces, the configuration registers, the reset registers and the
first-beat detection run on the free clock.

The reset is synchronous, so a reset of at least 8 cycles clears the top's
two reset registers, the partitions' reset register, the clock gate
latches and every pipeline. Every such reset has the same effect, except
that the ring stop clears its framing state only in the power-up reset,
which it tells from a later reset by a framing key that no reset clears
(interface specification, section 6).

7. Budgets
==========

7.1 Cycles
----------

The tile's cycles for one block at four lanes are estimated in the
following table. Each FFT pass reads and writes two words a cycle.

================================================  ============
Part                                              Cycles
================================================  ============
8 steps x (3 transforms of 512 + 3 x 128 loads      at most 17,500
and output passes + pipeline fill)
Pass E load and transform                         at most 700
Accumulation, 32 x 128 words x 16 / LANES         16,384
32 column changes (row-sum read-modify-write)     at most 1,024
Control                                           at most 400
Total, against 40,000                             at most 36,008
================================================  ============

The solve is at most 1,200 cycles of gather, 32 iterations of at most 700
cycles and 200 cycles for the profile, so at most 23,800 against 30,000.

7.2 Timing
----------

At the slow corner a flop-to-flop path has about 900 ps after the 30 ps
setup uncertainty and 5% OCV. SRAM outputs (227 ps, 250 ps with the 10%
derate on their typical-only views) are registered before any arithmetic.
Every partition port is registered, and a partition budgets 60% of the
period to the top.

8. Final revision
=================

8.1 Step tables
---------------

The final revision gives each local step ``j`` of a tile its own
cumulative dispersion and its own nonlinear weight, so that a link made of
several fiber types can be estimated. Each tile holds two tables of eight
entries, written by configuration packets (interface specification,
section 4.1): the dispersion offsets ``O_j`` (``DISP_OFFSETj``) and the
nonlinear weights ``W_j`` (``NL_WEIGHTj``, 0 to 1024). They change the
passes of section 4.4 in two places, for global step ``s = 8t + j``:

* passes 1 and 3 use ``D_s = (D s + O_j) mod 2^32``;
* pass 2 weights the rounded power before it scales the sample, with
  ``P'' = rnd(W_j P', 10)``, and each component becomes
  ``sat16(rnd(P'' c, 9))``.

The Kerr term is linear in the power, so the column of step ``s`` is
``W_j / 1024`` times the column of the base revision at the same
dispersion, apart from rounding. Weights are limited to 1.0, because a
larger weight would clip the 8-bit column values well before it scaled
them (at a weight of 2.0 the column grows by a factor of about 1.8 only).
With ``W_j`` at most 1024, ``P''`` never exceeds ``P'``.

8.2 Programming a link
----------------------

For a link whose step ``s`` starts at the cumulative dispersion ``C_s``
(in the units of ``D``, with ``C_0 = 0``) and has the nonlinear
coefficient ``g_s``, the host writes ``O_j = (C_s - D s) mod 2^32`` and
``W_j = round(1024 g_s / g_max)`` in tile ``t``, where ``g_max`` is the
largest nonlinear coefficient of the link. Any ``D`` gives the same
``D_s``, and with ``D`` set to the per-step dispersion of the first fiber
the offsets of the steps in that fiber are 0. The profile is then
returned in units of the fiber with the largest coefficient.

8.3 Base compatibility
----------------------

The offsets reset to 0 and the weights to 1024 (1.0). At these values
``D_s`` is that of the base revision, and ``rnd(1024 P', 10) = P'`` for
every ``P'``. A final-revision tile that is programmed only as a base one
therefore gives the base columns, row sums and error correlations bit
for bit for the same blocks, and the base profile for the same captured
blocks. The tiles take 1,024 cycles more for each block (section 8.5), so
a block buffer is freed later, and on a continuous burst the top can
capture other blocks than the base revision would. ``BLOCK_CYCLES`` reads
1,024 cycles more, and ``TILE_INFO`` bit 12 reads 1.

8.4 Register timing
-------------------

Local step 0 starts at the block start, and steps 1 to 7 start when their
first pass is issued. The sequencer takes entry ``j`` of both tables when
local step ``j`` starts, in the cycle that ``TILE_STATUS`` bits [7:4] are
set to ``j``, and holds it to the end of the step. Unlike ``DISP_COEFF``,
the tables are not copied as a whole at the block start, which saves 344
flops a tile. The host therefore writes the tables while the tiles are
idle, before it sets ``CTRL.ENABLE``. A write while the tiles process a
block is taken when its step next starts, so an estimate that spans the
write mixes both values (interface specification, section 4.3).

Each of the 16 table registers is clocked through its own
``ppe_clock_gate`` in place of a load multiplexer, which saves about
100 um2 a tile. The gate is opened by the register's write strobe and by
the reset, so a write always reaches its register and the reset values
are loaded through the open gate. Section 6 keeps the configuration
registers on the free clock so that no write is lost to a closed gate,
and a table write opens its own gate, so the same holds for the tables.

8.5 Schedule
------------

The weight is applied in two pipeline stages between the power and the
scale operations of the Kerr butterfly, so that butterfly issues every
10 cycles instead of 8. Pass 2 then takes 128 cycles more for each step.
The tile's cycle budget for one block at four lanes is given in the
following table.

================================================  ==============
Part                                              Cycles
================================================  ==============
Base revision (section 7.1)                       at most 36,008
Kerr stage, 8 steps x 64 butterflies x 2 cycles   1,024
Total, against 40,000                             at most 37,032
================================================  ==============

8.6 Scan
--------

The final revision adds 447 flops to the tile (4,908 to 5,355 in
synthesis), so its 16 chains grow from 301 to 305 flops to about 333.
They stay within the 350 flops of the base revision, without new scan
ports.

8.7 Size
--------

The final tile was synthesized with the flow's settings of the base (run
ppe_tile-final-synth-1). Its cells per unit against the base netlist are
given in the following table, buffers included.

===================================  ===========  ===========  ========
Unit                                 Base         Final        Change
===================================  ===========  ===========  ========
``u_registers`` (tables, 16 gates)   340          1,682        +1,342
``u_fft_sequencer``                  1,365        2,287        +922
``u_fft_datapath`` (weight)          41,343       42,582       +1,239
``g_lane[0..3].u_mac_lane``          4 x 2,908    4 x 2,801    -428
``u_accumulation_control``           497          521          +24
Other units                          12,309       12,309       0
Whole tile                           67,486       70,585       +3,099
===================================  ===========  ===========  ========

The cell area grows from 8,079.9 um2 to 8,458.5 um2 (+378.6 um2, 4.7%),
and without buffers and ties the tile grows from 63,282 to 66,167 cells.
The MAC lanes and the accumulation control did not change, and their
-404 cells (-31.2 um2) are the spread of synthesis alone, so the tables
themselves take about 3,500 cells and 410 um2. Routed with the growth of
the base (14.3% to 15.5% over synthesis), the final tile would take 9,670
to 9,770 um2, which is an estimate of 52.0% to 52.5% utilization in the
tile outline of 138.564 x 168.48 um (18,614 um2 of core without the
SRAMs).
