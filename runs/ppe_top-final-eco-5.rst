.. ===========================================================================
.. ppe_top-final-eco-5.rst  Final top with the fixed framing code
.. ===========================================================================

ppe_top-final-eco-5: final top from the base top's ECO database
===============================================================

``make REVISION=final THREADS=8 handoff-ppe_top`` at ``82b865a``
started at 14:33, as soon as the base top of ppe_top-route-9 had ended
its ECO stage, and ran beside that top's hold stage, final stage and
sign-off. From ``82b865a`` on, the final top takes over the base top's
ECO database (``build/flow/ppe_top/eco.odb``) rather than the database
of its hold stage, and runs its own hold stage against the final tile's
views. The final tile (ppe_tile-final-route-4, signed off) and the
solver (ppe_solver-route-6, signed off) were up to date and were not
built again. The top's synthesized netlist of the final revision equals
the base's but for source paths (``scripts/views/same_netlist.py``).

1. ECO
------

Before its first pass the stage read the macro masters again from the
levels' LEFs (the final tile's abstract differs from the base tile's in
11 obstructions), then timed the database on the final tile's views.

=====  ==============================================  ======================
Pass   Repair                                          Route
=====  ==============================================  ======================
1      read hold -24.0 ps (33 ps of hold uncertainty   86 nets, 218, 4, 4, 0
       at the tile clock pins) and setup +32.6 ps; 5   violations by pass
       planned drivers swapped to SLVT, 4 repeaters
       on planned nets over the 320 ps slew limit,
       42 new or resized cells; +8.1 ps on
       global-route parasitics
2      read hold +3.5 ps against the 8 ps margin, and  12 nets
       two planned nets over the slew limit
       (``tap_west_bank_142_net`` 368.7 ps); 2
       repeaters, 5 new or resized cells; +8.0 ps on
       global-route parasitics
=====  ==============================================  ======================

The port reference register was ``u_ring_stop/u_input_buffer/second_data[15]``
in both passes.

Pass 2's 12 nets routed to no violation, and pass 3 read +6.9 ps when
the session ended at about 16:20; the ECO stage had not ended, so
nothing of this run is stamped, and its hold stage, final stage,
targets, flat timing and sign-off have not run.
