.. ===========================================================================
.. ppe_solver-bench-1.rst  Solver coverage and mutants without its unit bench
.. ===========================================================================

ppe_solver-bench-1: solver coverage and mutants without the unit bench
======================================================================

The solver is signed off with the top-level testbench as its design bench
and its unit testbench as an extra bench. At a release an extra bench
counts for neither coverage nor mutants, so the figures that bind are
those of the top-level testbench alone (design review, finding F4).

Each measurement is a whole release run,
``signoff run signoff/ppe_solver.toml --release -j 3 --out <folder>``,
because the command does not take ``--only`` together with ``--release``.
The runs were made on the work tree of commit ``a5cb844`` and took 22 to
23 minutes each. Routing, LVS and record failed in every run, on the
open short of ppe_solver-route-5 and its pending rows, and are not part of
this record.

1. Survivors before
-------------------

The top-level testbench alone caught 25 of 30 mutants over all modules,
under the bar of 26, and 18 of 20 in control logic. The release run
reported the following lines.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1348 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
           note: survivor 1 (all): rtl/solver/ppe_solver_fma.sv:116: u_lane1.u_fma.zero_a stuck at 0 in 'zero_a | zero_b'
           note: survivor 5 (all): rtl/solver/ppe_solver_convert.sv:37: bit 0 of the value after 'leading_zeros = 6'(63 - i);' stuck at 1
           note: survivor 23 (all): rtl/solver/ppe_solver_control.sv:406: u_control.reduce_add stuck at 1
           note: survivor 25 (all): rtl/solver/ppe_solver_fma.sv:91: u_lane1.u_fma.infinite_product stuck at 0
           note: survivor 30 (all): rtl/solver/ppe_solver_fma.sv:336: 'exponent_floor_4 & !carry' stuck at 0
           note: survivor 102 (control): rtl/solver/ppe_solver_control.sv:642: the arm 'S_DOT: begin' is never taken
           note: survivor 103 (control): rtl/solver/ppe_solver_lane.sv:59: u_control.save stuck at 1

Every tap case of the top-level testbench solved with a loading between
0.01 and 1.5 x 2^116. The solver therefore never stopped on ``p.Ap`` after
its first iteration (survivor 102), never converted a value of 2 or 3
(survivor 5, which by its place in the leading-zero count appears to
alter only these magnitudes) and never sent an element of ``x`` that
underflows at the exponent floor (survivor 30). A result of survivor 30
has a zero exponent field and is taken as zero by the next operation, so
only a sent element of ``x`` shows it.

2. Runs added
-------------

Two runs of the top-level testbench were added. Their cases are written
by ``tests/gen_top_cases.py`` from the reference model, and every profile
is compared with the model word for word. The cases are listed in the
following table.

======================  ==========  ==========  ===============================  ============  ==========
Case                    LOADING     ITERATIONS  Tap data                         Solve         Run
======================  ==========  ==========  ===============================  ============  ==========
``loading_negative``    0xBC23D70A  0xFFFFFFFF  all-zero beats                   19, reason 5  loading
``loading_alpha_zero``  0x73000000  0x40        inner decided levels, full-      1, reason 4   loading
                                                scale received data
``loading_floor``       0x70400000  0x21        as above                         4, reason 5   loading
``loading_x_floor``     0x7B600000  1           inner levels, received within    1, reason 0   loading
                                                a count
``loading_infinite``    0x7F800000  32          full-scale data                  0, reason 4   loading
``loading_nan``         0x7F800001  7           full-scale data                  0, reason 4   loading
``iterations_above``    0x3C23D70A  0x41        as ``loading_x_floor``           32, reason 0  iterations
``iterations_wide``     0x00000001  0x80000001  full-scale data                  32, reason 0  iterations
======================  ==========  ==========  ===============================  ============  ==========

Inner decided levels against full-scale received data give converted
correlations above 1,024. With a loading near 2^103 the first ``p.Ap``
lies above 2^126, where the reciprocal seed is zero, so alpha is zero and
the second ``p.Ap`` overflows. The quiet data of ``iterations_above``
gives correlations of 2 and 3, and with a loading near 2^119 one
iteration leaves elements of ``x`` just below 2^-126 in both lanes. The
run ``loading`` reads the solver window back after each setting is
written and ``SOLVER_STATUS`` after each profile. The run ``iterations``
also writes a limit of 1 and a new loading during its first solve, which
must not be taken before the next solve.

3. Results
----------

The figures of the three release runs are given in the following table.
The first run after the change had the runs without ``loading_x_floor``.

=================================  ===================  ===================  ===================
Figure (top-level testbench only)  Before               After, first run     After
=================================  ===================  ===================  ===================
Lines                              97.9% (692 of 707)   98.6% (697 of 707)   98.6% (697 of 707)
Branches                           96.0% (291 of 303)   97.0% (294 of 303)   97.0% (294 of 303)
Mutants, all modules               25 of 30             26 of 30             27 of 30
Mutants, control logic             18 of 20             19 of 20             19 of 20
Runs, RTL simulation               10, 12.2 s           12, 13.4 s           12, 13.1 s
=================================  ===================  ===================  ===================

Survivor 5 is caught by ``iterations`` and survivors 30 and 102 by
``loading``. Both new runs also pass on the final revision's RTL with
the patched testbench, and the bench check of the top and the tile passes
with the twelve runs (``--only lock,design,bench``).

4. Standing misses
------------------

Four mutants survive the top-level testbench, and the bars are met
without them.

- Survivor 1 shows only when a zero product meets an addend about 2^151
  or more below the other operand. In the ``r`` update the two differ by
  the diagonal of A, below 2^128, and the model's gathers of the tap
  cases hold no zero matrix entry. ``loading_alpha_zero`` reaches a zero alpha
  times ``p`` above 1,024 with a zero addend, which the mutant does not
  change. The unit testbench catches it.
- Survivor 25 gives an infinite product the addend's sign. In the model
  traces of the tap cases an infinite product occurs only where ``p.Ap``
  is already not finite and ``x`` is still zero, so no output shows the
  sign. The unit testbench catches it with an overflowing alpha.
- Survivors 23 and 103 were caught by neither testbench in any run and
  were not analysed.

5. Not checked
--------------

The final revision's design descriptions keep their twelve runs, the
sign-off command's limit, so ``ppe_top_final`` and ``ppe_tile_final`` do not
run ``loading`` and ``iterations``. Coverage, mutants and gate simulation of
the top and tile levels were not run with the new runs, and neither was
the release run of any other level.
