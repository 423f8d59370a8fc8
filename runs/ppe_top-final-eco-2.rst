.. ===========================================================================
.. ppe_top-final-eco-2.rst  Final top from the base top of ppe_top-eco-2
.. ===========================================================================

ppe_top-final-eco-2: the final top's ECO on the base top's database
===================================================================

Run by ``make REVISION=final THREADS=8 handoff-ppe_top`` at commit
``ba7b743``, once the base top's database of ppe_top-eco-2 was in place
(the run of ppe_top-final-eco-1 on ppe_top-eco-1's database, started at
the session's start with the earlier ECO script, was stopped in its third
pass, since its start had changed). The final tile and the solver were
up to date and were not built again. The ECO stage, the final stage and
the hand-off ran in about 65 minutes, beside the base top's sign-off and flat
timing. Picture (the finished database): ppe_top-final-eco-2.png.

1. Start
--------

The final top's synthesized netlist equals the base top's without the
source paths:

.. code-block:: text

   PASS  same netlist: 78307 lines equal without source attributes

The ECO stage took the base top's ``eco.odb`` and ``eco.sdc`` of
ppe_top-eco-2 (floorplan document, section 9.1) and timed them on the
final tile's hand-off views and the base solver's.

2. Passes
---------

First pass, the base top's database extracted on the final tile's views
(``5_4_eco_time1.log``): setup +6.9 ps, hold +6.9 ps, and three planned
bank inputs over the slew limit at SS:

.. code-block:: text

   reg_bankw1_36/A                       320.00  327.35   -7.35 (VIOLATED)
   reg_bankw1_32/A                       320.00  323.73   -3.73 (VIOLATED)
   reset_bankw1_0/A                      320.00  321.20   -1.20 (VIOLATED)

These are the register write and reset broadcasts, as in
ppe_top-final-eco-1, whose loads include the tiles' ``reg_wdata`` and
``rst_n`` pins; the base top reads them within the limit. The pass took
the edits:

.. code-block:: text

   [INFO FLW-1021] eco: 2 planned drivers swapped to SLVT; planned nets still over 320 ps: reg_bank0_32_net 323.7, reg_bank0_36_net 327.4, reset_bank0_0_net 322.9
   [INFO FLW-1015] eco: 3 planned nets miss the slew limit, so cells are placed and routed again
   [INFO FLW-1025] eco: repeater eco_planned_rep_14 on reg_bank0_32_net at 349.9, 66.4 um, 4 of 5 loads, run 131 um
   [INFO FLW-1025] eco: repeater eco_planned_rep_15 on reg_bank0_36_net at 350.5, 67.2 um, 4 of 5 loads, run 130 um
   [INFO FLW-1025] eco: repeater eco_planned_rep_16 on reset_bank0_0_net at 345.1, 65.9 um, 4 of 5 loads, run 152 um
   [INFO FLW-1024] eco: 0 port balance steps, spread 33.7 ps
   [INFO RSZ-0032] Inserted 78 hold buffers.
   [INFO FLW-0996] eco: 81 new or resized cells
   [INFO FLW-0992] eco: 163 nets to route again

No net that repair may change was over the limit, so the long-net
repeaters and the chain removal of ppe_top-eco-2 did not run. Hold
repair to the ECO's 8 ps margin added the 78 hold buffers (7.5 ps after
the route). Route: 390, 9,
4, 0 violations. Second pass (before: setup +6.9 ps, hold +7.5 ps, no
slew miss): two planned drivers to SLVT (``reg_bank0_24``, and
``eco_planned_rep_16`` at 318.5 ps), swaps only, nothing to route. Third
pass: no change.

3. Sign-off
-----------

