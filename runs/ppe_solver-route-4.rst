.. ===========================================================================
.. ppe_solver-route-4.rst  Solver rebuilt from a clean build folder: SIGNOFF PASS
.. ===========================================================================

ppe_solver-route-4: solver rebuilt and signed off
=================================================

Run by ``make handoff-ppe_solver THREADS=4`` from an empty build folder
(synthesis to hand-off views), with the ECO and later stages run again
twice as the ECO stage changed, each time followed by ``signoff run
signoff/ppe_solver.toml --record``. Picture: ppe_solver-route-4.png.

The RTL differs from ppe_solver-route-3 in the control's load-source
assertion, which is now checked from the first reset on; synthesis gives
27,555 cells. The clock tree stage and detailed routing are those of the
flow at ``84b1be6``; routing ended with no marker.

Three ECO stages were signed off in turn:

=====================================  ==============  ==============  ==============
Figure (sign-off)                      one pass        two passes      two passes,
                                                                       cells barred
=====================================  ==============  ==============  ==============
Setup slack, func SS (ps)              -2.8            +8.0            +8.0
Hold slack, func FF (ps)               -12.8           +8.2            +8.2
Pins over the slew limit, SS           20 (434 ps)     17 (496 ps)     none
Pins over the capacitance limit, SS    1               2               none
Verdict                                FAIL            OPEN            PASS
=====================================  ==============  ==============  ==============

- One pass (the ECO of the earlier sessions): the hold miss is a path into
  ``u_matrix_bank1/u_ram/wd_in[60]``, on nets that the ECO had routed
  again and timed on estimates. The ECO now runs its extract, time and
  repair pair twice.
- Two passes: timing met; the slew misses stood behind slew repair
  buffers of the ECO (``wire5650``, ``wire5648``) that were HB1xp67 hold
  buffers, which synthesis and the other stages may not use. The ECO's own
  session had not applied the list. It does now (``flow/lib/eco.tcl``).
- Two passes with the list applied: SIGNOFF FAIL with 27 checks passed,
  only because the pending row for electrical no longer named a miss. The
  row was removed and the sign-off run again.

Final sign-off run: SIGNOFF PASS, 28 checks passed.

=====================================  ================
Figure (sign-off)                      route-4
=====================================  ================
Setup slack, func SS (ps)              +8.0
Hold slack, func FF (ps)               +8.2
Router markers, DRC, LVS               0, 0, clean
Clock latency SS (ps)                  273.2
Clock skew (ps)                        40.2
Clock slew, TT (ps)                    27.3
Power, workload (mW)                   19.2 (15.2 in the SRAMs)
Static drop (% of supply)              0.395
Utilization (sign-off's, %)            55.5
Cells without buffers and ties         25,446
=====================================  ================

The targets script passes on this database: utilization 46.1% by R12's
definition, SLVT 19.1%, 12 chains of 234 to 235 flops, 238 pins on their
sides. The scan flush on the finished netlist
(``scripts/scan/scan.sh ppe_solver --stage final``) passes.
