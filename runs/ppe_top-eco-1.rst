.. ===========================================================================
.. ppe_top-eco-1.rst  Top ECO with bus repeaters and port register balance
.. ===========================================================================

ppe_top-eco-1: the top's ECO again, on the route of ppe_top-route-6
====================================================================

The routed database of ppe_top-route-6 (``build/flow/ppe_top/routed.odb``,
unchanged) went through the ECO stage again with the scripts of commits
``1d86cad`` (first pass) and ``0feb880`` (second and third passes), at 8
threads, against the hand-off views of the signed-off partitions, then
through the final stage and the hand-off. Picture (the finished
database): ppe_top-eco-1.png.

1. What ppe_top-route-6 left open, and why
------------------------------------------

Read from the sign-off run of ppe_top-route-6 and from the routed
database:

- Slew: 17 of the 20 misses were on planned bank nets (dont_touch). Their
  segments run 134 to 156 um: the block bus from ``blk_bank2_125`` to
  ``blk_bank3_125`` on 140 um of M6 and 91 um of M7 (379.2 ps at SS), the
  read bus of ``u_tile0`` from its pins to the bank at 258 um on 108 to
  126 um of M2 along the band (347.0 ps), and the like. Swapping the bank
  buffer to SLVT took about 10 ps off each (blk_bank2_125_net 379.2 ->
  365.0 ps), so the segments are limited by the wire, not the driver. Three
  more misses were on nets of repair buffers (for example
  ``tile_load_req[2]``, 98 um of M2 from ``u_tile2``'s pin to
  ``u_sequencer/wire6822`` in the sequencer fence); the last ECO pass had
  met timing and so took no edit for them.
- Port register skew: 637 registers on port paths (the flow's count of
  paths from the data inputs and to the outputs; sign-off counts 651).
  The east tap stage's arrive at 478.2 to 492.1 ps at SS, the west's at
  570.9 to 590.8 ps, the ring stop's at 536.3 to 554.2 ps, mean 536.1 ps.
  The clock paths show why: the west half of the trunk's spine takes
  62.6, 51.3, 46.4 and 63.8 ps a segment at SS, the east half 37.5 to
  26.9 ps, while the trunk was balanced on placement parasitics; the
  east stage's tap hangs on no ladder step at all.

2. What changed
---------------

``flow/ppe_top/eco_routed.tcl``:

- A planned bank buffer whose net reaches a pin within 10% of the 320 ps
  limit takes the SLVT flavour of its master (same outline, pins and
  wires).
- A planned segment still over the limit gets a BUFx4 repeater halfway
  along its run, on the free site nearest the midpoint, with the loads
  beyond it; the planned nets stay dont_touch.
- Slew misses on nets that repair may change take the edits, as hold and
  setup misses did.
- The port registers are grouped by their region tap, and the tap of the
  register furthest from the mean at SS or FF moves one step at a time: a
  late tap onto the ladder step before its own, an early tap behind one
  more BUFx4, kept where the spread falls at both corners and setup does
  not (at most eight steps a pass).

A scratch run of the repair step alone on ppe_top-route-6's ECO result
(extracted parasitics) took the port register spread from 57.7 to 31.1 ps
in eight steps and placed the 13 repeaters, with setup at +21.6 ps.

3. Passes
---------

First pass (``5_4_eco1.log``; the route extracted read setup -47.6 ps and
hold -4.8 ps before it):

.. code-block:: text

   [INFO FLW-1021] eco: 80 planned drivers swapped to SLVT; planned nets still over 320 ps: 13 nets
   [INFO FLW-0989] eco: 18 cells swapped to SLVT, worst setup -44.0 ps
   [INFO RSZ-0038] Inserted 67 buffers in 42 nets.
   [INFO FLW-1026] eco: 13 repeaters on planned segments
   [INFO FLW-1018] eco: skew buffer eco_part_skew_u_tile3_0 on u_tile3/clk: setup -44.0 -> -17.3, hold 27.7, launched paths 271.3 ps
   [INFO FLW-1018] eco: skew buffer eco_part_skew_u_tile3_1 on u_tile3/clk: setup -17.3 -> 12.2, hold 10.7, launched paths 238.2 ps
   [INFO FLW-1024] eco: 6 port balance steps, spread 34.2 ps
   [INFO RSZ-0032] Inserted 372 hold buffers.
   [INFO FLW-0996] eco: 509 new or resized cells
   [INFO FLW-0992] eco: 993 nets to route again

