.. ===========================================================================
.. ppe_top-route-4.rst  Top routed to GDS and signed off
.. ===========================================================================

ppe_top-route-4: top routed, finished and judged whole
======================================================

Run by ``make handoff-ppe_top THREADS=8`` at commit ``24f0052``
(synthesis to global route, against the hand-off views of ppe_tile-route-6
and ppe_solver-route-4), then, after the route stage changed, by ``make
handoff-ppe_top THREADS=12`` at ``1179280`` (detailed route to hand-off
views), and by ``signoff run signoff/ppe_top.toml -j 10 --record``.
Experiments X1 to X4 below ran in build folders of their own against the
partitions of ppe_tile-route-5 and ppe_solver-route-4. Picture (the
finished database): ppe_top-route-4.png.

Channel above the solver
------------------------

Global route in ppe_top-route-3 left 112 gcells over by one track, all in
x 340 to 400 um of the 11 um channel between the solver and the tile row.
Global placement had put 849 cells of the ring stop, 244 of the hub and
549 repair and hold buffers in that channel. A soft placement blockage
over the whole channel made the global placer diverge (GPL-0305): it
counts a blockage as fixed area in every region, and the tap fences then
had a negative free area (-18%). The blockage now covers only the last
61 um of the solver and 5 um beyond (727 um2, ``flow/ppe_top/macros.tcl``).

=====================================  ===============  ===============
Global route (30 extra passes)         ppe_top-route-3  X2 / route-4
=====================================  ===============  ===============
Gcells over at the end                 112              0 / 0
Runtime (min)                          27.8             20.5 / 17.8
Setup on its parasitics, SS (ps)       -607.0           -518.6 / -766.4
Hold on its parasitics, FF (ps)        -118.0           -99.6 / -40.5
=====================================  ===============  ===============

Two other settings were judged on the same database and rejected. The
router's resistance-aware mode (X1) left the same 112 gcells over and
setup at -451.5 ps, with the worst slew still 1,303 ps. Reserves of 50%
on M2 and M3 and 30% on M4 (X3), meant to push the long nets up to M5 to
M7, left 18 gcells over and setup at -897.3 ps.

Long tap nets
-------------

The slew and setup misses on the route's parasitics sit on the repeaters
of the tap forwarding buses. The net into ``place7945`` (X1) runs from
(158, 184) um in the channel between ``u_tile0`` and ``u_tile1`` to (311,
72) um under the middle tap fence. Placement estimates it at 46 fF and a
slew of 150 ps. Its global route runs 114 um down that channel on M3, 94
um west to east under the tiles on M2, and up and over ``u_tile1`` on M7
and M6, about 480 um where the pins lie 265 um apart. Placement's repair
places such repeaters over the tiles, where the legalizer, with the
whole die as its reach, moves them into the nearest channel, so that the
segments between channels are long and their routes turn through the
channels on the lower layers. No flow setting tried here routes them on
M6 and M7 alone. The fix needs the repeaters placed in the channels at
the height where the bus crosses, or a pipeline register for each tile
crossed, which changes the tap latency. Neither was made.

Detailed route
--------------

Every detailed route of the top has reached fewer than 100 violations
after a few passes, and the router's next pass, the first over the guides
of the violating nets, then ran one worker on a single thread:

=======================  ==========================  ======================
Run                      Violations before it        That pass
=======================  ==========================  ======================
ppe_top-route-3          99 after pass 5             over 40 minutes, no end
X2                       86 after pass 3             stopped after 3 minutes
route-4, first try       65 after pass 3             stopped after 4 minutes
=======================  ==========================  ======================

A second call of the router starts again from its first pass, so rounds
of passes do not help either. The top's route stage now stops after the
four optimization passes (``flow/ppe_top/route.tcl``): 7,926, 925, 583 and
65 violations after passes 0 to 3, 26.7 minutes on 12 threads. The 65
violations stay in the database: 15 shorts, 17 metal spacing, 15
rechecks, 9 end-of-line keep-outs, 6 cut spacing and 3 end-of-line, on M2
to M6.

Clock tree and ECO
------------------

