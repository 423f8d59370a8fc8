.. ===========================================================================
.. ppe_top-final-eco-4.rst  Final top with hold margin at the tile clock pins
.. ===========================================================================

ppe_top-final-eco-4: the final top's ECO with flat timing's hold in view
========================================================================

Run by ``make REVISION=final THREADS=8 handoff-ppe_top`` at commit
``d4420b8``, from the base top's database of ppe_top-eco-2 as in
ppe_top-final-eco-3. The final tile and the solver were up to date and
were not built again. The ECO stage, the final stage and the hand-off ran
in 57 minutes. Picture (the finished database): ppe_top-final-eco-4.png.

1. What changed
---------------

Flat timing of ppe_top-final-eco-3 missed hold by 10.3 ps at FF on the
top's scan inputs into the first chain flops of ``u_tile3`` and
``u_tile0``, paths that the top's own timing read at +12.5 ps and
+12.8 ps through the tile's Liberty view (ppe_top-final-eco-3, section
5). The carried-over database's ECO now reads the level's repair settings
(``flow/ppe_top/eco_carry.tcl``) after the level's constraints in each
pass: the tiles' clock pins carry 33 ps of hold uncertainty, 25 ps above
the constraints' 8 ps, in the flow's constraints alone. A scratch session
on ppe_top-final-eco-3's database had counted 33 tile pins below the new
figure, all of them scan inputs.

2. Passes
---------

============  ================================================  ==============
Pass          Repair                                            After
============  ================================================  ==============
1             66 SLVT swaps, 3 repeaters on the planned         setup +5.3 ps,
              register write and reset nets, 61 hold buffers    hold +7.5 ps
              for 44 endpoints (the scan inputs of the tiles
              among them); 64 new or resized cells, 129 nets
              routed again: 444, 6, 4, 0 violations
              (43 min 43 s, 8 threads)
2             none                                              setup +5.3 ps
3             none                                              setup +5.3 ps
============  ================================================  ==============

The port reference register was ``words[0][93]`` in the first pass and
``words[0][128]`` in the second and third, as in ppe_top-final-eco-3.

3. Sign-off
-----------

``signoff run signoff/ppe_top_final.toml -j 8 --record`` (42 minutes):

.. code-block:: text

   PASS  slack        setup +6.0 ps at SS, +94.0 ps at TT, +140.2 ps at FF; hold +20.2 ps at SS, +13.2 ps at TT, +7.5 ps at FF
   PASS  electrical   no slew miss, worst blk_bank2_86/A 315.9 ps at SS (at most 320)
   PASS  clocks       port register skew 36.2 ps at SS, 38.5 ps at TT, 41.0 ps at FF (at most 50); clock slew 39.6 ps (at most 60)
   PASS  macros       15 of 15 items passed
   PASS  ir           1.59 % on VDD, 1.73 % on VSS (at most 2.5)
   PASS  power        235.1 mW
   PASS  frozen       ports, pins, pin order and outline: 0 changes each
   PASS  routing, drc, lvs, grid, levels, goals, bench, coverage (99.2 % and 98.3 %), mutants (28 of 30, 18 of 20), and the rest
   SIGNOFF PASS ppe_top_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Against ppe_top-eco-2's database, sign-off counts 64 cells added, 68
resized and 136 nets routed again (ppe_top-final-eco-3: 11, 69 and 29).
``make REVISION=final handoff-collect`` copied the 29 views and wrote
``runs/handoff-final.txt``, every level PASS.

``signoff run signoff/ppe_top_final.toml -j 12 --release --out
build/final/release/ppe_top`` (35 minutes), after the recorded run:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS ppe_top_final: 31 passed; not applicable: antenna, rebuilt, faults

4. Flat timing and scan flush
-----------------------------

``scripts/flat/flat_timing.sh --out build/final/checks/flat`` on the
sign-off folders of the final tile (ppe_tile-final-eco-1), the solver
(ppe_solver-route-6) and this run (six sessions in 10 min 48 s):

.. code-block:: text

   func SS   PASS  setup  WNS 0.9 ps;    PASS  hold  WNS 20.2 ps
   shift SS  PASS  setup  WNS 4056.0 ps; PASS  hold  WNS 20.2 ps
   func FF   PASS  setup  WNS 139.9 ps;  PASS  hold  WNS 4.7 ps (was -10.3 ps)
   shift FF  PASS  setup  WNS 4189.9 ps; PASS  hold  WNS 4.7 ps
   func TT   PASS  setup  WNS 94.0 ps;   PASS  hold  WNS 13.2 ps
   shift TT  PASS  setup  WNS 4144.0 ps; PASS  hold  WNS 13.2 ps
   FLAT PASS (clocks propagated)

   hold boundary per tile at FF: u_tile0 13.3 ps, u_tile1 54.4 ps, u_tile2 13.5 ps, u_tile3 10.7 ps, u_solver 7.8 ps (ppe_top-final-eco-3: -8.8, 54.3, 6.8, -10.3, 7.8)

Every clock pin was reached. The worst hold at FF now lies inside
``u_tile3`` (``u_fft_datapath/u_column_packer/write_address[4]`` into
the column bank's SRAM address), the worst setup at SS inside
``u_tile0`` (+0.9 ps, as in the final tile's own run).

``make REVISION=final check-scan-final`` on this run's netlists:
``SCAN PASS (ppe_top)``.

``make REVISION=final check-places`` on this run's database:

.. code-block:: text

   PASS  same places: 5 partitions at the same places and orientations
