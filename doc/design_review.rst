.. ===========================================================================
.. design_review.rst  Review findings of the implementation plan
.. ===========================================================================

==================================
Cavansite-PPE design review table
==================================

1. Findings
===========

The implementation plan was reviewed against the requirements by working
concrete cases through it. Every finding below has a failing case that was
shown on the plan, the fix that the specification now carries, and the
test or run that covers it. Findings R1 to R15 came from the first review,
R16 to R18 from a second reading of the plan, and F1 to F5 from a reading
of the closure and final-drop plans after RTL freeze, against the routed
runs of the base revision. L1 to L6 came from a review of the final
revision's plan (specification, section 8) before its RTL was written. The severity is the effect
on the delivered estimate or on sign-off if the fault had stayed.

The findings and their coverage are given in the following table. Bench
runs are named by their ``+test`` plusarg in ``tb/ppe_top_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The model error is ``j`` times a real gain times the sum of the
       weighted columns. Without the factor ``j`` a link with its
       nonlinearity in step 0 gives ``b_0 = 0`` and the profile misses its
       launch peak.
     - high
     - Pass 3 applies the factor ``j`` before rounding (specification,
       section 4.4), which leaves ``G`` unchanged and makes ``b = g G p``.
     - Model test of one nonlinear step in each tile; bench run
       ``estimates``, whose profile must peak at the nonlinear step.
   * - R2
     - The error lane reads the FFT banks during the first 8 broadcast
       columns, and the row sums are read during the gather while the
       next block starts. A clock gate by block phase sums stale words.
     - medium
     - Gates follow each unit's activity, and the specification has a
       memory ownership table (section 4.8).
     - Bench runs ``estimates``, ``reset_phases`` and ``workload``:
       consecutive estimates compared bit-exactly with the model.
   * - R3
     - The four tiles share one netlist, so without a strap all four
       compute steps 0 to 7 and ``G`` has rank 8.
     - medium
     - Strap ``seq_tile_index`` sets the steps, the broadcast slot and the
       register window (interface specification, sections 4.1 and 5.1).
     - Model test and bench run ``estimates`` with a nonlinear step in
       each tile.
   * - R4
     - A block could start only at a first beat, so one long burst after
       link-up gave a single block.
     - medium
     - A block starts at any 64-beat boundary of a burst while a buffer is
       free (specification, section 3.1).
     - Bench run ``capture``: long, short and back-to-back bursts, and
       bursts while both buffers are full.
   * - R5
     - With a fixed assignment of a word's 16 lane operations, 5 lanes are
       no faster than 4 and 3 lanes miss the cycle budget.
     - medium
     - The specification states the schedule; LANES is chosen from the
       first synthesis among values that meet the budget.
     - ``FIGURE tile_block_cycles`` of bench run ``workload`` against the
       goal of the tile and top limits.
   * - R6
     - An ICG passes no edge while its enable is low, so the first reset
       edge closes the solver's gate and its state machine never sees the
       reset.
     - high
     - Every gate enable includes the partition's registered reset; the
       minimum reset length covers the reset registers and the gate latch
       (specification, section 6).
     - Four-state simulation with no control output unknown after reset;
       bench run ``reset_phases`` from a random start state.
   * - R7
     - A reset while a foreign packet passes drops a word and then decodes
       payload as a header; a reset during a profile leaves a packet
       without ``tlast``.
     - high
     - Superseded by R16: a cut outgoing packet is closed by an ABORT word,
       and a cut incoming packet is dropped through its ``tlast``.
     - Bench runs ``ring_reset`` (a reset at every word of a passing
       packet) and ``profile_cut`` (at every word of a profile packet).
   * - R8
     - After many full-scale blocks ``p.Ap`` overflows FP32, a small
       loading rounds away, and all-zero data gives 0/0.
     - medium
     - One power-of-two scale from the largest diagonal, loading relative
       to the mean diagonal, and an early stop on a zero or non-finite
       ``r.r`` or ``p.Ap`` (specification, sections 5.2 and 5.5).
     - Model tests with full-scale long estimates and all-zero data;
       bench run ``fullscale``.
   * - R9
     - A configuration write while the solver's clock is gated is lost if
       the register sits behind the gate.
     - medium
     - Register interfaces and configuration registers run on the free
       clock (specification, section 6).
     - Bench run ``regs``: write and read back every register of every
       partition while it is idle.
   * - R10
     - A registered scan enable shifts chain data into the enables or lags
       the top by one scan cycle.
     - medium
     - ``clk``, ``scan_en``, the chains and the tile strap are not registered
       at partition ports (interface specification, section 5).
     - Scan shift simulation through every chain at each level and across
       the hierarchy.
   * - R11
     - Single feed points 50 um apart drop 2.7% at the tile row's density,
       above the top's planned share.
     - high
     - The drop limit is split 2.5% at the top and 0.5% in each partition,
       and each bump pad is modelled by feed points along the M9 straps.
     - Sign-off static IR at every level with the bump feed points.
   * - R12
     - Utilization counts routed cells, which grow 8 to 24% from the scan
       netlist, so an outline sized on netlist area misses 54%.
     - high
     - Outlines are sized on routed area (floorplan document).
     - The project's placement check on placed and routed databases of
       both revisions.
   * - R13
     - The locked cell ceilings are twice the estimates, so a much larger
       tile would pass the size check.
     - medium
     - No change. The ceiling bounds the synthesized netlist; the estimate
       is held by the README's target table and by utilization on a fixed
       outline.
     - Cell counts per level in the run records.
   * - R14
     - A path from ``cfg_out_tready`` to ``cfg_in_tready`` has -130 ps with
       550 ps outside on both sides.
     - medium
     - Every ``cfg_`` and ``tap_`` port goes to or from a flop, with a skid
       buffer behind ``cfg_in_tready``.
     - Sign-off port budgets at the top, and a timing report with no path
       from an input port to an output port.
   * - R15
     - The block buffers have their supplies on M4, which the top's M8 and
       M9 mesh does not reach.
     - medium
     - M5 straps with stacks to M8 cross each block buffer, and M5 straps
       cross every SRAM in the partitions.
     - Sign-off macro, grid and IR checks at every level.
   * - R16
     - After a reset with the ring idle, the plan's rule forwards the
       host's first packet for this node unread, so a write is lost. After
       a reset that cuts a foreign packet, the plan closes it with an
       ABORT word and then forwards its tail, whose first word the next
       stop decodes as a header.
     - high
     - The ring stop keeps its framing state through every reset of at
       least 8 cycles and clears it only in the power-up reset, which it
       tells from a later one by a framing key register that no reset
       clears. After a later reset it closes a cut outgoing packet with
       ABORT and drops a cut incoming packet's tail; otherwise it decodes
       the next word (interface specification, section 6).
     - Bench run ``ring_reset`` and the ring stop unit bench.
   * - R17
     - Burst B starts in the cycle after a 96-beat burst A, so valid never
       drops. A block started at beat 64 of A takes 32 beats of A and 32
       of B, which the plan's rule accepts, and the FFT then spans a break
       in time.
     - high
     - A first beat inside a block abandons the block and restarts the
       beat count, and that beat can start the next block (specification,
       section 3.1).
     - Model capture test and bench run ``capture``.
   * - R18
     - The plan gives the decided codes no amplitudes. Read as two's
       complement the levels are -4 to 3, with unequal outer powers and an
       offset, and the received counts per level are undefined.
     - high
     - Code ``c`` is level ``2c - 7`` and one level spacing is 16 received
       counts (interface specification, section 2.2), used for both the
       FFT input and the error.
     - Model tests of the tap format; every bench comparison with the
       model uses these definitions.
   * - F1
     - The first tile outline goal (22,800 um2) assumed a final drop of
       2,000 cells. At 8% of a 63,282-cell tile the drop is about 5,000
       cells, which routed at 15.5% over synthesis gives 55.5% in that
       outline, and the outline cannot change after closure.
     - high
     - The outline goal is 23,400 um2. The final drop's RTL is synthesized
       before the tile outline is fixed, and the outline is sized for 54%
       with that netlist (floorplan document, section 2).
     - The targets script's utilization on both revisions, and the
       sign-off goal ``die_area_um2``.
   * - F2
     - A fourth tap register, one bank in each channel, reads as five
       registers with the west and east stages, which breaks the 4-cycle
       latency.
     - medium
     - Three registers, with fixed repeater banks in the channels between
       ``u_tile0`` and ``u_tile1`` and between ``u_tile2`` and ``u_tile3``,
       so that a repeated stage spans at most one tile and a channel. A
       fourth register only if global route shows that those segments
       cannot close, with the specification and bench moved to 4 cycles.
     - The bench's tap latency assertion and the top's sign-off slack.
   * - F3
     - A project script that compares the two revisions' outlines and pins
       repeats the sign-off command's frozen check.
     - low
     - Each final-revision configuration carries a frozen table with the
       base database as its start, which keeps ports, pins, pin order and
       outline. Its report is the comparison that is handed back. An own
       script checks only the partitions' places and orientations at the
       top.
     - The frozen check in the final tile and top runs.
   * - F4
     - At a release an extra bench counts for neither coverage nor
       mutants, and the top bench alone catches 22 of 30 solver mutants
       (25 of 30 measured in ppe_solver-bench-1).
     - medium
     - Two top-bench runs, ``loading`` and ``iterations``, reach the
       solver's special cases (loading and iteration registers, all-zero
       and full-scale tap data). Without the extra bench the solver then
       reaches 27 of 30 and 19 of 20 mutants and 98.6% of lines.
     - ppe_solver-bench-1 (release runs of the solver); ``signoff run
       --release`` at every level.
   * - F5
     - A hard placement blockage over the channel under the tile row would
       cover the top's clock trunk and its trunk, branch and delay
       buffers.
     - medium
     - The trunk and its buffers are a planned bank, placed by script with
       the bus banks before the blockage is made.
     - The top's placement and clocks checks.
   * - L1
     - The plan's 820 table flops need an enable multiplexer each on
       ASAP7, and the weight multiply with rounding adds about 950 cells,
       so the drop was about twice the plan's count and the first final
       synthesis was 679 um2 over the base, which would route at 54.4% in
       the largest tile outline that the goal allows.
     - medium
     - Each table register sits behind a clock gate, the copy at the block
       start is dropped, and the weight is 11 bits. The final synthesis is
       378.6 um2 and 3,099 cells over the base (ppe_tile-final-synth-1).
     - The targets script's routed utilization on the final tile (at most
       54%).
   * - L2
     - Weights above 1.0 do not scale a column by the weight: at 0x800
       the column gain falls 11% short and 6,620 of 65,536 column values
       clip, so a fiber with twice the reference coefficient is estimated
       about 13% low.
     - medium
     - The reference fiber is the one with the largest coefficient, so
       every weight is at most 1.0. ``NL_WEIGHT`` holds 0 to 0x400, and a
       larger value is taken as 0x400 (interface specification,
       section 4.1).
     - Model test of a two-fiber link with weights at most 1.0.
   * - L3
     - A table written while blocks run mixes two versions in one
       estimate: with ``BLOCKS = 4`` and one weight changed during block 2,
       ``p_3`` comes out 1.077 times its value instead of 1 or 2 times.
     - medium
     - The tables are written while the tiles are idle, and the outcome of
       a write during an estimate is stated (each entry is read at the
       start of its step, specification, section 8.4).
     - Final-revision bench run with a table write during an estimate.
   * - L4
     - The final revision had no sign-off configuration and no comparison
       of outlines and pins.
     - medium
     - Final-revision configurations for the tile and the top with the
       same limits and a frozen table (F3).
     - Sign-off runs of both final configurations.
   * - L5
     - The Kerr pass is 128 cycles longer a step, so a block buffer is
       freed 1,024 cycles later and a continuous burst gives other blocks
       than the base: the profile is equal bit for bit only for the same
       captured blocks. ``TILE_INFO`` and ``BLOCK_CYCLES`` read differently.
     - low
     - The claim is limited to the same captured blocks, and the two reads
       that differ are listed (specification, section 8.3).
     - The base bench runs on the final RTL, whose blocks arrive while a
       buffer is free.
   * - L6
     - The outcome of a table write in the cycle of a block or step start
       was not stated.
     - low
     - The interface specification, section 4.3, gives both cases.
     - Not covered yet: no bench run writes in that exact cycle.