The clock tree stage ended at +3.4 ps setup and +14.8 ps hold with 4,268
hold buffers, 10 trunk nodes and 78 delay and branch buffers. The ECO
read -569.7 ps on the flow's extraction and swapped 481 cells to SLVT,
which left -506.1 ps setup and -54.5 ps hold.

Own scripts
-----------

``scripts/targets/targets.sh ppe_top`` passes on the finished top:
utilization 7.4% of the free core by R12's definition, SLVT 16.4%,
partition channels 10.97 to 11.02 um, 675 pins on their sides, 12 chains
of 283 to 284 flops, 178 tap bits over 3 registers each. ``scripts/scan/
scan.sh ppe_top --full --stage final`` flushes all 88 chains across the
hierarchy on the finished netlists of every level (9 minutes).

Sign-off
--------

``signoff run signoff/ppe_top.toml -j 10 --record`` took 45 minutes (the
DRC deck 2,683 s on 328 of 1,638 windows). The verdict was SIGNOFF FAIL:
ten checks passed, and thirteen failed only on pending rows written before
the top had a finished database, which no longer named a miss and were
removed (gate-level simulation, both equivalence checks, structure,
crossings, placement, macros, grid, antenna, power, corners, parasitics
and record). The misses:

=====================  ======================================================
Check                  Figure
=====================  ======================================================
slack                  setup -506.1 ps at SS (65 endpoints), hold -61.6 ps at
                       SS and -52.9 ps at FF on scan inputs
electrical             781 slew misses at SS, worst 1,736 ps; 34 capacitance
                       misses, worst 145.3 fF
clocks                 clock slew 234.1 ps at TT on 44 register pins; port
                       register skew up to 64.5 ps
routing                the router's 65 violations
lvs                    7 shorts at the same places
drc                    28,593 V6 spacing and 478 M6 width markers in the
                       grid's M5 to M8 via arrays; 30 from the router
ir                     8.98% on VDD, 6.68% on VSS against 2.5%
levels                 tile OPEN; the solver's run predated the tile RTL
                       (run again since, PASS)
=====================  ======================================================

The drop and the V6 markers come from the top's grid. The partitions'
M5 straps (0.12 um at 5.4 um) reach the top's M8 only where an M8 strap
crosses them, every 21.6 um, and the stacks from M5 to M8 are built
without a cut pitch, which the kit's V6 spacing rule needs. Neither was
changed in this run.

Flat timing
-----------

``scripts/flat/flat_timing.sh`` ran for the first time on the finished
levels (tile of ppe_tile-route-6, solver of ppe_solver-route-4, this
top). The solver's sign-off folder from its earlier run held no SPEF, so
the first runs took the solver's netlist and SPEF from ``--only`` runs.
The solver's whole sign-off was then run again (its bench reads the tile
RTL of ppe_tile-synth-2, which the top's levels check found newer than
its run): ``SIGNOFF PASS``, 28 checks, with its SPEF in place, and flat
timing with the default folders gave the same figures (8.7 minutes). Its first attempt stopped on
unparsed lines: the joiner grounded a coupling capacitor on the wrong side
when the net's own node was a pin rather than an inner node, and OpenSTA
warned of nodes of other nets. With that fixed it reads:

.. code-block:: text

   func SS  FAIL  setup              WNS -878.7 ps, TNS -35447.7 ps, 474 violating endpoints
   func SS  FAIL  hold               WNS -9.8 ps, TNS -9.8 ps, 1 violating endpoints
   func FF  FAIL  setup              WNS -475.0 ps, TNS -2516.4 ps, 18 violating endpoints
   func FF  FAIL  hold               WNS -26.5 ps, TNS -388.9 ps, 42 violating endpoints
   shift FF  FAIL  hold               WNS -36.8 ps, TNS -1461.9 ps, 206 violating endpoints
   shift SS  FAIL  skew               u_tile0: 695 of 4876 clock pins reached by the clock
   FLAT FAIL (18 problems, clocks propagated, reports in build/checks/flat)

In shift mode the script's skew step reaches only part of each level's
clock pins. OpenSTA is known to pass no edge through a clock gate whose
enable or test enable is held at 1; that would explain it, but it was not
confirmed.

Not checked
-----------

Timing closure of the top, a route without violations, the top's drop
with a denser grid over the partitions, and a second draw of DRC windows.