First run, ``signoff run signoff/ppe_top_final.toml -j 8 --record`` (48
minutes, beside the base top's release run), with no pending row for the
final top:

.. code-block:: text

   FAIL  slack        35 of 36 items passed: setup -9.6 ps at SS (cfg_in_tvalid into u_ring_stop/u_input_buffer/out_data[52]; 72 of 8,577 endpoints, 295.3 ps in all); hold +7.5 ps
   PASS  electrical   no slew miss, worst blk_bank2_86/A 316.0 ps at SS
   PASS  clocks       port register skew 36.2 ps at SS, 38.5 ps at TT, 41.0 ps at FF (at most 50); clock slew 39.6 ps
   PASS  frozen       ports, pins, pin order and outline: 0 changes each against the base top's final database
   FAIL  macros       lef/ppe_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M5
   PASS  ir           1.59 % on VDD, 1.73 % on VSS
   PASS  power        235.1 mW, each tile with the 49.02 mW of its own run
   PASS  routing, drc, lvs, grid, levels, goals (tile block 35,747 cycles), bench, coverage (99.2 % and 98.3 %), mutants (28 of 30, 18 of 20)
   SIGNOFF FAIL ppe_top_final (not signed off): 28 passed; failed: macros, slack; not applicable: antenna, rebuilt, faults, record

Setup. The ECO's own timing of the final database read this path at
+6.9 ps. A session of the engine on the finished database with the
flow's constraints (``6_final.sdc``) and SPEF gives the reason: the
flow's constraints count the input delay from
``u_ring_stop/u_input_buffer/out_data[11]/CLK``, 537.8 ps late at SS,
the register nearest the mean that the clock tree stage found when it
read the mode file again, and write it into every later stage's
constraints. Sign-off reads the mode file afresh on the finished layout
and counts from ``u_ring_stop/u_profile_buffer/words[0][414]/CLK``,
554.3 ps late at SS: 16.5 ps later, which turns +6.9 ps into -9.6 ps on
the same path. The base top's sign-off picked
``u_ring_stop/u_profile_buffer/words[0][326]/CLK`` and read +1.4 ps on
it. The fix lies in the flow, not tried here: the top's ECO should
measure the reference again on the extracted layout before it repairs,
as sign-off does.

Macros. The final top's database was taken from the base top's, and its
``ppe_tile`` master is the base tile's abstract, whose obstructions end
at y 168.107 um; the final tile's hand-off LEF ends them at 168.143 um.
Outline and pins agree (the frozen check passes). A scratch trial on a
copy of the finished database found that odb keeps a master's
obstructions when ``dbBox_destroy`` is called on them, so the master
cannot be brought up to date in place; the final top's ECO stage has to
start from a database that reads the final tile's abstract (not done).
DRC on the merged GDS, which holds the final tile's own layout, found no
marker.

``make REVISION=final check-places``:

.. code-block:: text

   PASS  same places: 5 partitions at the same places and orientations

Second run, ``signoff run signoff/ppe_top_final.toml -j 7`` (50 minutes),
with the two misses as rows in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed (the same -9.6 ps)
   OPEN  macros       14 of 15 items passed (the same 11 differences)
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN ppe_top_final (not signed off): 29 passed; open: macros, slack; not applicable: antenna, rebuilt, faults

``make REVISION=final handoff-collect`` copied the 29 views and wrote
``runs/handoff-final.txt``, then ended with ``handoff: not every level
gives SIGNOFF PASS``.

4. Flat timing
--------------

``scripts/flat/flat_timing.sh --out build/final/checks/flat`` on the
sign-off folders of the final tile, the solver and this run:

.. code-block:: text

   func SS   FAIL  setup  WNS -52.9 ps, TNS -6769.1 ps, 224 violating endpoints (cfg_in_tvalid -> u_ring_stop/u_input_buffer/out_data[52])
   func SS   PASS  hold   WNS 20.7 ps
   shift SS  PASS  setup 3997.1 ps, hold 20.7 ps
   func FF   PASS  setup  WNS 110.6 ps; hold WNS 4.7 ps
   shift FF  PASS  setup 4160.6 ps, hold 4.7 ps
   FLAT FAIL (1 problems, clocks propagated)

The mode file's reference pin in the flat design is
``u_tile1/u_error_lane/error_bin[42]/CLK`` at 597.6 ps at SS: the final
tiles' registers arrive at 577.4 to 668.6 ps on average, tile by tile,
against 535.9 to 625.6 ps in the base revision, and they outnumber the
top's own (549.6 ps). Hold passes, as the final tile keeps
+8.0 ps in its own run.
