.. ===========================================================================
.. model.rst  Bit-accurate reference model of the estimator
.. ===========================================================================

==========================================
Cavansite-PPE reference model
==========================================

1. Design
=========

The reference model is a Python 3 package, ``model/ppe_model``, that uses
numpy and no other library. It computes every value that the RTL stores or
sends, bit for bit, from the arithmetic of the Cavansite-PPE specification
(sections 2 to 5 and 8) and the formats of the Cavansite-PPE interface
specification (sections 2 to 4). Scripts put ``model/`` on ``sys.path`` and
import the modules listed in the following table.

==================  ==============================================================
Module              Content
==================  ==============================================================
``beats``           ``pack_beat``, ``unpack_beat``, ``decided_level``, block to
                    sample arrays
``tile``            ``fft``, ``columns``, ``error_spectrum``, memory images and
                    ``Estimator`` (four tiles, row sums, gather order)
``fp32``            ``fma``, ``add``, ``mul``, ``neg``, ``recip`` on 32-bit patterns
``solver``          ``solve``, ``profile_words``, ``gather_from_matrix``
``ring``            ``header``, ``decode``, ``abort_word``, packet builders and the
                    register map
``capture``         ``blocks_from_stream`` and the cycle-based ``Capture`` state
``link``            ``make_blocks``, synthetic tap blocks of a nonlinear link;
                    ``mixed_fiber`` and ``step_tables`` for two fiber types
==================  ==============================================================

The model covers both revisions of the tile. The step tables of the final
revision (specification, section 8) are inputs: ``tile.Estimator`` takes
``disp_offsets`` and ``nl_weights`` as register values, one row of eight
for each tile, and ``column_from_spectrum`` and ``kerr`` take one entry.
Left out, they stand at their reset values, which give the base
revision.

Integer arithmetic is exact. Transform values stay far inside numpy int64,
and row sums and error correlations are Python integers reduced modulo 2^64
after every block. The FMA works on integer significands and rounds once.
The counter ``tile.saturations`` records the saturation events of each
operator, so a vector can be shown to reach them.

2. Conventions
==============

2.1 Signs
---------

Pass 1 rotates bin ``k`` by ``+phi_k`` (``rot`` by ``e_k``), and pass 3 rotates it
back by ``-phi_k``. A positive ``DISP_COEFF`` therefore advances the phase of
the outer bins in the order of the steps. The column is ``j`` times the
returned Kerr term, so each polarization ``(re, im)`` becomes ``(-im, re)``
before the final rounding. With this sign a first-order nonlinear phase
``exp(j g P)`` in step ``s`` adds ``g`` times column ``s`` to the error
spectrum, and the correlation is ``b = g G p`` with a positive ``g``.

2.2 Scales
----------

The forward transform is ``DFT(x) / 16`` and the inverse transform
``16 IDFT(X)``, so ``fft(fft(x), inverse=True)`` returns ``x`` apart from
rounding. A column value in counts is the floating-point column

``C_s = j exp(-j phi) DFT(P A / 2^25) / (16 x 64)``, with
``A = 16 IDFT(exp(j phi) DFT(512 a) / 16)`` and
``P = |A_x|^2 + |A_y|^2``,

to within a few counts away from saturation. The error spectrum is
``DFT(64 (rx - 8a)) / 16``.

2.3 Synthetic link
------------------

``link.make_blocks(count, seed, disp_coeff, steps, noise)`` draws uniform
decided codes and forms, for each block, the received counts

``rx = clip(round(8a + IDFT(sum of gain_s C_s) / 4 + n), -128, 127)``

where ``C_s`` is the floating-point column of section 2.2 and ``n`` is Gaussian
noise with a standard deviation of ``noise`` counts. ``disp_coeff`` is one
link-wide value or one value for each tile. For a link of several fiber
types, ``cumulative`` gives the dispersion at the start of each step and
``nonlinear`` multiplies each step's term by its relative nonlinear
coefficient. ``link.mixed_fiber`` builds both lists for two fiber types
that meet at step 16, and ``link.step_tables`` gives the offsets and
weights that program the tiles for such a link. The factor 1/4 undoes the error
scale, so the error spectrum is ``sum of gain_s C_s`` before quantization and
the solved profile reads directly in units of ``gain_s``. With a gain of 8
the perturbation is about 5 counts rms, against 0.3 counts rms for the
rounding of ``rx``.

