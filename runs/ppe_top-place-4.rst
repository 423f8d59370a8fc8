.. ===========================================================================
.. ppe_top-place-4.rst  Top placement with scan pins under their stripes
.. ===========================================================================

ppe_top-place-4: top placement with scan pins under their stripes
=================================================================

Run by ``make place-ppe_top THREADS=4`` (input key ``47c9cc5c``) with the three
fixes of ppe_top-place-3, against the views of ppe_tile-place-2 and
ppe_solver-place-3. The placement report reads:

.. code-block:: text

   setup worst slack (ps)             37.5
   setup TNS (ps)                      0.0
   hold worst slack (ps)               1.9
   Vt SL (% of cells)                 18.3
   utilization (%)                     6.2
   global route overflow                95

The following table compares the run with ppe_top-place-3.

============================  ===============  ===============
Figure                        ppe_top-place-3  ppe_top-place-4
============================  ===============  ===============
Setup worst slack (ps)        -386.4           +37.5
Setup TNS (ps)                -10,416.5        0.0
Trial route overflow          730              95
Overflow over the solver      481              69
Cell area (um2)               2,598.7          2,576.7
Own chains, flops             12 of 283-284    12 of 283-284
============================  ===============  ===============

The worst path is now the forwarded tap, from the middle stage to the east
stage (+37.5 ps). The overflow left lies over the east half of the solver
(69 of 95, x = 350 to 400 um, y = 50 to 75 um). The placement check passes
every target:

.. code-block:: text

   PASS  utilization            6.2% (target 2.0 to 30.0)
   PASS  channels               4 channels of 10.97 11.00 11.02 um
   PASS  pin-sides              675 pins
   PASS  scan-chains            12 chains (target 12), 283 to 284 flops (limit 350)
   PASS  routing-layers         signals and pins up to M7
   PASS  supply-layers          80871 grid shapes up to M9

Hold is on ideal clocks and is not a result. Paths into and out of the
partitions are timed against their placed views, so the slack is an
estimate. The picture is ``ppe_top-place-4.png``.
