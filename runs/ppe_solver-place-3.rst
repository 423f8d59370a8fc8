.. ===========================================================================
.. ppe_solver-place-3.rst  Solver placement with registered operand gating
.. ===========================================================================

ppe_solver-place-3: solver placement with registered operand gating
===================================================================

Run by ``make place-ppe_solver THREADS=4`` (input key ``998138ea``) in the
outline of ppe_solver-place-1, with the same scripts and the flow SDC at
the slow corner on ideal clocks. Only the FMA and the lane changed.

1. Cause
--------

ppe_solver-place-2 missed setup by 98.9 ps, only in the first FMA stage
of lane 1. The worst path ran from an exponent bit of ``operand_a``
through the zero and subnormal test (OR4, then buffers to fanouts of 12,
13 and 30) and the significand gating into a partial product row and its
compression, 29 cells between the flops and 1,045 ps against 946 ps
required. The test and its fanout took about 190 ps of the cycle before
the multiplier started. Lane 0 holds the same logic and had been repaired
to +10.3 ps.

2. Fix
------

The operand registers moved from the lane into the FMA. The zero test and
the cleared significand are now formed from the selected operand ahead of
the registers, which hold the sign, the exponent and a 24-bit significand
whose leading bit is the nonzero flag. Stage 1 therefore starts from flops
with the partial products, and the special-case and alignment logic read
the flag directly. Every operand is still taken in the same cycle, so the
FMA result, the sequencer and the solve time are unchanged. Each lane has
three more flops.

The operand select and the test ahead of the new registers have at least
205 ps of slack (``u_control/column_odd`` to ``u_lane1/u_fma/mantissa_a``).
No other stage of the FMA, the converter, the reciprocal or the gather
failed before or after repair, so none was changed.

3. Results
----------

The worst path is now in stage 4 of lane 1 and meets setup at the
repair margin:

.. code-block:: text

   Startpoint: u_lane1/u_fma/magnitude_3[2]$_DFF_P_
   Endpoint: u_lane1/u_fma/sticky_4$_DFF_P_
                                   933.13   data required time
                                  -923.07   data arrival time
                                    10.06   slack (MET)

The worst first-stage path runs from ``u_lane0/u_fma/mantissa_b[21]`` to
``product_3_1[26]`` through 24 cells, 931.2 ps against 942.1 ps required
(+10.9 ps). Before repair 30 endpoints were below the repair margin of
10 ps. The worst, at -33.8 ps, was ``u_lane1/u_fma/sticky_4`` behind the
leading-zero count and normalization of stage 4, and the first stage was
above 0 after six resized cells. Repair resized 23 cells in all, 20 of
them to a faster Vt, and inserted no buffer.

The figures of both runs are given in the following table.

===========================  ==================  ==================
Figure                       ppe_solver-place-2  ppe_solver-place-3
===========================  ==================  ==================
synthesized cells            28,487              27,572
synthesized area (um2)       3,381.1             3,285.7
flops                        2,813               2,819
setup WNS (ps)               -98.9               0.0
setup worst slack (ps)       -98.9               10.1
setup TNS (ps)               -1,178.4            0.0
failing endpoints            22                  0
hold worst slack (ps)        11.4                11.3
placed cells                 30,654              28,270
cell area (um2)              3,698.7             3,490.0
SLVT share (% of cells)      20.7                18.9
utilization (%)              45.9                43.3
global route overflow        15                  0
===========================  ==================  ==================

The synthesized cells are 145% of the 19,000 planned. ``make
check-place-ppe_solver`` passed every floorplan and scan target, with 12
chains of 234 to 235 flops. The solver unit bench (``tb/unit/solver.sh``,
30 cases) and the top bench (``tb/run_bench.sh``, 9 tests) pass
bit-exactly, and the solve still takes 23,563 cycles. ``signoff run
signoff/ppe_solver.toml --only lock,design,bench,mutants`` passed, with
29 of 30 mutants caught over all modules and 19 of 20 in control logic
(28 of 30 in an earlier run, whose survivor in the sign test of
``exponent_low_4`` was proved equivalent in the later one).

4. Not checked
--------------

Hold at placement is on ideal clocks and is not a result. The clock tree,
routing and the fast corner were not run on this database. Stage 4 is now
the deepest stage and meets setup only after repair, so it is the first
to watch once routed parasitics are used. The picture is
``ppe_solver-place-3.png``.