3. Choices beyond the specification
===================================

The following table lists the points that the specification leaves open
and the reading that the model takes.

==========================================  ==================================================
Point                                       Model
==========================================  ==================================================
Underflow of an FMA result                  rounded to 24 bits at unbounded exponent, then
                                            ``+0`` if below 2^-126
``recip`` of a zero, subnormal, infinite    seed ``+0``, then the two refinements; the solver
or NaN operand                              never calls it so
Solve trace                                 ``rr``, ``pq``, ``alpha``, ``rn`` and ``beta`` of every
                                            started iteration, up to the stop
PROFILE header ``count`` and ``addr``       ``ring.profile_packet`` sets ``count`` to 17 and
                                            ``addr`` to 0
Capture and ``ENABLE``                      ``capture`` assumes ``ENABLE`` set; ``buffer_free`` is
                                            asked only at a block boundary
==========================================  ==================================================

The cap of ``P'`` at 65535 in pass 2 changes no output, because ``P'`` exceeds
65535 only when all four components are -32768, and those products
saturate either way. It matters only for the width of ``P'``.

4. Test vectors
===============

The vectors in ``tests/cases/tile/`` and ``tests/cases/solver/`` are written by

.. code-block:: sh

   python3 model/gen_cases.py

which takes about 3 s and is deterministic. ``--out DIR`` writes them
elsewhere. Hex files hold one value a line, most significant digit first,
without a prefix. Text files start with one comment line beginning with
``#``. The files of a case are given in the following table.

=================================  ============================================================
File                               Content
=================================  ============================================================
``tile/*/blocks.hex``              64 beats of 176 bits for each block, in order
``tile/*/config.txt``              ``disp_coeff T VALUE`` (decimal) for each tile and ``blocks N``
``tile/*/expected_gather.hex``     1,088 gather words after all blocks, the first block with
                                   ``seq_block_first``
``tile/*/columns_t<T>.hex``        column banks 0 to 3 of tile ``T``, 256 words each, after the
                                   last block
