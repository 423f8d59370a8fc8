.. ===========================================================================
.. ppe_solver-route-6.rst  Solver routed clean in its outline
.. ===========================================================================

ppe_solver-route-6: solver signed off in its outline
====================================================

Run by ``make THREADS=6 handoff-ppe_solver`` from the floorplan, at
commit ``a5cb844`` with the vector bank moved (committed after it as
``flow/ppe_solver/macros.tcl``), then signed off by ``signoff run
signoff/ppe_solver.toml --record -j 6``. The RTL, synthesis and outline
are those of ppe_solver-route-5. Picture: ppe_solver-route-6.png.

Cause of the short
------------------

The detailed route of ppe_solver-route-5 ended with a short on M4 at
(78.90, 29.52) um. Read from its routed database, the leaf clock net
``clknet_leaf_188_gated_clk`` came down an M5 track at x = 78.912 um, over
the vector bank, and dropped its M5-to-M4 via there, 0.25 um inside the
bank's east edge (79.16 um) and on the track of a VSS pin:

.. code-block:: text

   M5  78.912 29.520  78.936 35.928
   via VIA45 78.901 29.509 78.947 29.555
   M4  78.912 29.520  79.221 29.544
   M3  79.200 28.803  79.218 29.541

The M5 tracks beside the edge were taken by a supply strap pair, VSS at
79.224 to 79.536 um and VDD at 79.608 to 79.92 um, 0.06 um east of the
bank. Centred between the lanes, the bank's edge fell on the strap
pattern. A first attempt closed the bank's unobstructed M4 strip (8.26 to
8.36 um of its abstract) with a routing obstruction before the detailed
route. The router still dropped the via in the same place, now also
shorting the obstruction (21 violations after pass 8), so that run was
stopped and the obstruction taken out. The bank now stands 1.9 um east of
the centre, and both of its edges keep at least 1.5 um of M5 clear of the
strap pairs (floorplan document, section 4).

Stages
------

The stages are given in the following table (setup at SS; placement and
tree on placement parasitics, global route on its own).

=================================  =========  =========  ==========
Stage                              Setup      Hold       Time
                                   (ps)       (ps)       (min)
=================================  =========  =========  ==========
Placement                          +19.7                 3
Clock tree                         +10.0      +15.0      2
Global route, after repair         +3.5                  7
Detailed route (6 threads)                               35
ECO, on the extracted route        +17.3      -2.2
ECO, after repair (14 cells)       +17.3      +9.2       17
Sign-off                           +17.3      +4.5
=================================  =========  =========  ==========

The detailed route went from 11,032 violations after pass 0 to 2,286,
2,081 and then none. The ECO's first pass repaired hold with 14 new or
resized cells, routed 42 nets again in one session to no violation, and
its second pass found nothing to change.

Sign-off
--------

The first sign-off run passed 28 checks and failed only ``record``, whose
figures were those of the old outline. The recorded run gave ``SIGNOFF
PASS ppe_solver: 28 passed`` and the figures in the following table. Its
bench is the top-level testbench with the runs ``loading`` and
``iterations`` (ppe_solver-bench-1): 98.6% of lines, 97.0% of branches and
90.0% of the mutants by that bench alone, as a release counts them.

=====================  ===================  ==================
Figure                 ppe_solver-route-4   This run
                       (old outline)
=====================  ===================  ==================
Die (um2)              10,221               9,315.7
Wire length (um)       154,190              150,800
Setup, SS (ps)         +8.0                 +17.3
Hold (ps)              +8.2                 +4.5
Power (mW)             19.2                 19.2
Static drop, VDD/VSS   0.30%                0.24% / 0.25%
Routed utilization     46.1%                51.9% (target 52%)
SLVT share             19.1%                19.3%
Router violations      0                    0
=====================  ===================  ==================

Utilization and SLVT share are from ``make check-targets-ppe_solver``,
which passed (12 chains of 234 to 235 flops).

Rebuilt on a new machine
------------------------

``make THREADS=6 handoff-ppe_solver`` from an empty build folder at
commit ``07397cd`` (unchanged solver sources) wrote the same synthesized
netlist, final netlist, GDS, LEF and Liberty, byte for byte (sha256 as in
``runs/handoff-base.txt``); only the SPEF's header differs. ``signoff run
signoff/ppe_solver.toml -j 3`` on it at ``020dba4``: ``SIGNOFF PASS
ppe_solver: 29 passed``, setup +17.3 ps, hold +4.5 ps, 19.2 mW, the
figures of the record. ``scripts/targets/targets.sh ppe_solver`` on its
finished database: TARGETS PASS, routed utilization 51.9%, SLVT 19.3%
(5,693 of 29,548 placed cells), 12 chains of 234 to 235 flops.

Rebuilt on a second new machine
-------------------------------

The machine was replaced once more, with an empty build folder. ``make
THREADS=6 handoff-ppe_solver`` at ``b4dd120`` (unchanged solver sources)
took 52 minutes beside the tile's build at 6 threads and again wrote the
same synthesized netlist, final netlist, GDS, LEF and Liberty, byte for
byte; the SPEF differs in its date line. ``signoff run
signoff/ppe_solver.toml --record -j 4`` on it: ``SIGNOFF PASS
ppe_solver: 28 passed`` (the record check is not applicable in a run
that records), setup +17.3 ps, hold +4.5 ps, 19.2 mW. The bench's total
cycle count moved from 244,809 to 244,803 since the top bench runs the
top's mended RTL; the solve and tile block figures are unchanged.

Signed off again with the framing key's test
--------------------------------------------

The level's bench is the top testbench on the top's RTL, both changed at
``31e62ec`` (the ring stop's framing key holds a fixed code, and run
``ring_reset`` resets with a changed ``cfg_node_id``). ``signoff run
signoff/ppe_solver.toml --out build/signoff/ppe_solver --record`` with 6 jobs on
the same finished database, beside the base top's detailed route: ``SIGNOFF
PASS ppe_solver: 28 passed`` (the record check is not applicable in a run
that records). Its figures in ``runs/signoff.csv`` are unchanged to the
last digit (setup +17.3 ps, hold +4.5 ps, 19.2 mW).

Not run or not checked
----------------------

The base top of ppe_top-route-7 and ppe_top-eco-3 was built on these
hand-off views; no top built on them has been signed off, and flat
timing across the hierarchy has not run to its end with them.
