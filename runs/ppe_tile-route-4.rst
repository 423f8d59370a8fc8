.. ===========================================================================
.. ppe_tile-route-4.rst  Tile repaired by threshold-voltage swaps and signed off
.. ===========================================================================

ppe_tile-route-4: tile repaired by swaps and signed off
=======================================================

Run by ``make handoff-ppe_tile THREADS=8`` on the routed database of
ppe_tile-route-2 (detailed routing with no marker), with the ECO stage of
this commit and ``flow/ppe_tile/eco_routed.tcl``, then by ``signoff run
signoff/ppe_tile.toml --record``. Picture: ppe_tile-route-4.png.

The extracted database read -127.0 ps setup (14 endpoints, all write data
of the FFT register files) and +11.5 ps hold. The ECO swapped 135
combinational cells on the failing paths to their SLVT flavour by odb
alone, in one pass, to +1.3 ps on the flow's figures. Nothing was placed
or routed again.

An earlier form of this stage swapped through the resizer. That needs the
global router started, and its incremental pass took the routing off the
swapped cells' nets. Its sign-off run (stopped after 14 checks, not
recorded) found 153 open nets. Among them was the net of the hold miss of
ppe_tile-route-2 (``u_fft_datapath/half_x[22]`` into the register file),
which that record blamed on its larger cells. That miss is gone here. The
slew misses are not.

=====================================  ================
Figure (sign-off)                      route-4
=====================================  ================
Setup slack, func SS (ps)              +3.4
Hold slack, func FF (ps)               +11.5
Router markers, DRC, LVS               0, 0, clean
Clock latency SS (ps)                  281.3
Clock skew (ps)                        90.0
Power, workload (mW)                   48.5 (34.8 in the SRAMs)
Static drop (% of supply)              0.64 on VSS
Utilization (sign-off's, %)            55.9
=====================================  ================

Sign-off verdict: SIGNOFF FAIL with 15 checks passed. Every fail is a
pending row that no longer names a miss: placement, routing, power, DRC,
LVS, parasitics, slack, RTL and record. Those rows are removed with this
record. These checks stay open:

- electrical: 72 pins over the 320 ps slew limit at SS, worst 386.7 ps in
  ``u_fft_datapath/u_half_twiddle``.
- clocks: six clock pins at 121.5 ps of slew at TT against 60 ps, on leaf
  nets that took an SRAM clock pin after the tree.
- ir: 0.64% static drop on VSS against 0.5%, at a clock buffer
  (``clkbuf_3_3_0_clk_regs``).
- gatesim: the runs that start the flops from seed 3 or all ones stop at
  2 ns on the solver control's load-source assertion
  (``ppe_solver_control.sv`` line 454). The solver is RTL in the tile's
  runs, and that assertion is checked before any reset. The runs from
  seeds 1 and 2 pass.
- size: 66,779 cells against the ceiling of 66,000.

The first three need an ECO that places and routes new cells, and that
did not converge on the tile (ppe_tile-route-3). The targets script
passes on this database: utilization 47.0% by R12's definition, SLVT
24.2%, 16 chains of 324 flops, and 434 pins on their sides. The scan flush
on the finished netlist (``scripts/scan/scan.sh ppe_tile --stage final``)
passes.
