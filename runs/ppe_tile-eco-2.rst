.. ===========================================================================
.. ppe_tile-eco-2.rst  Tile ECO that sizes, buffers and routes again
.. ===========================================================================

ppe_tile-eco-2: tile ECO that sizes, buffers and routes again
=============================================================

Run by hand on a copy of the routed database of ppe_tile-route-6, with the
sessions of the changed ``flow/lib/eco.tcl`` as the changed eco rule of the
Makefile calls them (``ECO_STEP=repair``, then its route loop with
``ECO_STEP=route``), one pass, on 4 threads beside other runs. The repair
read the SPEF that ppe_tile-eco-1 had extracted from the same database
(-18.3 ps setup, +6.7 ps hold). The tile's settings let the ECO route
again and insert buffers. ``ECO_STEP=time``, the final stage and
``signoff run signoff/ppe_tile.toml --only
slack,routing,electrical,clocks`` followed on that copy. No picture: the
layout is that of ppe_tile-route-6.

1. Buffering and RSZ-0074
-------------------------

Setup repair with buffers stopped on a net that no edit had touched:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_fft_datapath/unit_sample\[21\]$_DFF_P_/QN' and net 'u_fft_datapath/_01152_'
   at grid (33915, 42465): found route to 1 pins, expected 2

The resizer builds its buffer trees from the global router's routes. In a
session that reads a routed database, the incremental router has no routes
of its own, and the likeliest source of this one is the guides stored with
the net. That was not examined further. Estimating the changed nets from placement
(``estimate_parasitics -placement``) stopped at the same net, since the
trees still come from the router. A plain ``global_route`` before the
incremental start routed no net at all (``Routed nets: 0``), because the
router skips every net that has a wire.

The repair session now sets every signal wire aside (``dbWire`` detach),
routes the whole tile globally (76,998 nets in 63 s), attaches the wires
again, estimates from the new global routes and reads the extracted SPEF
over them, so that only the nets that the repairs change run on
estimates. Setup repair with buffers and the last slew repair then ran to
their end without RSZ-0074: after 39 threshold-voltage swaps by odb (5 of
them flops, -4.6 ps), 69 cells were made larger and 36 buffers inserted,
86 new or resized cells in all. Hold repair added nothing. Detailed
placement moved the 86 cells by at most 2.8 um and moved no other cell,
and 207 nets had lost their wires.

2. Pin access on an untouched net
---------------------------------

Every route of this database stopped about 40% into the router's first
pass on the same pin, whatever was changed:

.. code-block:: text

   [ERROR DRT-1231] Pin local_word\[1\]\[62\]$_DFFE_PP_/SE does not have access point

The stored database gives that pin one access point. Why the router's own
pin access finds none once the tile is routed was not found. The route
session now runs the router inside ``tee``, reads the pins of every
DRT-1231 from that log, lists their nets in ``5_eco_access.nets`` and
fails with a retry file. The Makefile then starts a fresh session (at most
``ECO_ROUTE_ATTEMPTS``, 3), which destroys the listed nets' wires as well.
A failure without such a pin, or a third stop, ends the stage with an
error. On the tile the first session listed ``net14683`` after 12 minutes,
and the second routed the 208 nets with no marker and no open net:

.. code-block:: text

   [ERROR FLW-0982] eco: detailed route stopped on pin access, nets net14683 listed for a fresh session
   [INFO FLW-0992] eco: 208 nets to route, 1 of them for pin access
   [INFO FLW-0998] eco: route of the edits done, 1 nets added for pin access

The second session's passes are given in the following table.

=====  ================  ========  =========
Pass   Time, 4 threads   Markers   Memory
=====  ================  ========  =========
pin    5:35              (access)  1.4 GB
0      11:43             694       19.3 GB
1      11:52             53        19.5 GB
2      0:54              48        19.5 GB
3      0:39              0         19.5 GB
=====  ================  ========  =========

Both sessions together took 43.6 minutes, against 33.6 for the single
route of ppe_tile-eco-1, whose net was destroyed by hand before it
started.

3. Routing only the changed nets
--------------------------------

A trial cleared the guides of the 76,831 nets that kept their wires, so
that only the 197 nets of an earlier repair had guides. Track assignment
then covered 3,100 wire pieces in 6 s, against 491,480 in ppe_tile-eco-1,
but the first pass still went over every worker of the tile at the same
pace (30% after 4:37 on 3 threads, 18 GB) and stopped on the same pin. The
passes that cost the time are the router's first two, which take up every
net inside each worker, and this version of the router has no option to
limit them. The guides are therefore left as they are.

4. Figures
----------

The figures before and after the ECO are given in the following table.
The route-6 column is its routed database before any ECO.

=====================================  ==========  ===============  ================
Figure                                 route-6     eco-1 (swaps)    eco-2 (routed)
=====================================  ==========  ===============  ================
Setup slack, flow extraction (ps)      -18.3       -4.6             -5.9
Setup TNS, flow extraction (ps)        -47.0       -4.6             -11.5
Hold slack, flow extraction (ps)       +6.7        +6.7             +6.9
Setup slack, sign-off func SS (ps)                 -4.6 (1 end)     -5.9 (3 ends)
Hold slack, sign-off func FF (ps)                  +6.7             +6.9
Cells swapped, resized or added                    39               39, then 86
Nets routed again                      0           0                208
Router markers                         0           0                0
=====================================  ==========  ===============  ================

The sign-off run on that copy gave SIGNOFF PARTIAL, with electrical,
routing and clocks passed and slack open on its pending row:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 380 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  clocks       10 of 10 items passed, 882 s

The routed ECO is worse than the swaps alone. Its repair made every
failing endpoint its goal, and each move put the nets that it touched on
estimates, which read its worst slack at -6.8 ps when it ended. The flow
then read -5.9 ps on the worst of three endpoints:

.. code-block:: text

   fail setup/func/SS: -0.005876 ns (at least 0), u_fft_datapath/unit_sample[20]$_DFF_P_/QN
   to u_fft_datapath/u_unit_x/real_high[25]$_DFF_P_/D; 3 of 10284 endpoints miss, by 0.01153 ns in all

Repairs of the same database with other settings, stopped before the
route, gave the estimates in the following table.

=========================================  ==============  ============  ==============
Setup repair after the swaps               Cells changed   Worst (ps)    Nets to route
=========================================  ==============  ============  ==============
Every failing endpoint (this run)          86              -6.8          207
Worst path only                            5               -2.6          12
Worst path only, pin swaps, cloning and    2, 3 pin swaps  -23.9         (GRT-0116)
last gasp
=========================================  ==============  ============  ==============

The stage now repairs the worst path alone when it buffers. That setting
has not been routed, extracted or signed off.

5. Open
-------

- The tile still misses setup: -5.9 ps routed with the earlier setting,
  -2.6 ps estimated with the new one before routing. Neither closes it.
- The route of the new setting was not run. Its figures rest on the
  repair's estimates.
- The cause of DRT-1231 on ``local_word[1][62]$_DFFE_PP_/SE`` was not
  found. The stage pays for it with one stopped session (12 minutes) on
  every route of this database.
- A pass costs about 55 minutes on 4 threads, most of it in the router's
  first two passes over the whole tile, and the tile runs two passes.
- The whole-tile global route now runs in every repair session that may
  route, the solver's included, whether or not anything is repaired. The
  solver's ECO was not run with this stage.
- Sign-off ran slack, routing, electrical and clocks only.
