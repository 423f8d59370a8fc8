.. ===========================================================================
.. ppe_tile-eco-1.rst  Tile ECO with routing edits: why its route stalls
.. ===========================================================================

ppe_tile-eco-1: tile ECO with routing edits, why its route stalls
=================================================================

Run by hand on a copy of the routed database of ppe_tile-route-6, with the
ECO stage's own sessions (``ECO_STEP=time`` and ``ECO_STEP=repair`` of
``flow/lib/eco.tcl``, as the Makefile's eco rule calls them) and 4 threads,
beside other runs on the machine. The edits were forced on for the tile,
and the repair session was stopped before routing to keep the database
that it hands to the router. The router was then run on that database in
sessions of its own. The tile's ECO as it now stands (swaps only, flops
included) was then run in the same way, two passes on 2 threads, followed
by the final stage and ``signoff run signoff/ppe_tile.toml -D
flow=build-eco/flow/ppe_tile --only slack,routing,electrical,clocks``
on that copy. No picture: the layout is that of ppe_tile-route-6.

The flow's extraction read -18.3 ps setup and +6.7 ps hold on the routed
database. The edits were these:

- no SRAM clock buffer and no port buffer, since the clock tree stage now
  places them;
- setup repair with threshold-voltage swaps and larger cells on 43
  endpoints, which resized 337 cells (304 swaps, 33 larger) and reached
  only -11.8 ps on its own estimates;
- no hold buffer;
- the last slew repair stopped with
  ``RSZ-0074 Failed to build tree from global routes for pin
  'u_fft_datapath/u_half/_11095_/Y' ... found route to 1 pins, expected 2``
  on a net of a resized cell. It was caught for this trial.

1. Legalization
---------------

329 cells were new or resized. The other 76,143 core cells, 201 tie cells
and 3,304 tap cells were LOCKED, the seven SRAMs are FIRM, and the fillers
had been removed. Detailed placement moved 15 of the 329 cells, by at most
1.7 um and 7.5 um in all, and moved no other cell. Legalization is
therefore not the cause.

2. Nets left without routing
----------------------------

The resizer's swaps, made while the global router follows the edits,
take the routing off every net of the cell that they swap, as
ppe_tile-route-4 found for its 153 open nets. When the script came to
destroy the wires of the changed cells' nets, none had a wire left, so it
counted ``eco: 0 nets to route again`` and skipped the detailed router.
858 nets had no routing, and the stage would have written them open.

3. The router's first pass routes the whole tile
------------------------------------------------

With the 858 nets unrouted and every other net routed, the detailed router
still took the whole tile. Track assignment covered 491,480 wire pieces,
as many as the first detailed route of ppe_tile-route-6. In a trial where
every routed net was held as a special net, only the 858 nets were left,
and track assignment covered 7,669 pieces. The first pass went over every
worker, at up to 21 GB, and about 5 minutes in it stopped on a net that
no edit touched:

.. code-block:: text

   [ERROR DRT-1231] Pin local_word\[1\]\[62\]$_DFFE_PP_/SE does not have access point
       Completing 40% with 293 violations.

``net14683`` is a scan enable with 22 pins. No cell within 3 um of that
flop, in its row or the rows beside it, changed. The routed database gives
the pin an access point on M1, and the first route reached it through the
pin's own M2 shape. Running
the router with the access points stored in the database
(``-no_pin_access``) stopped on the same pin at the same point. With that
one net's wire destroyed as well, the router ended with no marker and no
open net, in 33.6 minutes on 4 threads:

=====  ================  ===========  =========
Pass   Time, 4 threads   Markers      Memory
=====  ================  ===========  =========
pin    6:41              (access)     0.8 GB
0      12:51             982          19.7 GB
1      12:21             57           20.1 GB
2      0:42              45           20.1 GB
3      0:31              0            20.1 GB
=====  ================  ===========  =========