``tile/*/error_t<T>.hex``          error spectrum of the last block, bin 0 first, as samples
``solver/*/gather.hex``            1,088 gather words
``solver/*/params.txt``            ``loading HEX`` and ``iterations N``
``solver/*/expected_profile.hex``  17 profile payload words
``solver/*/trace.txt``             exponent, stop reason, ``b``, the diagonal of ``A``, every
                                   iteration and ``x``, with decimal values
=================================  ============================================================

The tile cases are listed in the following table.

=============  ======  ================================================  ============================
Case           Blocks  Data                                              ``DISP_COEFF``, tiles 0 to 3
=============  ======  ================================================  ============================
``basic``      2       link with step 11 at gain 8, noise 1.5 counts     131072, 140000, 127909,
                                                                         4294836224
``fullscale``  1       ``a`` of +-7 (all +7 in the first half), ``rx``   131072, 2147483647,
                       of -128 or 127 (all -128 in the first quarter)    2147483649, 4294967295
=============  ======  ================================================  ============================

The ``fullscale`` block saturates the butterflies, the twiddle and
dispersion rotations, the Kerr term and the column values. The solver
cases and their outcome are given in the following table.

====================  ================================================  ========  ======  ==========
Case                  Gather and settings                               Exponent  Reason  Iterations
====================  ================================================  ========  ======  ==========
``basic``             tile ``basic``                                    21        0       32
``short_iterations``  tile ``basic``, ``ITERATIONS`` 3                  21        0       3
``heavy_loading``     tile ``basic``, ``LOADING`` 1.0                   21        5       23
``long``              tile ``fullscale`` times 1,024, modulo 2^64       32        0       32
``zero``              all zero                                          0         1       0
``singular``          zero matrix, nonzero ``b``                        0         3       0
``exact``             one diagonal entry 2^20, ``b`` of 0.75 x 2^20,      20        5       1
                      ``LOADING`` 0
``rr_overflow``       zero matrix, every ``b`` 2^62                     0         2       0
``pq_overflow``       unit diagonal, off-diagonal 2^62, ``b`` of 2^40,    0         4       0
                      ``LOADING`` 0
====================  ================================================  ========  ======  ==========

5. Tests
========

The model tests run with ``python3 -m pytest tests/model`` in about 18 s
(111 tests). They compare the transform with the floating-point DFT, the
FMA with exact rational arithmetic, and the solver with a numpy solution,
and they cover the capture rule, the memory images and the gather order.

The profile test solves synthetic links through the full chain of blocks,
estimator, gather and solver, with the nonlinearity in one step of each
tile. The following results were produced by
``python3 model/link_profile.py`` (``DISP_COEFF`` 131072 on every tile, gain 8,
noise 1.0 count, default ``LOADING`` and 32 iterations).

====  ======  =======  =====  =============  ======
Step  Blocks  Peak at  Peak   Largest other  Reason
====  ======  =======  =====  =============  ======
0     1       0        6.833  0.260          0
0     4       0        7.152  0.113          0
2     1       2        7.763  0.273          0
2     4       2        7.607  0.204          0
13    1       13       7.857  0.324          0
13    4       13       7.747  0.118          0
22    1       22       7.621  0.334          0
22    4       22       7.616  0.148          0
31    1       31       7.740  0.256          0
31    4       31       7.704  0.107          0
====  ======  =======  =====  =============  ======

The peak sits below the gain of 8 because the diagonal loading shrinks
the solution. The test requires the peak at the nonlinear step, between
0.7 and 1.2 times the gain, and every other entry below 0.15 times the
peak. Six further seeds with 1 to 4 blocks and steps 0, 2, 7, 8, 13, 22
and 31 (168 runs) all met these limits.

5.1 Final revision
------------------

The tests of the final revision (``tests/model/test_final.py``) compute
the committed base vectors of both tile cases again with the tables
written at their reset values, and require every gather word and column
bank word to be equal. They also check that the weight 1.0 leaves every
power from 0 to 65535 unchanged, that an offset of ``D`` gives the column
of the next step bit for bit, and that the weight 0.5 halves a column to
within 3 counts.

The profile tests use a link whose second fiber, from step 16 on, has 1.5
times the dispersion and 0.6 times the nonlinear coefficient of the
first. The following results were produced by
``python3 model/link_profile.py --second-coeff 196608 --seed 2000 --steps
0 15 16 17 24 31`` (``DISP_COEFF`` 131072, gain 8, noise 1.0 count, the
tables programmed by ``link.step_tables``).

====  ======  =======  =====  =============  ======
Step  Blocks  Peak at  Peak   Largest other  Reason
====  ======  =======  =====  =============  ======
0     1       0        6.885  0.452          0
0     4       0        7.158  0.137          0
15    1       15       7.680  0.414          0
15    4       15       7.727  0.278          0
16    1       16       7.608  0.286          0
16    4       16       7.463  0.170          0
17    1       17       7.089  0.474          0
17    4       17       7.280  0.135          0
24    1       24       7.274  0.430          0
24    4       24       7.391  0.151          0
31    1       31       7.660  0.419          0
31    4       31       7.505  0.160          0
====  ======  =======  =====  =============  ======

The tests hold these runs to the limits of the base profile test. Two
links with a nonlinear step in each fiber must give both peaks within 0.7
to 1.2 times their gains, and every other entry below 0.15 times the
smaller gain. The same link estimated with the tables at reset, as a base chip
would, gives a peak of 4.627 at step 16 (the weight is missing) and puts
the peaks of steps 20 and 27 at steps 22 and 31. A test requires that
loss. Three further seeds with 1, 2 and 4 blocks and steps 0, 7, 15, 16,
17, 23, 24 and 31 (72 runs) all met the limits with the tables
programmed.
