.. ===========================================================================
.. ppe_top-route-3.rst  Top against the hand-off views, routed and signed off
.. ===========================================================================

ppe_top-route-3: top against the partitions' hand-off views
===========================================================

Run by ``make grt-ppe_top THREADS=8`` and ``make final-ppe_top
THREADS=14``, in a build folder of its own that holds the finished
partitions of ppe_tile-route-5 and ppe_solver-route-4, from synthesis on.
Picture (the database after global route): ppe_top-route-3.png.

Hand-off views from synthesis on
--------------------------------

The top had been laid out against plan views, written from each
partition's database after its clock tree. Compared one arc at a time,
the tile's hand-off Liberty at SS gives clock-to-output 45 to 132 ps
earlier (median 73 ps), input setup 2 to 83 ps larger and input hold 6 to
88 ps smaller than its plan view, and a clock tree 47 ps shorter. The
solver's views differ by up to 142 ps at its scan outputs. A top balanced
and repaired on the plan views would meet the hand-off views with hold
misses at every register that takes a tile output, which the top's ECO,
which swaps threshold voltage only, cannot repair. Since both partitions
are finished, the top now reads their hand-off views from synthesis on
(``TOP_VIEWS=handoff``, the default); plan views stay available for an
early start.

Placement and clock tree
------------------------

Placement ends at +26.5 ps at SS with ideal clocks. The trunk
(floorplan document, section 8) has 10 spine nodes and 78 delay and
branch buffers. Mean register arrivals of its sinks lie between 558.9 and
606.3 ps at SS and 291.9 and 319.7 ps at FF; the partitions' clock pins,
with their views' own latency, read 573.3 to 594.2 ps at SS and 325.7 to
354.4 ps at FF. The stage's hold repair inserted 4,456 hold buffers.

The stage printed setup -57.4 ps and hold +15.0 ps at its end, but those
figures were taken before the last legalization. Timed again on the
written database, the worst setup path read -538.2 ps: two hold buffers
of ``tap_in_data[154]`` stood 153 and 156 um from their port. Repair puts
a port's buffers at the port, on the die edge, which lies outside the core
and so outside the tap fences; the fences did not adopt them, and the
detailed placer kept them out of the fence as it keeps every other cell.
The stage and the global route stage now move a cell that stands between
a fence and a die edge within 5 um of it onto the fence before the fences
adopt their cells (``flow/ppe_top/fences.tcl``), and the stage estimates
parasitics again before it reports. After the fix 253 cells were moved
onto a fence, the largest legalization move fell from 156.1 to 32.2 um,
and the stage reads setup -59.0 ps and hold +14.8 ps. The setup miss is a
tap forwarding path, ``u_tap_middle_stage`` to ``u_tap_east_stage`` over
about 310 um, whose launch clock arrives 111 ps after its capture clock.

Supply feed points
------------------

The feed points of the top's sign-off configuration had been laid out for
the planned 425 x 170 um outline, and lay off the M9 straps, which ran at
a 21.6 um pitch. The M9 straps now run at 25 um in line with the bump
columns (``flow/ppe_top/pdn.tcl``), and ``scripts/power/bump_sources.py``
writes 60 pads for each rail, four points each, centred on the core of
the 628 x 251 um die (floorplan document, section 6). CI checks that the
configuration holds what the script writes; the check was seen to fail on
a copy with one point moved by 0.01 um.

Global route
------------

With the clock tree's non-default rule kept, the first round of 30
passes ended at 114 gcells over, the router took the rule off
``clknet_0_trunk_tap_9_net`` (GRT-0273) and started a second round, as in
every earlier route of the top (ppe_top-route-2). The stage was stopped
and now takes the rule off every clock net first: one round of 30 passes
in 26 to 28 minutes, ending with 112 gcells over by one track (9 at most
on one horizontal layer), all in the channel between the solver's east
end and the third tile (x 340 to 400 um, y 60 to 80 um), where the buses
from the hub to the third and fourth tiles pass.

Three stage runs then failed after the route, each costing a full route:

- The engine wraps its power recovery in an incremental route, whose end
  stopped on the overflow left by the full route (GRT-0116), since only
  the full route was allowed it. The stage now skips incremental routes,
  as it changes no cell after the route.
- With the overflow allowed there too, the next parasitics estimate
  stopped with EST-0005 (no global route).
- With incremental routes skipped, the same EST-0005 followed the
  engine's antenna repair, which therefore drops the routes of a route
  that left overflow. ASAP7 has no antenna rules, so the top's global
  route stage skips antenna repair, and it writes the routed database as
  soon as the route ends.

The engine's slew repair on global route parasitics, which took over an
hour on the top, and its setup and hold repair are not run either: each
needs incremental routes. The stage reports slack and slew on the route's
parasitics, and the ECO and sign-off judge them on extracted parasitics.

On the route's parasitics the top reads setup -607.0 ps, hold -118.0 ps
and a setup TNS of -63,359 ps, with 645 pins over the slew limit, the
worst 1,325.6 ps against 320 ps:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   place8289/A                           320.00 1325.55 -1005.55 (VIOLATED)
   place8359/A                           320.00 1240.72 -920.72 (VIOLATED)
   place7911/A                           320.00 1138.61 -818.61 (VIOLATED)

These are the repeaters that placement put on the tap forwarding nets. The
net into ``place8289`` runs from (317.5, 74.8) um, at the south-west
corner of the third tile, to (470.3, 163.6) um, in the channel between
the third and fourth tiles, driven by a BUFx3. Its route uses M3 for 133
um of guides, M4 41, M5 105, M6 110 and M7 137. Placement's repair (20%
slew margin) had judged such nets on the placer's estimate of the wires,
and found them within the limit. The slew repair that the stage no longer
runs is what buffered them in the route of ppe_top-route-2 (667 misses at
a 10% margin). The next run needs the long nets judged at placement with
the resistance of the layers that they are routed on, or routed on M6 and
M7 (the router's resistance-aware mode), and the slew repair after the
route brought back once the top routes without overflow.

Detailed route
--------------

``make final-ppe_top THREADS=14`` started the detailed route on the global
route's database (commit ``5d984ba``). Violations after each pass:

=====  ==========  ============
Pass   Violations  Time (min)
=====  ==========  ============
0      9,359       10.2
1      1,406       11.3
2      962         1.9
3      297         2.1
4      128         1.1
5      99          1.9
=====  ==========  ============

The sixth pass, the router's first over guide tiles, then ran one worker
on a single thread for over 40 minutes (``drt::FlexDR::guideTilesFlow``
in ``processWorkersBatch``, read from the running process). The stage had
not ended when the session's results were committed, so the top has no
routed database, ECO, GDS or sign-off run from this run, and flat timing
and the finished scan flush across the hierarchy were not run.

Not checked
-----------

Timing on extracted parasitics, the ECO, the GDS, sign-off, flat timing
and the scan flush of the finished top. The slew and timing misses above
are on global route parasitics only.
