.. ===========================================================================
.. ppe_tile-route-5.rst  Tile rebuilt from a clean build folder and signed off
.. ===========================================================================

ppe_tile-route-5: tile rebuilt with SRAM clock buffers and a slew margin
========================================================================

Run by ``make handoff-ppe_tile THREADS=8`` from an empty build folder
(synthesis to hand-off views; the clock tree stage on with THREADS 8 after
a restart, the ECO and later stages again with THREADS 3 and 4 after the
ECO stage changed), then by ``signoff run signoff/ppe_tile.toml --record``.
Picture: ppe_tile-route-5.png.

Changes against ppe_tile-route-4:

- The clock tree stage gives each SRAM's clock pins a BUFx12 of their own,
  made in odb beside the pins and driven from the leaf net that the pins
  are hung on (``flow/ppe_tile/clock.tcl``). insert_buffer stopped the
  first attempt on EST-0104 (inconsistent parasitics state) once the
  stage had estimated parasitics.
- Repair after global routing keeps 20% below the slew limit
  (``flow/ppe_tile/grt.tcl``).
- The ECO runs its extract, time and repair pair twice. Both passes only
  swap threshold voltages on this level: the first swapped 30 cells
  (-8.5 ps to +4.5 ps on the flow's extraction), the second found nothing
  to repair.

The clock tree stage ended at +0.1 ps setup and +15.0 ps hold (with the
15 ps margin). Detailed routing ended with no marker. The first sign-off
run, on the database of the single-pass ECO, gave the same figures as the
run below; it failed only on three pending rows that no longer named a
miss (electrical, clocks and gate-level simulation), which were removed.

=====================================  ================  ================
Figure (sign-off)                      route-4           route-5
=====================================  ================  ================
Setup slack, func SS (ps)              +3.4              +4.5
Hold slack, func FF (ps)               +11.5             +6.7
Router markers, DRC, LVS               0, 0, clean       0, 0, clean
Clock latency SS (ps)                  281.3             280.9
Clock skew (ps)                        90.0              78.5
Clock slew, TT (ps)                    121.5             48.1
Slew misses at SS                      72 pins           none
Power, workload (mW)                   48.5              48.5 (34.8 in the SRAMs)
Static drop (% of supply)              0.64 on VSS       0.658 on VSS
Utilization (sign-off's, %)            55.9              55.5
=====================================  ================  ================

Sign-off verdict: SIGNOFF OPEN, 26 checks passed. Open:

- size: 66,779 cells without buffers and ties against the ceiling of
  66,000.
- ir: 0.658% static drop on VSS against 0.5%, 4.61 mV at
  ``clkbuf_3_3_0_clk_regs``. VDD passes.

The gate-level runs from seed 3 and from all ones pass now: the solver's
load-source assertion is checked from the first reset on.