The 982 markers after the first pass are almost all on M2 and M3 (398
shorts, 289 end-of-line keep-outs, 111 spacing, 124 to be checked again,
44 end-of-line and 16 cut spacing). Where they lie was not read, since
the router writes its report at the end of the run. The 2,715 markers
of ppe_tile-route-3 are most likely the same effect: the first pass
routes every net of the tile again from its old guides, which cost that
run 5 to 8 minutes a pass on 8 threads. Legalization, fillers and taps
were not the cause. The clock nets were not examined.

Holding the untouched nets fixed, so that only the touched nets are routed,
did not work in the router. With each routed net made special and its wire
copied to special wires (76,140 nets, 1,208,395 shapes, 10 s), pin access
covered 183,438 of the 251,942 pins, and the router stopped on the
touched nets' guides (``DRT-0218 Guide is not connected to design``, 1,002
times). With the stored access points instead, the first pass reported
``DRT-0053 updateGCWorker cannot find frNet in DRWorker`` over and over,
and the session was killed after 85 s.

4. Fix
------

``flow/lib/eco.tcl`` now counts the nets to route by their missing wires,
so the router is never skipped while a net is open. Swaps by odb come first
and can take the capture flop of a failing path (SDFHx1 from LVT to SLVT,
about 8 ps less setup time), before the global router is started. Setup
repair with buffers was tried after the swaps and larger cells, and it
stopped at RSZ-0074 on ``u_fft_datapath/_01152_`` (the launch flop's
output), even with the global router made to follow the resizes first. It
is not in the stage. A stage that no longer stops at DRT-1231 and routes
only the touched nets is not found either. Until one is, the tile's ECO
keeps its routing (``flow/ppe_tile/eco_routed.tcl``) and swaps flops as
well. In that mode
the flop swaps are undone if hold falls below the lower of its value
before the swaps and 8 ps, since nothing repairs hold there. On the tile
hold stayed at +6.7 ps.

The figures before and after the swap-only ECO on the tile are given in
the following table.

=====================================  ================  ================
Figure                                 route-6           eco-1
=====================================  ================  ================
Setup slack, flow extraction (ps)      -12.7             -4.6
Hold slack, flow extraction (ps)       +6.7              +6.7
Cells swapped to SLVT                  62                39 (5 flops)
Setup slack, sign-off func SS (ps)     -12.7             -4.6 (1 endpoint)
Hold slack, sign-off func FF (ps)      +6.7              +6.7
Router markers                         0                 0
ECO time, two passes                   about 5 min, 8    6.6 min, 2
                                       threads           threads
=====================================  ================  ================

The sign-off run on that copy gave SIGNOFF PARTIAL, with electrical,
routing and clocks passed and slack open on its pending row:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 522 s
           fail setup/func/SS: -0.004616 ns (at least 0), u_fft_datapath/unit_sample[21]$_DFF_P_/QN
           to u_fft_datapath/u_unit_x/imag_low[25]$_DFF_P_/D; 1 of 10284 endpoints miss, by 0.004616 ns in all
   PASS  routing      6 of 6 items passed, 743 s
   PASS  clocks       10 of 10 items passed, 1148 s

The other checks were not run on this copy.

5. Open
-------

- The tile still misses setup by 4.6 ps, in the flow and at sign-off. The
  swaps cannot go further on the multiplier chains, which are all SLVT.
  Closing it needs larger cells or buffers, so it needs a routed ECO.
- The routed ECO is not in use on the tile. Its route took 33.6 minutes on
  4 threads, against an aim of 20, because the first two passes cover the
  whole tile. It also needs the net of each DRT-1231 unrouted before the
  router starts. Those nets are known only once the router has stopped on
  them, and the router keeps its state within a session (it did not read
  the nets made special after an earlier pin access), so a retry needs a
  fresh session. Neither is in the stage yet. That trial resized cells
  only (vt_swap and sizeup, -11.8 ps on the repair's estimates), and its
  routed database was not extracted or timed.
- The slew repair after setup repair stops at RSZ-0074 when many cells are
  resized. The solver's ECO, with few cells, has not met it.
- The solver's ECO was not run again with this stage. Its setup is met, so
  the swaps make no change there, and the new count of open nets can only
  add nets to route.