The six port balance steps: the east stage's two taps one ladder buffer
later twice each, the west stage's lower tap one step earlier and then
one buffer later (57.2 -> 54.0 -> 48.5 -> 43.5 -> 40.0 -> 36.4 -> 34.2 ps
on global-route parasitics); a seventh, on the ring stop's tap, widened
the spread and was taken back. The route of the edits ended with no
violation after four passes (2110, 56, 51, 0; 49 minutes, with sign-off
runs of the partitions beside it).

The second pass stopped in the engine (signal 11 in ``dbInst::destroy``):
every pass counts its new cells from 0, so its repeater took the name
``eco_planned_rep_0`` that the first pass had used, odb made no cell, and
the script destroyed that non-cell. New cells now take the first name that
no cell or net has (``eco_new_name``), from the count on, so the first
pass names its cells as before; a cell is made only where a free site
was found; and a ladder buffer that a tap leaves stays (none was left in
this run). Passes two and three were then run by hand, with the make
recipe's own engine commands, on the first pass's database, and the
stage's key and stamp were written afterwards; a make from the floorplan
on runs all three passes with the new script, whose first pass takes the
same branches, names and sites as the one run here.

Second pass (before: setup -23.4 ps, hold +7.5 ps; slews up to 536.6 ps on
``wire6628/A``, a repair buffer of the first pass):

.. code-block:: text

   [INFO FLW-1021] eco: 0 planned drivers swapped to SLVT; planned nets still over 320 ps: blk_bank2_12_net 354.4
   [INFO FLW-0989] eco: 35 cells swapped to SLVT, worst setup 26.8 ps
   [INFO RSZ-0038] Inserted 44 buffers in 24 nets.
   [INFO FLW-1026] eco: 1 repeaters on planned segments
   [INFO FLW-1024] eco: 0 port balance steps, spread 32.9 ps
   [INFO RSZ-0032] Inserted 122 hold buffers.
   [INFO FLW-0992] eco: 315 nets to route again

Route: 411, 7, 8, 0 violations. Third pass (before: setup +6.9 ps, hold
+7.4 ps; no planned net over the limit; 8 repair-buffer nets over it,
worst ``wire7096/A`` at 533.6 ps):

.. code-block:: text

   [INFO FLW-1021] eco: 2 planned drivers swapped to SLVT; planned nets still over 320 ps: none
   [INFO RSZ-0038] Inserted 19 buffers in 10 nets.
   [INFO FLW-1024] eco: 0 port balance steps, spread 33.1 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0992] eco: 36 nets to route again

