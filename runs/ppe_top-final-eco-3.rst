.. ===========================================================================
.. ppe_top-final-eco-3.rst  Final top with its own abstract and port reference
.. ===========================================================================

ppe_top-final-eco-3: the final top's ECO with the final tile's abstract
=======================================================================

Run by ``make REVISION=final THREADS=8 handoff-ppe_top`` at commit
``d729ab1`` (the ECO stage's scripts; the run started at ``7267287``,
whose flow files are the same), from the base top's database of
ppe_top-eco-2 as in ppe_top-final-eco-2. The final tile and the solver
were up to date and were not built again. The ECO stage, the final stage
and the hand-off ran in 56 minutes. Picture (the finished database):
ppe_top-final-eco-3.png.

1. What changed
---------------

ppe_top-final-eco-2 left two misses at sign-off: setup -9.6 ps at SS on
``cfg_in_tvalid``, which the ECO had read at +6.9 ps because its
constraints kept the port reference register that the clock tree stage
had chosen, and the macros check, because the database carried the base
tile's abstract. The ECO stage of a database carried over from another
build (``flow/lib/eco_carry.tcl``) now

- reads each macro master of the database again from this build's LEF
  before the first pass, swaps every instance to it and destroys the old
  master (outline and pins are compared first);
- chooses the port reference register again in each pass, in a session
  that reads the pass's extracted parasitics before the level's
  constraints, as sign-off does, and writes the constraints for the
  repair.

The base levels' stage keys are unchanged, so the base top's database of
ppe_top-eco-2 stands.

2. Start
--------

.. code-block:: text

   PASS  same netlist: 78307 lines equal without source attributes
   eco_carry: fakeram7_64x256 read again from .../fakeram7_64x256.lef for 2 instances, same obstructions
   eco_carry: ppe_tile read again from build/final/flow/ppe_tile/handoff/ppe_tile.lef for 4 instances, 11 obstructions differ
   eco_carry: ppe_solver read again from build/flow/ppe_solver/handoff/ppe_solver.lef for 1 instances, same obstructions

The base top's chain report was copied into the final top's reports
folder by hand, with the command that the stage runs since commit
``d7cf58d`` (the run had started before it).

3. Passes
---------

============  =========================================  ================================================  ==============
Pass          Reference register (kept before)            Repair                                            After
============  =========================================  ================================================  ==============
1             ``u_ring_stop/u_profile_buffer/words[0]``  66 SLVT swaps (setup +5.5 ps on the routed        setup +5.4 ps,
              ``[93]`` (``u_ring_stop/u_input_buffer/``  parasitics), 3 repeaters on the planned register  hold +7.5 ps
              ``out_data[11]``)                          write and reset nets (323.7, 327.4 and 322.9 ps
                                                         of slew), 8 hold buffers; 11 new or resized
                                                         cells, 23 nets routed again: 386, 5, 3, 0
                                                         violations (42 min 39 s, 8 threads)
2             ``words[0][128]`` (``words[0][93]``)       none                                              setup +5.3 ps
3             ``words[0][128]`` (the same)               none                                              setup +5.3 ps
============  =========================================  ================================================  ==============

With the register that the clock tree stage had chosen, the first pass
timed the database at setup +6.9 ps; with ``words[0][93]`` a scratch
session on the same database and SPEF read -10.2 ps at the slow corner,
on ``cfg_in_tvalid`` into ``u_ring_stop/u_input_buffer/out_data[52]``,
where ppe_top-final-eco-2's sign-off had read -9.6 ps. The swaps took
that path to +5.5 ps.

4. Sign-off
-----------

With the rows of ppe_top-final-eco-2's two misses taken out of
``signoff/pending``, ``signoff run signoff/ppe_top_final.toml -j 8
--record`` (46 minutes; a first start, with ``--release`` and
``--record`` together, stopped at once with SIGNOFF ERROR, since a
release compares with the record):

