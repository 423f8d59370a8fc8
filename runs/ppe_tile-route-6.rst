.. ===========================================================================
.. ppe_tile-route-6.rst  Tile rebuilt from the smaller RTL and signed off
.. ===========================================================================

ppe_tile-route-6: tile rebuilt from the RTL of ppe_tile-synth-2
================================================================

Run by ``make handoff-ppe_tile THREADS=8`` at commit ``5109093`` (synthesis
to hand-off views, 08:16 after a start at 07:04, with the top's experiments
beside it), then by ``signoff run signoff/ppe_tile.toml -j 3 --record``.
Picture: ppe_tile-route-6.png.

Changes against ppe_tile-route-5:

- The RTL of ppe_tile-synth-2 (63,282 cells without buffers and ties).
- Rail stubs. The VSS drop miss of ppe_tile-route-5 (0.658%) sat at two
  clock buffers 3.3 um beyond the last strap pair on M1 rails that end at
  the west edge of ``u_fft_bank1``. Where an SRAM cuts a row, the stretch
  of rail between the cut and the first strap pair is fed from one side
  only. A hook after the power grid (``flow/ppe_tile/rail_stubs.tcl``)
  puts a hard placement blockage over each such stub, leaving the end caps
  out: eight blockages, 729.5 um2. The first version also covered the end
  caps, and detailed placement failed its row check on 1,518 of them
  (DPL-0033).

Placement ended at -1.0 ps (target +10 ps), the clock tree stage at
-19.8 ps setup and +15.0 ps hold, and global route with no overflow.
Detailed routing took 29 minutes on 8 threads:

=====  ==========================  ==========
Pass   Kind                        Violations
=====  ==========================  ==========
0      optimization                15,681
1      optimization                2,016
2      optimization                1,223
3      optimization                85
4      guide tiles                 17
5      guide tiles                 6
6      guide tiles                 6
end                                0
=====  ==========================  ==========

The ECO's first pass read -18.3 ps on the flow's extraction and swapped
62 cells to SLVT, which left -12.7 ps. Its second pass found nothing to
swap.

=====================================  ================  ================
Figure (sign-off)                      route-5           route-6
=====================================  ================  ================
Cells without buffers and ties         66,779            63,282
Setup slack, func SS (ps)              +4.5              -12.7
Hold slack, func FF (ps)               +6.7              +6.7
Router markers, DRC, LVS               0, pass, clean    0, pass, clean
Power, workload (mW)                   48.5              48.4
Static drop (% of supply)              0.658 on VSS      0.29 (VDD, VSS)
Cell area (um2)                        9,385.2           9,236.6
Wire length (um)                       355,545           334,753
=====================================  ================  ================

Sign-off verdict of the recorded run: SIGNOFF FAIL, 25 checks passed. The
size and drop checks failed only on their pending rows, which no longer
named a miss and were removed (size then passes alone, 63,282 against
66,000). The one miss is setup:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 998 s
           fail setup/func/SS: -0.012654 ns (at least 0), u_fft_datapath/unit_sample[21]$_DFF_P_/QN
           to u_fft_datapath/u_unit_x/imag_low[25]$_DFF_P_/D; 3 of 10284 endpoints miss, by 0.01886 ns in all

The path is a partial-product and carry chain of the X rotation
multiplier, all SLVT already, into an LVT capture flop (32.2 ps of setup
time). The ECO swaps combinational cells only, and sizing on the routed
tile needs the rerouting ECO that stalled on this level before
(ppe_tile-route-3), so the miss stays in ``signoff/pending``.

Own scripts on the finished tile: ``scripts/targets/targets.sh ppe_tile``
passes (utilization 45.9% by R12's definition, SLVT 27.9%, 16 chains of
301 to 305 flops, every pin on its side), and ``scripts/scan/scan.sh
ppe_tile --stage final`` flushes all 16 chains.

Not checked: the drop of the new grid beside each SRAM other than from
the sign-off's totals, and a sign-off run with the corrected pending rows.