The repair-buffer nets that stay over the limit from pass to pass share a
cause: they leave a partition's pin in the channel under the tile row
(``u_tile3``'s read data, 183 to 188 um of M2 to the ring stop fence;
``u_tile2``'s load request, 110 um of M2 to the sequencer fence), the
channel rows are blocked to everything but the planned cells, and so
repair's buffers stand in the fence at the far end. The route of the third
pass's edits is judged only by sign-off.

4. Sign-off
-----------

``make THREADS=8 handoff-ppe_top`` ran the final stage and the hand-off.
A sign-off run of the electrical, clocks and levels checks alone (``--only
electrical,clocks,levels``) read the port register skew within the limit
and the levels check passing, and the pending rows were set from it. A
whole run was started and stopped after 22 minutes, once it had shown two
new misses: setup (below) and the grid check, which read the 28 supply
pins of the 14 repeaters on no net, since a dont_touch cell takes no
global connection (PDN-0189). The final stage now ties every dont_touch
cell to the supplies (``flow/ppe_top/final_fill.tcl``, commit
``a018007``: 1,922 cells), and the final stage, the hand-off and the
whole run (``signoff run signoff/ppe_top.toml -j 12 --record``, 45
minutes) were repeated:

.. code-block:: text

   OPEN  slack        35 of 36 items passed: setup -12.5 ps at SS (87 of 8,577 endpoints, 397.8 ps in all); hold +7.4 ps (FF)
   OPEN  electrical   9 of 13 items passed: 10 slew misses at SS, worst u_sequencer/wire7258/A 395.5 ps (at most 320); 2 at TT; none at FF
   PASS  clocks       port register skew 34.8 ps at SS, 37.4 ps at TT, 40.0 ps at FF (at most 50); clock slew 39.6 ps
   PASS  grid, routing, lvs, drc (258 rules, no marker), levels, ir (1.59 % on VDD, 1.73 % on VSS)
   PASS  power        233.2 mW, each tile with the 48.54 mW and the solver with the 19.21 mW of its own run
   SIGNOFF OPEN ppe_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Before (ppe_top-route-6): setup +11.0 ps, hold +8.0 ps, 20 slew misses
(17 on planned bus nets, worst 379.2 ps), port register skew 60.3 ps,
levels failing, 19.7 mW and drop 1.27 % and 1.12 % without the
partitions' own power (the levels check links their runs).

The setup miss runs from ``u_capture/blocks_lost[23]`` (x 90 um) through
``u_capture/_461_`` and a chain of seven repair buffers
(``u_registers/wire7242`` at 190 ps, then ``wire7076``, ``wire6595``,
``wire6594``, ``wire6291``, ``wire6290``, ``place2122``) in the sequencer
fence, the local register read and its two banks, into the ring stop's
request engine; the first of the buffers is also the worst but one of
the slew misses. Each ECO pass added buffers to this chain, and the third
pass's own estimate read it met. The status bus from the capture to the
local registers has no planned bank, so its buffers can stand only in the
fences at either end.

5. Flat timing
--------------

``scripts/flat/flat_timing.sh`` on the sign-off folders of the tile, the
solver (both judged again in this revision on their GDS written with fixed
dates) and this run:

.. code-block:: text

   func SS   FAIL  setup  WNS -18.9 ps, TNS -1273.9 ps, 123 violating endpoints (cfg_in_tvalid -> u_ring_stop/u_input_buffer/out_data[52])
   func SS   PASS  hold   WNS 20.6 ps
   shift SS  PASS  setup, hold 20.6 ps
   func FF   PASS  setup  WNS 129.4 ps
   func FF   FAIL  hold   WNS -0.4 ps, 2 violating endpoints (u_tile3/u_fft_datapath/load_odd[57] -> u_tile3/u_fft_bank0/u_regfile/wdata_in[57]; u_tile0 the same at -0.1 ps)
   shift FF  FAIL  hold   WNS -0.4 ps, the same 2 endpoints
   FLAT FAIL (3 problems, clocks propagated)

Every tile's 4,876 clock pins were reached in both modes. The setup
miss is on the ring's inputs, whose input delay counts from the mean
clock arrival that the mode files measure; in the flat design that mean
probably takes in the tiles' registers too (not checked), while the top's sign-off run takes the partitions through their views
(its setup report of the worst paths at SS holds none from
``cfg_in_tvalid``); the hold miss lies inside the tiles,
where the tile's own run keeps +2.7 ps. Neither was worked on in this
run. Before (a finished copy of ppe_top-route-6's first ECO pass): setup
-18.4 ps, hold -9.0 ps at FF on scan_in into ``u_tile3``.

6. Targets
----------

``make check-targets-ppe_top`` on the finished database first read FAIL
on scan-chains: three chains ended at their ``scan_in`` port, since the
script traced through at most 8 repeaters and the ECO had put 8 and 9
hold buffers behind those ports; the chains themselves run on to their
first flops. With the trace through up to 32 repeaters:

.. code-block:: text

   PASS  utilization     7.4% (2 to 30)
   PASS  slvt-share      15.1% (at most 32.0%), 2962 of 19633 placed cells
   PASS  channels        partitions 10.96 to 11.00 um (10.0 to 12.0)
   PASS  pin-sides       675 pins, 0 off their side
   PASS  scan-chains     12 chains of 283 to 284 flops (at most 350), 3407 of 3407 scan flops
   PASS  tap-latency     178 tap_out bits over 3 registers
   TARGETS PASS (ppe_top, build/flow/ppe_top/final.odb)