.. code-block:: text

   PASS  slack        37 of 37 items passed: setup +6.0 ps at SS (was -9.6 ps), +94.2 ps at TT, +140.1 ps at FF; hold +20.6 ps at SS, +13.2 ps at TT, +7.5 ps at FF
   PASS  macros       15 of 15 items passed (was 14 of 15: the tile's obstructions)
   PASS  electrical   no slew miss, worst blk_bank2_86/A 316.0 ps at SS (at most 320)
   PASS  clocks       port register skew 36.2 ps at SS, 38.4 ps at TT, 40.9 ps at FF (at most 50); clock slew 39.6 ps (at most 60)
   PASS  ir           1.59 % on VDD, 1.73 % on VSS (at most 2.5)
   PASS  power        235.1 mW
   PASS  frozen       ports, pins, pin order and outline: 0 changes each
   PASS  drc          3 of 3 items passed (2,724 s)
   PASS  routing, lvs, grid, levels, goals, bench, coverage (99.2 % and 98.3 %), mutants (28 of 30, 18 of 20), and the rest
   SIGNOFF PASS ppe_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off chose its port reference register at each corner on the
finished layout: ``u_ring_stop/u_profile_buffer/words[0][366]`` at SS,
``words[0][670]`` at FF and ``words[0][884]`` at TT; the ECO's last pass
had chosen ``words[0][128]`` over both its corners. The worst setup path
is still ``cfg_in_tvalid`` into ``u_ring_stop/u_input_buffer``, at
+6.0 ps where the ECO read +5.3 ps.

``make REVISION=final handoff-collect`` copied the 29 views and wrote
``runs/handoff-final.txt``, every level PASS.

The release run (``--release``, ``build/final/release/ppe_top``) was
started beside flat timing and stopped after 10 minutes, once flat
timing had failed on this database (section 5): its fix changes the
database (ppe_top-final-eco-4).

5. Flat timing and scan flush
-----------------------------

``scripts/flat/flat_timing.sh --out build/final/checks/flat`` on the
sign-off folders of the final tile (ppe_tile-final-eco-1), the solver
(ppe_solver-route-6) and this run, with the constraints of this run's
sign-off (commit ``d7cf58d``; six sessions in 10 min 42 s):

.. code-block:: text

   func SS   PASS  setup  WNS 0.9 ps;    hold WNS 20.6 ps
   shift SS  PASS  setup  WNS 4056.0 ps; hold WNS 20.6 ps
   func FF   PASS  setup  WNS 139.8 ps;  FAIL  hold  WNS -10.3 ps, TNS -68.4 ps, 15 violating endpoints
   shift FF  PASS  setup  WNS 4189.8 ps; FAIL  hold  WNS -10.3 ps, TNS -68.4 ps, 15 violating endpoints
   func TT   PASS  setup  WNS 94.2 ps;   hold WNS 10.3 ps
   shift TT  PASS  setup  WNS 4144.2 ps; hold WNS 10.3 ps
   FLAT FAIL (2 problems, clocks propagated)

   hold path  -10.3 ps  scan_in[66] -> u_tile3/broadcast_data[0]$_DFF_P_/SI
   hold path   -8.8 ps  scan_in[18] -> u_tile0/broadcast_data[0]$_DFF_P_/SI
   hold boundary per tile: u_tile0 -8.8 ps, u_tile1 54.3 ps, u_tile2 6.8 ps, u_tile3 -10.3 ps, u_solver 7.8 ps

Every clock pin was reached. The 15 misses run from the top's scan
inputs into the first flop of a chain in ``u_tile3`` and ``u_tile0``. A
session of the engine on the finished database with the flow's
constraints read the same paths at FF, through the tiles' Liberty views,
at +12.5 ps (``scan_in[66]`` into ``u_tile3/scan_in[6]``), +12.8 ps
(``u_tile0``), +30.5 ps (``u_tile2``) and +59.2 ps (``u_tile1``): flat
timing reads 21.6 to 23.7 ps less on ``u_tile0``, ``u_tile2`` and
``u_tile3`` and 4.9 ps less on ``u_tile1``. The capture clock reaches
``u_tile3/broadcast_data[0]`` at 402.6 ps, behind the partition skew
buffer ``eco_part_skew_u_tile3_1``, whose net reaches the tile's first
clock buffer after 26.3 ps of wire at 86.5 ps of slew; the tile's
Liberty view gives its scan inputs scalar hold arcs of about 110 ps,
made with the tile's own clock port. With the mode file's reference
(ppe_top-final-eco-2) these paths had passed, since the flat design's
reference register lay 43 ps later.

The base revision's flat timing on ppe_top-eco-2 reads the same kind of
path at +18.4 ps (``u_tile0``) and +19.1 ps (``u_tile3``), with the base
tile's earlier clock.

``make REVISION=final check-scan-final`` on this run's netlists:
``SCAN PASS (ppe_top)``, 88 chains, 27,610 SE pins reached, every scan
flop on its chain.
