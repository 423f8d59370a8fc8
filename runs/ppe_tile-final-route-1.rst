.. ===========================================================================
.. ppe_tile-final-route-1.rst  Final tile route from the base placement
.. ===========================================================================

ppe_tile-final-route-1: final tile routed from the base placement
==================================================================

The final tile of ppe_tile-final-place-2 was taken through the clock tree,
global route and detailed route by ``make THREADS=6 REVISION=final
handoff-ppe_tile`` (run A, commit ``a5cb844``). Its detailed route did not
converge, and the cause was found in the placement. A second run (B,
``make THREADS=8``, with ``flow/lib/incremental_place.tcl`` as committed
with this record) released kept cells where the new cells crowd them. Two
placement-only variants were made with the engine's command line in
scratch folders. No run reached the ECO, so the final tile has no
finished database or sign-off run.

1. Run A
--------

The clock tree stage ended at -25.7 ps and global route at -62.7 ps after
repair (-7.2 ps in the base at the same stage, read the same way:
-4.6 ps here against -7.2 ps for the base, both on global-route
parasitics in a session of their own, so the two timings are alike). The
detailed route's violations after each pass, against the base tile of
ppe_tile-route-7, are given in the following table.

=========  ==============  ===============  ===============
Pass       Base            Run A            Run B (section 3)
=========  ==============  ===============  ===============
0          19,497          24,695           22,158
1          4,325           6,820            5,398
2          3,720           6,329            4,932
3          144             1,551            257
4          17              794              53
5          6               643              22
8          0 (pass 7)      not run          6
10                         not run          6
13                         not run          0
=========  ==============  ===============  ===============

After pass 5, 593 of the 643 markers (193 shorts, 271 end-of-line
keep-outs, 76 spacing) lay between x 110 and 130 um and y 0 and 30 um,
the tile's south-east corner. The run was stopped there, 1 hour 40
minutes into the route.

2. Cause
--------

The cell area in each 10 um bin of that corner, as a share of the bin,
is given in the following table for the placed databases (``3_3`` is the
incremental stage's output, before repair).

=============================  ==========  ==========  ==========
Bin (x, y in um)               Base        Run A       From scratch
                               (placed)    (``3_3``)   (S2)
=============================  ==========  ==========  ==========
110 to 120, 0 to 10            55%         65%         56%
110 to 120, 10 to 20           44%         76%         57%
110 to 120, 20 to 30           45%         78%         55%
100 to 110, 10 to 20           55%         77%         60%
=============================  ==========  ==========  ==========

The register window holds the new step tables, and their registers and
read multiplexers were seeded beside it. Held in place, the kept cells
there already took 44% to 55% of the area, so the global placer could
spread the 659 register-window cells of that corner (270 in the base)
only between them. The placement from scratch puts at most 66% in any
bin. The crowding grew to 85% to 91% with the repair and hold buffers
of the later stages.

3. Run B: kept cells released where the seeds crowd them
--------------------------------------------------------

The incremental stage now measures the seeded density in 10 um bins, and
the kept cells in every bin above the placement density plus 0.1 (0.72)
and in the bins around it move with the new cells in the spreading and
the legalization:

.. code-block:: text

   [INFO FLW-1014] incremental: 13892 kept cells released in 77 crowded bins of 10 um (seeded density above 0.72 and the bins around)
   [INFO FLW-1001] incremental: spread                    33214    11.77    87.89    33567     267839  -3568.2   -5718326.1
   [INFO FLW-1001] incremental: legalized (Abacus)        33214     0.26     9.77    33592     275030  -3570.9   -4414804.6
   [INFO FLW-1001] incremental: detailed (matching)       12606     0.45     1.62    33592     273723  -3574.8   -4410577.3

The south-east corner came down to 49% to 54% of its bins, but the
released cells gathered against the held cells at the edge of the
released area: after placement three bins reached 86% to 93% (x 60 to
90 um, y 10 to 30 um), and after global route 27 bins were above 80% (21 in run A and
14 in the base at the same stage).
Global route ended at -16.9 ps (read as for run A). Even so, the detailed
route of run B converged where run A had stalled: 257 violations after pass 3 against
1,551, 6 after pass 8 and none after pass 13 (table in section 1), in 56
minutes on 8 threads with a peak of 38 GB. On the extracted route the
ECO's timing session read setup -41.9 ps and hold -13.3 ps at SS before
repair. The ECO was still running when this record was written, so its
result, the sign-off and the hand-off views are not known. The stage's
own bin measure is therefore a poor judge of the
router's load: the wider spread of the new cells through the released
area mattered more than the peak bins.

Two more settings were tried on the incremental stage alone:

- Every kept cell released (``INCREMENTAL_RELEASE_MARGIN=-1``): no bin
  above 60%, but no cell stayed on its base place and the mean move was
  27.7 um, which is a placement from scratch.
- Three rings of bins around each crowded bin
  (``INCREMENTAL_RELEASE_RING=3``): 38,436 kept cells released, and the
  legalizer left overlapping cells in the register window (DPL-0033), so
  the stage stopped.

4. Open
-------

A placement from the base must let the region around the new logic
expand gradually instead of holding a hard edge of kept cells: a release
whose reach falls off with distance, or a legalization that may shift
kept cells by a bounded amount (the cluster method of the legalization
reference allows it, with a weight on the kept cells). Neither was run.
Until then the final tile is not routed, and its sign-off, hand-off views
and the final top wait for it.
