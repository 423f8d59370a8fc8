.. ===========================================================================
.. ppe_top-final-eco-1.rst  Final top from the base top's closed database
.. ===========================================================================

ppe_top-final-eco-1: the final top's ECO on the base top's database
===================================================================

Run by ``make REVISION=final THREADS=8 eco-ppe_top`` at commit
``0feb880``, after the final tile was rebuilt by make (its ECO and final
stages ran again, since their scripts had changed, and gave the figures
of ppe_tile-final-eco-1 again: ``SIGNOFF PASS`` with 30 checks, setup
+0.9 ps, hold +8.0 ps, 49.0 mW). The run was started at normal priority
beside the base top's final stage and was lowered to the lowest priority
while the base top's sign-off ran. It had not ended when this record was
written, so this record has no picture and no sign-off figures.

1. Start
--------

The final top's synthesis ran from the revision's copy of the sources,
and its netlist equals the base top's without the source paths:

.. code-block:: text

   PASS  same netlist: 78307 lines equal without source attributes

The ECO stage then took the base top's ``eco.odb`` and ``eco.sdc`` of
ppe_top-eco-1 (floorplan document, section 9.1), and timed them on the
final tile's hand-off views and the base solver's.

2. Passes
---------

First pass, the base top's database extracted (``5_4_eco_time1.log``):
setup -14.0 ps (TNS -167.1 ps), hold +6.9 ps.

.. code-block:: text

   [INFO FLW-1021] eco: 2 planned drivers swapped to SLVT; planned nets still over 320 ps: reg_bank0_32_net 323.7, reg_bank0_36_net 327.3, reset_bank0_0_net 323.0
   [INFO FLW-0989] eco: 22 cells swapped to SLVT, worst setup 6.9 ps
   [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
   [INFO FLW-1026] eco: 3 repeaters on planned segments
   [INFO FLW-1024] eco: 0 port balance steps, spread 33.7 ps
   [INFO RSZ-0032] Inserted 78 hold buffers.
   [INFO FLW-0996] eco: 92 new or resized cells
   [INFO FLW-0992] eco: 180 nets to route again

The three planned nets over the limit are the register write and reset
broadcasts, whose loads include the tiles' ``reg_wdata`` and ``rst_n``
pins. The base top's third pass read no planned net over the limit, and
the final tile's views are the only input that changed; the pins' loads
in the two views were not compared. Route: 639, 12, 4, 0 violations. Second pass (before: setup
+6.9 ps, hold +7.4 ps, TNS 0):

.. code-block:: text

   [INFO FLW-1021] eco: 1 planned drivers swapped to SLVT; planned nets still over 320 ps: eco_planned_rep_16_net 323.8
   [INFO FLW-1026] eco: 1 repeaters on planned segments
   [INFO RSZ-0038] Inserted 8 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0992] eco: 18 nets to route again

3. Not run
----------

The second pass's route, the third pass, the final stage, the hand-off,
the sign-off run, flat timing and the frozen comparison of the final top
had not run when this record was written.
