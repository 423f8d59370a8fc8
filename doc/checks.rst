.. ===========================================================================
.. checks.rst  Project checks beside the sign-off command
.. ===========================================================================

=====================
Cavansite-PPE checks
=====================

Two short simulations and two scripts cover what the sign-off command does
not measure. The four-state check shows that no control output of the
estimator is unknown after a reset, and the scan check shifts a pattern
through every scan chain of a placed level. Both run in Icarus Verilog,
print one verdict line (``FOURSTATE PASS`` or ``SCAN PASS``) and exit with
status 0 only on a pass.
Each fails with a non-zero status when it cannot run, that is when a tool,
file or netlist is missing, Icarus cannot build the design, the run ends
without a verdict or the run exceeds its time limit.

Coverage of lines and branches is measured by the sign-off command's own
coverage check and has no script here.

1. Four-state reset check
=========================

1.1 Operation
-------------

The testbench ``scripts/fourstate/ppe_fourstate_tb.sv`` instantiates
``ppe_top``. Every register and memory starts at X, as Icarus leaves it, and
every input is driven to a known value from time 0 (``scan_en`` low, the
node ID strap at 0x15, ``cfg_out_tready`` high). The clock period is 10 ns,
which does not matter in a zero-delay run. The sequence is given in the
following table.

====  ============  ===========================================================
Step  Cycles        Content
====  ============  ===========================================================
1     32            power-up reset with the clock running (interface
                    specification, section 6)
2     about 360     BLOCKS and CTRL written, a 96-beat burst, one block
                    captured and its first replay requested by the tiles
3     8             later reset while a read response is held on ``cfg_out``
                    by ``cfg_out_tready`` low, a write is cut after its header
                    and the tap carries a burst
4     about 35,000  rest of the cut write, CTRL written again, a read, one block
                    through its FFT and accumulation phases, gather and start of
                    the solve
5     8             later reset 200 cycles into the solve
6     2,000         a read and idle cycles
====  ============  ===========================================================

From the first cycle after the power-up reset, the signals of the following
table are sampled in the middle of every cycle, through both later resets.
A sample with X or Z in any bit is printed with its cycle and counts as an
error. The partition signals are read by hierarchical reference at the
partition ports.

==============================  ====================  ==========================
Signals                         Level                 Note
==============================  ====================  ==========================
``cfg_in_tready``,              top ports
``cfg_out_tvalid``,
``cfg_out_tlast``
``tap_out_valid``,              top ports             no reset, known 3 cycles
``tap_out_first``                                     after the first clock
``scan_out[87:0]``              top ports             tied low before stitching
``seq_load_req``,               ``u_tile0`` to
``seq_fft_done``,               ``u_tile3`` ports
``seq_acc_done``,
``col_out_valid``,
``reg_rvalid``
``seq_solve_busy``,             ``u_solver`` ports
``res_valid``, ``res_last``,
``reg_rvalid``
==============================  ====================  ==========================

The check passes when no sample is unknown. It also fails when step 3 finds
no replay request or no word on ``cfg_out``, and when no solve has started
within 60,000 cycles of step 4, so that a later reset always meets traffic.

The check takes its own clock gate model,
``scripts/fourstate/ICGx1_ASAP7_75t_R.v``, in place of the one in
``sim/models``. It blocks the clock while the latched enable is unknown.
Icarus takes a step of a clock from 0 to X as a rising edge, so with the
plain model a flop behind a gate whose enable is still unknown would see the
reset, and a gate enable without its reset term (design review, finding R6)
would pass.

1.2 Running
-----------

The commands are listed in the following table. Logs are written to
``build/checks/fourstate/<mode>/`` (``build.log`` and ``run.log``).

=================================================  ==============================================
Command                                            Design
=================================================  ==============================================
``scripts/fourstate/fourstate.sh``                 RTL under ``rtl/`` with the SRAM models of
                                                   ``sim/models``
``scripts/fourstate/fourstate.sh --rtl DIR``       RTL tree at ``DIR``, laid out as ``rtl/``
``scripts/fourstate/fourstate.sh netlist``         ``build/flow/<level>/synth.v`` of the three
                                                   levels with the kit's cell models
=================================================  ==============================================

``--out DIR`` moves the logs, and ``--flow DIR`` takes the netlists from
another flow folder. ``FOURSTATE_TIMEOUT`` sets the time limit (900 s) and
``FOURSTATE_CYCLES`` the idle cycles of the last step (2,000 on RTL, 200 on
netlists). The kit's cell models exist for RVT only, so the netlist run
renames every LVT and SLVT cell to its RVT twin of the same function, and
every clock gate cell takes the check's gate model. A gate-level run is about
a thousand times slower than RTL, so the netlist run stops 200 cycles after
the first later reset and leaves out steps 4 and 5.

1.3 Limits
----------

The check reads only the signals listed in section 1.1. Data outputs
(``cfg_out_tdata``, ``tap_out_data``, ``col_out_data``, ``res_data``,
``reg_rdata``) and internal state are not checked, and no value is compared
with the specification, which is the testbench's work. The start state is
all X. A random start state is covered by the testbench (``RANDOM_START=1``).
RTL in four-state simulation can hide an unknown, because an ``if`` on X
takes its ``else`` branch, and the gate-level models can report an X that the
hardware would not have. The later resets meet two states of the design
only, the first block replay and the solve. Icarus prints a "sorry" note for
every constant select in an ``always_*`` process and makes that process
sensitive to the whole vector. The result is the same, and only the run time
grows.

1.4 Results
-----------

The runs made so far are listed in the following table. Each command is
given after ``scripts/fourstate/fourstate.sh``, and the copies are scratch
trees in ``build/checks``.

===============================  =============================  =======================================
Arguments                        Design                         Result
===============================  =============================  =======================================
none                             ``rtl/`` as checked in         FAIL, Icarus cannot build it
                                                                (section 1.5)
``--rtl build/checks/try/rtl``   copy of ``rtl/`` with the      PASS, 0 of 1,123,710 samples unknown,
                                 edits of section 1.5           later resets at cycles 394 and 35,478,
                                                                59 s
``--rtl build/checks/bad_gate``  same copy, solver gate enable  FAIL, 181,569 unknown samples from
                                 without ``reset``              cycle 36 (``seq_solve_busy``,
                                                                ``res_valid``, ``res_last``), no solve
``--rtl build/checks/bad_busy``  same copy, solver ``busy``     FAIL, 60,523 unknown samples from
                                 without its reset              cycle 36 (``seq_solve_busy``), no solve
``netlist``                      synthesized netlists           not run, the flow has not yet written
                                                                the top's netlist
``netlist``                      RTL of the top with the        PASS, 0 of 22,020 samples unknown,
``--flow build/checks/mixed``    synthesized tile and solver    104 s
                                 netlists
===============================  =============================  =======================================

The pass on ``build/checks/try/rtl`` is on a copy and not on the RTL of the
repository, and is to be repeated on ``rtl/`` once Icarus can build it. The
last run takes the top's RTL files in place of its netlist, which Icarus
builds because the top does not use the table package, so it covers the
partitions' synthesized netlists only. With the plain gate model of
``sim/models`` the ``bad_gate`` copy passed (0 unknown samples), which is
why the check has its own gate model. A run with Icarus removed from the
path and a run with ``FOURSTATE_TIMEOUT=5`` both ended in FAIL.

1.5 Constructs that Icarus cannot build
---------------------------------------

Icarus Verilog 13.0 stops at the constructs of the following table. The
copy in ``build/checks/try/rtl`` carries the edit shown for each, and builds
with no other change.

=========================================  ==================================  ==================================
Place                                      Construct and message               Edit in the copy
=========================================  ==================================  ==================================
``rtl/ppe_tables_pkg.sv:9`` and ``:46``    ``localparam logic [15:0]           flat vector ``localparam`` with a
                                           QUARTER_COS [0:256] = '{...}``,     part select at the two users
                                           "sorry: unpacked array parameters   (``rtl/tile/ppe_tile_twiddle.sv:31``
                                           are not supported yet" (a packed    and ``:32``,
                                           array parameter gets the same       ``rtl/solver/ppe_solver_lane.sv:53``)
                                           note)
``rtl/solver/ppe_solver_control.sv:310``   member select on an element of an   ``strobe_t [RESULT_DELAY:1]
                                           unpacked array of packed structs    strobes`` and the same for
                                           (``strobes[1].read``, declared at   ``entries``
                                           lines 287 and 288), Icarus aborts
                                           with "assert: elab_expr.cc:2677"
=========================================  ==================================  ==================================

2. Scan shift check
===================

2.1 Operation
-------------

The testbench ``scripts/scan/ppe_scan_tb.sv`` holds ``scan_en`` high, runs
the 100 MHz scan clock and leaves every functional input open. Every clock
gate enable is forced low, so a gate passes the shift clock only through its
SE pin. The length of the flush and of the measuring window is 400 cycles,
or 50 more than the longest chain in the flow's reports. Each chain input
first takes zeros for the flush, which clears the unknown start state. It
then takes a single one, followed by pseudo-random bits that differ from
chain to chain, for the window and 127 cycles more. The following values are
measured for each chain.

=============  ============================================================
Value          Measured as
=============  ============================================================
Inversion      the chain output at the end of the flush
Length         cycles from the single one to the first change of the output
Errors         output bits that differ from the input of ``length`` cycles
               before, inverted if the chain inverts
=============  ============================================================

The ASAP7 scan flop ``SDFHx*`` has only a QN output, so a chain inverts once
per flop and once per inverter on its path, and the inversion is measured
rather than assumed. After the pattern, ``scan_en`` is lowered and raised
between two clock edges, and every SE pin of a scan flop or clock gate must
follow it, which finds a flop on the scan enable path (design review,
finding R10). A level passes when every chain returns its pattern with no
error, its length equals the flow's figure and is at most 350, every SE pin
follows ``scan_en``, the chain lengths of each netlist add up to its scan
flops, and the netlist holds no flop without scan. The top must also pass
the port map check of section 2.2.

2.2 Levels and the top's port map
---------------------------------

The netlists are written with OpenROAD (``scripts/scan/write_netlist.tcl``)
from ``build/flow/<level>/placed.odb``, or from ``final.odb`` with
``--stage final``, unless the flow has written a netlist of that stage that
is at least as new. The chain lengths are taken from the flow's
``scan_chains.txt`` of each level, which is written when the chains are
stitched at placement. The levels are given in the following table.

==============  ======  ======================================================
Level           Chains  Netlists
==============  ======  ======================================================
``ppe_tile``    16      the tile
``ppe_solver``  12      the solver
``ppe_top``     88      the top, with a chain model of each partition
                        instance, or with the partition netlists
                        (``--full``)
==============  ======  ======================================================

The scan port map of the top is read from its database and is not written
into the script. ``scripts/scan/scan_map.tcl`` traces each ``scan_in`` and
``scan_out`` bit through port buffers and inverters to the first other cell.
That cell is either a scan flop of the top or a pin of a partition instance,
which is any instance whose master has ``scan_in`` pins. Every bit must
enter and leave the same chain, that is one of the top's own or the same bit
of one partition instance, and the map must equal the table of the interface
specification, section 7. The expected length of a partition chain is the
length of the same chain in the report of the partition's own level.

A chain model has the partition's ports as in its netlist and, on each chain,
a shift register of the length in the partition's report that shifts while
``scan_en`` is high. The run with models checks the top's own chains and
every scan path between the top's ports and the partition pins in under a
minute. With ``--full`` each partition netlist is placed under every
instance of its master, so that every chain is flushed across the hierarchy
from ``scan_in[i]`` to ``scan_out[i]``. That run takes about 15 minutes and
belongs to ``make signoff``.

2.3 Running
-----------

A level is checked with ``scripts/scan/scan.sh <level>``, for example
``scripts/scan/scan.sh ppe_top --full``. Any other flat netlist is checked
with ``scripts/scan/scan.sh --module NAME --netlist FILE --report FILE``,
where the report lists ``chain <index> length <flops>`` lines. The options
are given in the following table.

==================  ==============================================================
Option              Effect
==================  ==============================================================
``--stage final``   databases and netlists of the finished levels
``--flow DIR``      databases and reports from another flow folder
``--solver-flow``   the solver's database and report from its own folder, for
``DIR``             a revision that shares the base revision's solver; ``make
                    REVISION=final check-scan-final`` gives ``--flow
                    build/final/flow --solver-flow build/flow``, and the final
                    top's ECO stage carries the base top's chain report over
                    with its database
``--spec FILE``     port map table from another copy of the interface specification
``--out DIR``       logs and netlists in ``DIR`` instead of
                    ``build/checks/scan/<level>[_final][_full]/``
==================  ==============================================================

``SCAN_TIMEOUT`` sets the time limit of the simulation (900 s, and 3,600 s
with ``--full``).

2.4 Limits
----------

The run has no delays, so it shows the connection of the chains and not
their timing, which sign-off checks in the ``shift`` mode. No capture cycle
is simulated. Only the length of a chain is compared with the flow's report,
not the order of its flops. A flop shared by two chains gives pattern
errors, because every chain carries its own pattern, and a flop left off
the chains shows in the count. The force on the clock gate enables needs a
flat netlist, as OpenROAD writes it. The top run takes the partition
netlists and reports from their own level, as they were placed, which must
match the abstracts that the top was placed with. The port map follows
buffers and inverters only, so a scan path through any other cell at the top
is reported as a map problem.

2.5 Results
-----------

The levels were checked on copies of the placed databases and chain reports
of ``build/flow`` in ``build/covscan/flow``, taken while the partitions were
being placed again. The top's database in that copy was placed with 84
chains, eight of them its own, before the port map was changed to 88 chains.
Each command in the following table is given after ``scripts/scan/scan.sh``
and was run with ``--flow build/covscan/flow``.

======================================  ===============================  ==========================================
Command                                 Chains                           Result
======================================  ===============================  ==========================================
``ppe_tile``                            16 of 324 flops, none            PASS, 5,184 of 5,184 scan flops on the
                                        inverting                        chains, 5,186 SE pins follow ``scan_en``,
                                                                         144 s
``ppe_solver``                          11 of 235 flops, inverting, and  PASS, 2,813 of 2,813 scan flops on the
                                        1 of 228                         chains, 2,814 SE pins follow ``scan_en``
``ppe_top``                             84, every pattern returned       FAIL, map of 84 bits against the
                                        with no error, 8 own chains of   specification's 88 (80 problems), own
                                        425 and 426 flops                chains above 350, 3,407 of 3,407 top
                                                                         flops on the chains, 3,426 SE pins
                                                                         follow, 39 s
``ppe_top --spec FILE``, with a copy    as above                         FAIL on the own chains above 350 only,
of the specification at 84 chains                                        map as in the copy, 37 s
``ppe_top --full``                      84 across the hierarchy, every   FAIL on the map and the own chains as
                                        pattern returned with no error,  above, every flop of the top and of the
                                        lengths as in each level's       five partition instances on the chains
                                        report                           (5,184 in each tile, 2,813 in the
                                                                         solver), 26,984 SE pins follow, 792 s
``ppe_top --stage final``                                                FAIL, no ``final.odb`` yet
======================================  ===============================  ==========================================

The full run shows that each top-level chain is exactly as long as the
partition chain behind it, so no flop sits on a scan path at the top
(design review, finding R10).

After the top was placed again with 88 chains (ppe_top-place-4),
``scripts/scan/scan.sh ppe_top`` passed: the map agrees with section 7 of
the interface specification, the twelve own chains hold 283 and 284
flops, every pattern returns with no error, all 3,407 top flops are on the
chains and 3,426 SE pins follow ``scan_en``. ``scripts/scan/scan.sh ppe_top
--full`` on the same databases passed too: all 88 chains flush across the
hierarchy, with every flop of the top and of the five partition instances
on a chain.

On the finished netlists, ``scripts/scan/scan.sh ppe_top --full --stage
final`` passed on the base revision (ppe_top-eco-2) and, with ``make
REVISION=final check-scan-final``, on the final revision
(ppe_top-final-eco-3 and ppe_top-final-eco-4): all 88 chains flush, the
final tiles' chains hold 5,323 scan flops each, and 27,610 SE pins follow
``scan_en``.

The failing cases are kept in ``tests/cases/scan``. The flat netlists hold
five scan flops on one chain and three on a second chain behind a clock
gate, with an inverter inside the second chain, and are checked with
``scripts/scan/scan.sh --module scan_demo --netlist tests/cases/scan/<file>
--report tests/cases/scan/scan_chains.txt``. The results are given in the
following table.

==========================  =================================  ====================================
File                        Content                            Result
==========================  =================================  ====================================
``scan_demo.v``             as described                       PASS, lengths 5 and 3, inversion 1
                                                               and 0, 9 SE pins
``scan_demo_skip.v``        second chain skips a flop          FAIL, length 2 against 3, 7 of 8
                                                               flops on chains
``scan_demo_gate.v``        gate SE tied low                   FAIL, second chain unknown after
                                                               the flush
``scan_demo_lag.v``         SE of the second chain from a      FAIL, 3 SE pins lagging, 1 flop
                            flop                               without scan
``interface_swapped.rst``   port map with ``u_tile0`` and      FAIL, 76 bits reach another owner
                            ``u_tile1`` exchanged, given to    or bit than the table gives
                            ``ppe_top --spec``
==========================  =================================  ====================================

A run without OpenROAD in the path, a run of a level with no database and a
run with ``SCAN_TIMEOUT=5`` each ended in FAIL.

3. Flat timing
==============

3.1 Operation
-------------

``scripts/flat/flat_timing.sh`` times the top with the netlists of all five
partition instances in place of their timing views, so that every path that
crosses a partition pin is timed from register to register with the
parasitics of both levels. It reads the sign-off output folder of each level
(``build/signoff/<level>`` unless given), which holds ``layout/final.v`` and
``parasitics/<corner>.spef``. Each mode (``func`` and ``shift``) is timed at
each corner (``SS``, ``FF`` and ``TT``) in an OpenSTA session of its own, two
sessions at a time, with 4 threads each. A session reads the following
inputs.

==================  ==================================================================
Input               Content
==================  ==================================================================
Liberty             the kit's NLDM libraries (AO, INVBUF, OA, SEQ and SIMPLE) of RVT,
                    LVT and SLVT at the corner, and the views of ``fakeram_256x64``,
                    ``fakeregfile_128x64`` and ``fakeram7_64x256``
Netlists            ``final.v`` of the tile, the solver and the top, linked as
                    ``ppe_top``
Parasitics          the top's SPEF, each partition's SPEF under its instance path,
                    and the joined nets of section 3.2
Constraints         the constraints that the top's sign-off applied in the same mode
                    and corner, ``timing/<mode>/<corner>/effective.sdc`` of the
                    top's folder, read in ns as the sign-off writes them, with
                    clocks propagated, and the 10% derate of the partitions'
                    SRAMs, which only the partitions' own files set
==================  ==================================================================

The top's constraints count its port delays from the register nearest the
mean clock arrival (``at_mean_arrival``, which the sign-off command
provides for SDC files). Read in the flat design, the mode files would choose that register again among
every register of the five partitions too, 25,732 clock pins against the
top's own 3,407, and so time the top's ports against another reference than
the top's sign-off does. On the final top of ppe_top-final-eco-2 at
``SS``, the flat design's choice was ``u_tile1/u_error_lane/error_bin[42]``
at 597.6 ps, 43.3 ps after the top's sign-off's
``u_ring_stop/u_profile_buffer/words[0][414]`` at 554.3 ps. The
session therefore reads the constraints as the top's sign-off applied them,
with the reference register that it chose, and prints that register.

Both modes hold ``scan_en`` by case analysis, and in ``shift`` the
value 1 reaches the ``SE`` pin of every clock gate (``ICGx1_ASAP7_75t_R``).
OpenSTA then takes the gate's arc condition ``ENA | SE`` as true and drops
the unconditional ``CLK`` to ``GCLK`` arc, which is the only arc of the cell
with a rising output. Every register behind the gate is then left without a
clock and goes untimed. The script therefore sets ``SE`` to 0 at the gates
alone, straight after each ``set_case_analysis`` of the constraints. The
gate passes the clock as it does with ``SE`` at 1, its ``ENA`` check is
timed in addition, and every scan flop keeps ``scan_en`` at 1. The session
prints the number of gates opened in this way.

A session fails on each condition of the following table. Any line of a
tool that is not one of the script's own verdicts or figures also fails the
run, as does a session that ends early, so a SPEF that names an object the
netlist does not hold fails through the timer's warning.

==============  ==================================================================
Check           Fails when
==============  ==================================================================
annotation      a driver with a load has no parasitics, or a load is outside
                its driver's network
setup, hold     the worst slack of the mode and corner is negative, or no path
                is timed
skew            a group of clock pins in the following table is empty, or one
                of its pins is not reached by the clock or is held constant
==============  ==================================================================

Each session also prints the five worst paths of each check, the worst path
through the pins of each partition instance, and the latest clock arrival
(minimum, mean and maximum) at each of the groups below. The skew between
the group means is reported with no limit, because the slack of the paths
between the groups is what is judged. Full path reports are written to
``setup.rpt`` and ``hold.rpt`` in the session's folder.

=================  ==================================================
Group              Clock pins
=================  ==================================================
``top``            the top's own flops
``block buffers``  ``clk`` of the two ``fakeram7_64x256`` instances
``u_tile0`` ...    the flops inside each partition instance
=================  ==================================================

3.2 Nets at partition pins
--------------------------

OpenSTA keeps a net that crosses a partition pin as two parasitic networks,
one read from each level's SPEF, and times each driver with its own side
only. On the placed top the net from ``place6851`` to the block bus input
buffer of ``u_tile0`` then lost 1.42 fF of wire and the buffer's pin, so
its load fell from 32.9 fF to 31.0 fF and the slew at the buffer was taken
as 87 ps instead of 138 ps. ``scripts/flat/join_spef.tcl`` therefore writes
``boundary.spef``, in which each such net is one network named after its
driver's side, with the partition pin as an inner node. It is read after the
levels' own files and replaces both sides. Coupling capacitance of these
nets is grounded, as OpenSTA does by default. The script also copies each
SPEF for the timer. A flat layout whose names hold a slash comes with ``|``
as the divider, and the copy escapes each slash, because the linked netlist
has real hierarchy. Units and name maps are taken from each file.

3.3 Running
-----------

The check is run with ``scripts/flat/flat_timing.sh``, or with ``scripts/flat/
flat_timing.sh TILE SOLVER TOP`` for other sign-off folders, given in that
order. Logs, the joined SPEF and the reports are written to
``build/checks/flat/``. The options are given in the following table.

=======================  ======================================================
Option                   Effect
=======================  ======================================================
``--ideal``              clocks left ideal for databases without a clock tree,
                         and no skew measured
``--modes LIST``         modes to time (``"func shift"``)
``--corners LIST``       corners to time (``"SS FF TT"``)
``--out DIR``            output folder
=======================  ======================================================

``FLAT_TIMEOUT`` sets the time limit of each step (3,600 s).

3.4 Limits
----------

Port budgets are those of the top's sign-off run in the given folder, so
the check needs that run's timing folders, and a top that changed after
its sign-off is timed against the old run's reference register. A net at
a partition pin with more than one driver stops the join. The check gives
no limit for skew.

Clock gates are found by the cell name ``ICG*``. Only a gate whose ``SE``
is held at 1 is opened, so a gate whose ``ENA`` is held at 1 still loses
its registers and fails the skew check. The ``ENA`` check of an opened gate
is timed in ``shift`` although the gate is held open in that mode.

3.5 Results
-----------

The check was last run on the sign-off folders of both revisions with the
constraints of the top's sign-off, at commit ``d7cf58d``: the base
revision's (tile ppe_tile-route-7, solver ppe_solver-route-6, top
ppe_top-eco-2; six sessions in 12.5 minutes) and the final revision's
(final tile ppe_tile-final-eco-1, the same solver, final top
ppe_top-final-eco-4). The results are given in the following table (ps);
every clock pin of every group is reached in every session.

========  =====  ======  ===================  ===================  ======================================
Revision  Mode   Corner  Setup WNS            Hold WNS, TNS        Worst hold path
========  =====  ======  ===================  ===================  ======================================
base      func   SS      0.4                  20.7
base      shift  SS      4,052.0              20.7
base      func   FF      136.8                -0.4, -0.4           ``u_tile3/u_fft_datapath/load_odd[57]``
                                              (2 endpoints)        into ``u_tile3/u_fft_bank0/u_regfile``
base      shift  FF      4,186.8              -0.4, -0.4           as ``func`` at ``FF``
                                              (2 endpoints)
base      func   TT      89.1                 13.9
base      shift  TT      4,139.1              13.9
final     func   SS      0.9                  20.2
final     shift  SS      4,056.0              20.2
final     func   FF      139.9                4.7                  ``u_tile3/u_fft_datapath/u_column_``
                                                                   ``packer/write_address[4]`` into
                                                                   ``u_tile3/u_column_bank1/u_ram``
final     shift  FF      4,189.9              4.7                  as ``func`` at ``FF``
final     func   TT      94.0                 13.2
final     shift  TT      4,144.0              13.2
========  =====  ======  ===================  ===================  ======================================

In the base revision, hold misses by 0.4 ps at ``FF`` in both modes on
two endpoints, ``u_tile3`` and ``u_tile0``, from
``u_fft_datapath/load_odd[57]`` into the write data of the FFT bank's
register file. The tile's own sign-off reads +2.7 ps on the same path.
In the tile alone, the capture clock reaches the register file 84.9 ps
after the launch clock reaches the flop; in the flat design, 106.7 ps
after, less 18.8 ps of reconvergence credit, so 3.0 ps more. Both clock
branches leave the tile's ``clk`` pin, which the top drives from a
buffer in the south band, for ``u_tile3`` its partition skew buffer
``eco_part_skew_u_tile3_1`` (a ``BUFx4``), for ``u_tile0`` the trunk's
``trunk_west3``: in ``u_tile3`` the wire from that buffer to the tile's
first clock buffers takes 25.8 ps (early) and 26.2 ps (late) at a slew
of 85 ps to 90 ps (23.5 ps and 24.0 ps in ``u_tile0``), and is not
common to the two branches, so the 5% derates count on it each way,
where the tile alone sees a short net from its port. With the
constraints of the mode file alone, setup had missed by 18.9 ps at
``SS`` on ``cfg_in_tvalid`` (section 3.1); with those of the top's
sign-off it passes by 0.4 ps.

On the final top of ppe_top-final-eco-3, hold had missed by 10.3 ps at
``FF`` on 15 endpoints, the top's scan inputs into the first flop of a
chain in ``u_tile3`` and ``u_tile0``, which the top's own timing read at
+12.5 ps and +12.8 ps through the tile's Liberty view. Flat timing read
hold 21.6 ps to 23.7 ps lower than the top on the scan inputs of
``u_tile0``, ``u_tile2`` and ``u_tile3``, and 4.9 ps lower on
``u_tile1``: the view gives each input a scalar hold arc made with the
tile's own clock port, about 110 ps at ``FF``, while the flat design sees
the slew and the wire with which the top drives each tile's ``clk``. The
final top's ECO therefore holds the checks at the tiles' clock pins to
25 ps more hold uncertainty (floorplan document, section 9.1). In
ppe_top-final-eco-4 the same scan inputs read +10.7 ps to +13.5 ps flat,
and the worst hold of the final revision, +4.7 ps at ``FF``, lies inside
``u_tile3``; the worst setup, +0.9 ps at ``SS``, inside ``u_tile0``, where
the final tile alone reads +0.9 ps. The final revision's six sessions
took 10 min 48 s.

The first run of the check, on the sign-off folders at commit
``8cc855b``, before the closure of every level, ended in FLAT FAIL with
the results of the following table (ps).

=====  ======  ==========================  ======================  ======================================
Mode   Corner  Setup WNS, TNS              Hold WNS, TNS           Worst path
=====  ======  ==========================  ======================  ======================================
func   SS      -878.7, -35,447.7           -9.8, -9.8              setup, ``u_replay`` to the block bus
               (474 endpoints)             (1 endpoint)            of ``u_tile3``
shift  SS      4,018.8, 0                  -9.8, -9.8              hold, ``scan_in[2]`` to
                                           (1 endpoint)            ``u_sequencer``
func   FF      -475.0, -2,516.4            -26.5, -388.9           hold, ``scan_in[14]`` to the first
               (18 endpoints)              (42 endpoints)          flop of its chain in ``u_tile0``
shift  FF      4,192.2, 0                  -26.5, -388.9           as ``func`` at ``FF``
                                           (42 endpoints)
=====  ======  ==========================  ======================  ======================================

Every clock pin of every group is reached in both modes. Before ``SE`` was
set to 0 at the gates, ``shift`` lost the registers behind every gate, as
given in the following table. A separate session at ``shift`` and ``FF``,
which ran ``check_setup -unconstrained_endpoints`` after the script's steps,
found 35,809 unconstrained endpoints before the change and none after it.

=====================  ===============  ===============  ==================  ====================
Run (``shift``)        Top              Each tile        Solver              Hold at ``FF``
=====================  ===============  ===============  ==================  ====================
``SE`` at 1            1,455 of 3,407   695 of 4,876     276 of 2,819        -36.8, -1,461.9
                                                                             (206 endpoints)
``SE`` set to 0        3,407 of 3,407   4,876 of 4,876   2,819 of 2,819      -26.5, -388.9
                                                                             (42 endpoints)
=====================  ===============  ===============  ==================  ====================

With the gates passing the clock, the mean clock arrival that the mode file
measures moves from 362.0 ps to 370.9 ps at ``FF``, and the port delays of
``shift`` now count from the same register as those of ``func``, so both
modes give the same hold figures. Of the 42 hold misses at ``FF``, 26 run
from ``scan_in`` to the first flop of a chain in ``u_tile0`` (16) or
``u_tile1`` (10). The flops of these two tiles are clocked at 407 ps to
455 ps, against 348.8 ps at the reference register in ``u_solver``, because
their ``clk`` pins hang at the end of the top's west trunk (267 ps and
278 ps) and every tile adds 137 ps to 180 ps of its own tree. The same
chains in ``u_tile2`` and ``u_tile3`` pass. The others are the top's own
scan inputs and flops, the tap input register and three ``cfg_out_tdata``
bits, each within 16.5 ps.

4. Targets of a finished level
==============================

4.1 Operation
-------------

``scripts/targets/targets.sh`` holds a finished level's database to the
targets that the sign-off command does not measure. It runs
``scripts/targets/targets.tcl`` in OpenROAD on ``build/flow/<level>/final.odb``
and takes the numbers from ``flow/<level>/targets.tcl``. The checks are
given in the following table.

================  ====================================================================  ========================
Check             Rule                                                                  Numbers
================  ====================================================================  ========================
``utilization``   Standard cells with buffers, clock tree, taps and ties, without fill  ``target_utilization``,
                  or decap, over the core less the macro footprints within it (design   or, for a partition,
                  review, finding R12). A partition holds its routed utilization to     ``target_routed_``
                  the entry of its revision (``--revision``, base by default): the      ``utilization``
                  tile 47 to 53% with the base netlist and at most 54% with the final
                  one, the solver at most 52%. The route-6 tile (45.9%) fails it.
``slvt-share``    SLVT cells over the placed cells, which leave out taps, fill and      at most 32%
                  decap.
``channels``      Between two partitions, the channel to the nearest partition to the   ``target_channel``,
                  east and to the north. Between any other macros, the channel is       ``target_keepout``
                  closed below two keep-outs, so that no row fits, or at least 10 um
                  wide.
``pin-sides``     Every signal pin lies on the edge of the first rule that matches it.  ``target_pin_sides``
``scan-chains``   Each chain is traced from ``scan_in[i]`` through SI and QN, and       ``target_chains``,
                  through buffers and inverters, to ``scan_out[i]``. Every scan flop    ``target_chain_limit``
                  is on exactly one chain and no flop is without scan. A chain that
                  enters a partition pin belongs to the partition.
``tap-latency``   Each ``tap_out`` bit is traced back through D and QN of registers,    3 registers
                  buffers and inverters, and must reach the ``tap_in`` bit of the same
                  name over exactly 3 registers and an even number of inversions.
================  ====================================================================  ========================

The tap latency is traced only where the level has ``tap_out`` ports, which
is the top. A channel between macros that is neither closed nor 10 um wide
leaves a strip of rows that the macros' pins crowd. The 10 um is the
smallest channel that the floorplan plans between partitions. The run fails on a missing database or
numbers file, a missing number and any line that is not a verdict, a figure
or an OpenROAD note.

4.2 Running
-----------

A level is checked with ``scripts/targets/targets.sh <level>``. ``--odb
FILE`` takes another database, for example ``build/flow/ppe_tile/placed.odb``,
``--rules FILE`` another numbers file, and ``--out DIR`` moves the log from
``build/checks/targets/<level>/``. ``TARGETS_TIMEOUT`` sets the time limit
(900 s).

4.3 Limits
----------

The check measures the database and not the flow's settings, which the
placement check holds in CI. Routing layers, placement legality, keep-outs
of the placed cells and macro orientation are left to that check and to
the sign-off command. The tap trace is structural, so it shows the register
count and the bit order, and the testbench shows the latency in simulation.
Chain lengths are traced in the database and are not compared with the
flow's chain report.

4.4 Results
-----------

No level has a final database yet, so the check was run on the placed
databases with ``--odb build/flow/<level>/placed.odb``. The results are
given in the following table.

==============  ===========  ==========  =================================  ==========  ===============  ===========
Level           Utilization  SLVT share  Channels (um)                      Pins        Chains           Tap
==============  ===========  ==========  =================================  ==========  ===============  ===========
``ppe_tile``    43.5%        25.7%       2.02 (stacked banks), 45.39 to     434         16 of 324        no port
                                         107.55
``ppe_solver``  43.3%        18.9%       60.27, 60.33                       238         12 of 234 and    no port
                                                                                        235
``ppe_top``     6.2%         18.5%       partitions 10.97 to 11.02, block   675         12 of 283 and    178 bits,
                                         buffers 13.98, others 26.30 and                284              3 registers
                                         136.14
==============  ===========  ==========  =================================  ==========  ===============  ===========

Every level passed. The utilization of the placed databases has no clock
tree and no hold buffers yet, so it lies below the routed figure. A run of
``ppe_top`` on its default database ended in FAIL, because no
``final.odb`` exists yet.

5. Cases
========

Both scripts are run on small cases of their own by
``scripts/targets/selftest.sh``, which takes about a minute and writes to
``build/checks/selftest/``. A base case of each check must pass, and each
other case is the base with one edit, a sed script in
``tests/cases/checks/<check>/`` whose header names the edited file and the
line that the check must print. The flat base has a top with one flop at
each end of a chain through the four tile instances and the solver, each
partition holding an input buffer and a flop, and a block buffer on the
clock. Its tile SPEF uses plain names, the solver's a name map in pF and
ohm, and the top's the ``|`` divider with a slash in a name. The targets
base is a 100 um by 40 um level in DEF with five scan flops on two chains,
three of them forwarding ``tap_in_first``, two register files 2 um apart and
two partition blocks 11 um apart. The netlist base is a pair of one-flop
netlists that differ only in their source paths and the writer's version
line; ``scripts/views/same_netlist.py`` holds the final top's ECO stage to
the base top's synthesized netlist (floorplan document, section 9.1). The
places base is the list of the base top's five partitions as
``scripts/views/partition_places.tcl`` writes it from the finished
database of ppe_top-eco-2, twice; ``scripts/views/same_places.py``
compares the final top's list with the base top's (``make REVISION=final
check-places``), which the sign-off's frozen check leaves out. The
netlist and places rows were run by ``scripts/targets/selftest.sh`` of
the revision that each came with; the others are from the run that the
rows first came with. The results are given in the following table.

=========  =======================  ==========================================  ==========================================
Check      Case                     Edit                                        Result
=========  =======================  ==========================================  ==========================================
flat       ``base``                                                             PASS, setup 329.8 ps, hold 9.2 ps
flat       ``setup``                40 ps clock                                 FAIL, setup WNS -630.1 ps
flat       ``hold``                 400 ps hold uncertainty                     FAIL, hold WNS -382.8 ps
flat       ``annotation``           top's input net left out of the SPEF        FAIL, annotation, ``data_in``
flat       ``spef_names``           tile SPEF names an unknown instance         FAIL, unparsed line (Warning 1648)
flat       ``spef_syntax``          unknown line in a partition port net        FAIL, join-spef, unparsed line
flat       ``parasitics_missing``   solver SPEF removed                         FAIL, no parasitics
flat       ``constraints_empty``    top's sign-off constraints emptied          FAIL, input, defines no clock
targets    ``base``                                                             PASS
targets    ``utilization``          rows over 3 um by 1 um                      FAIL, utilization 56.2%
targets    ``slvt_share``           two more flops on SLVT                      FAIL, slvt-share 42.9%
targets    ``macro_channel``        register files 5 um apart                   FAIL, channels
targets    ``partition_channel``    partitions 15 um apart                      FAIL, channels
targets    ``pin_side``             ``tap_out_first`` on the north edge         FAIL, pin-sides
targets    ``chain_length``         fourth flop on a chain held to three        FAIL, scan-chains, chain 1 holds 4 flops
targets    ``tap_latency``          tap output taken after the second register  FAIL, tap-latency, 2 registers
targets    ``rules_missing``        ``target_chain_limit`` removed              FAIL, input
targets    ``database_missing``     DEF removed                                 FAIL, no database
netlist    ``base``                 source paths and writer version differ      PASS, 12 lines equal
netlist    ``gate_changed``         an inverter made a buffer                   FAIL, differ at line 10
netlist    ``line_added``           one more wire                               FAIL, differ at line 12
netlist    ``missing``              the other netlist removed                   FAIL, cannot read
places     ``base``                 the same list twice                         PASS, 5 partitions
places     ``moved``                ``u_tile2`` 48 nm east                      FAIL, moved from 310176 74208 to 310224 74208
places     ``flipped``              ``u_solver`` in MY                          FAIL, turned from R0 to MY
places     ``dropped``              ``u_tile3`` left out                        FAIL, missing
places     ``missing``              the other list removed                      FAIL, cannot read
places     ``garbled``              a line without its y                        FAIL, line 2 is not 'name master x y orient status'
=========  =======================  ==========================================  ==========================================

6. Final-revision bench runs
============================

6.1 Runs
--------

The final revision is tested by the top-level testbench with the patch
``eco/final/tb.patch``, which make applies to the copy in
``build/final/flow/source`` together with the RTL patch. The patch leaves
the base runs as they are and adds the two runs of the following table.
The final configurations hold the sign-off command's limit of twelve
runs: the ten base runs other than ``loading`` and ``iterations``, which
serve the solver that only the base revision signs off, and these two. It also sets ``TILE_INFO`` bit 12 in the expectation of the
tile unit testbench.

=================  ================================================================  ==============================
Run (``+test=``)   Content                                                           Specification
=================  ================================================================  ==============================
``fibres``         ``TILE_INFO`` bit 12 and the table reset values, a link of two    sections 8.1 to 8.3
                   fiber types estimated with the tables programmed, a later reset
                   of 8 cycles during the FFT phase of the next estimate, every
                   table read back at its reset value, and the same blocks
                   estimated again with the base profile as the result
``table_write``    every table register written and read back while idle (weights    interface specification,
                   above 0x400 read as 0x400), each entry written alone, unmapped    sections 4.1 and 4.3;
                   offsets 0x03 to 0x07 and 0x18 to 0x1F, six table writes while     specification, section 8.4
                   every tile runs local step 3 of the first block of a two-block
                   estimate, and three writes early in step 0 of the first block
                   of a second two-block estimate
=================  ================================================================  ==============================

In ``table_write`` the writes are queued once ``TILE_STATUS`` of tile 0
shows the case's step, and a read of ``TILE_STATUS`` of every tile behind
them must still show that step. Reads and writes are executed in packet
order, so the writes are known to have met the running step and no step
start. In the step 3 estimate the expected profile takes the entries of
steps 5 and 7 in the first block and the entries of steps 1 and 3 in the
second. In the step 0 estimate the status read behind the writes must
answer within 90 cycles of the block's last beat, before step 0 would
start issuing, so that a step 0 that took its entries at its first issue
and not at the block start gives another profile.

6.2 Vectors
-----------

The cases in ``tests/cases/top_final/`` are written by
``python3 tests/gen_final_cases.py`` from the reference model in about
4 s. They use the files of ``tests/cases/top/`` and two more:
``tables.hex`` holds the 64 table registers written before the estimate
(each tile's ``DISP_OFFSET0`` to 7, then ``NL_WEIGHT0`` to 7), and
``writes.hex`` holds the step during which the writes must land, their
number, and an address and a value for each. The link has a second fiber
from step 12 on, inside tile 1, with 1.5 times the dispersion (196,608
against 131,072 a step) and 0.6 times the nonlinear coefficient of the
first. ``DISP_COEFF`` is 131,072 on every tile, and the tables are those
of ``link.step_tables``. The cases are listed in the following table.

====================  ======  ===================  ========================  =====================================
Case                  Blocks  Nonlinear steps      Largest profile entries   Tables
====================  ======  ===================  ========================  =====================================
``mixed_link``        2       3, 14, 26 at gain 8  3, 14, 26                 programmed for the link
``mixed_base``        2       as ``mixed_link``    3, 15, 31                 at reset
``table_write``       2       5, 18, 29 at gain 8  5, 18, 29                 programmed, then the writes of the
                                                                             first table below
``first_step_write``  2       as ``table_write``   as ``table_write``        programmed, then the writes of the
                                                                             second table below
====================  ======  ===================  ========================  =====================================

The writes of ``table_write`` are given in the following table.

======  ================  ==========  =========================================
Tile    Register          Value       Taken
======  ================  ==========  =========================================
2       ``NL_WEIGHT3``    0x100       second block (step 3 is running)
2       ``NL_WEIGHT5``    0x7FF       first block, as 0x400
2       ``DISP_OFFSET5``  0x00300000  first block
1       ``DISP_OFFSET3``  0x00100000  second block (step 3 is running)
1       ``NL_WEIGHT1``    0x200       second block (step 1 has ended)
3       ``NL_WEIGHT7``    0x80        first block
======  ================  ==========  =========================================

The writes of ``first_step_write``, which land during step 0, are given in
the following table.

======  ================  ==========  =========================================
Tile    Register          Value       Taken
======  ================  ==========  =========================================
1       ``DISP_OFFSET0``  0x00280000  second block (step 0 is running)
2       ``NL_WEIGHT0``    0x180       second block (step 0 is running)
0       ``NL_WEIGHT2``    0x240       first block
======  ================  ==========  =========================================

The generator stops with an error unless the programmed link puts its
largest entries at the nonlinear steps, the tables at reset do not, and
every other reading of the write timing gives another profile. The other
readings are each single write moved to the other block, every write
taken at once, every write taken at the next block, and no write taken.
The profile comparison in the testbench is bit for bit, so each of these
readings fails the run.

6.3 Results
-----------

The runs made so far are listed in the following table. Each sign-off
run is ``signoff run signoff/<name>.toml --only <checks>`` with a folder of
its own, on the copy made by ``make REVISION=final
build/final/flow/source/stamps/copy.done``. The fault rows are scratch
copies of the final RTL outside the repository.

=========================================  ============================================================
Run                                        Result
=========================================  ============================================================
``ppe_tile_final``, lock, design, bench    PARTIAL, the three checks pass, 12 runs in 12.8 s of
                                           simulation, ``tile_block_cycles`` 35,747, 45 s
``ppe_top_final``, lock, design, bench     PARTIAL, the three checks pass, 43 s
``ppe_tile_final``, coverage, mutants      PARTIAL, coverage 100% of 843 lines and 100% of 320
                                           branches, mutants 29 of 30 and 17 of 20, with ``-j 3``
                                           in 7 min 50 s
Base testbench on the final RTL            every one of the ten runs passes, unpatched
Tile unit testbench with the patch         PASS on the cases ``basic`` and ``fullscale``, 35,713
                                           cycles a block
Final testbench on the base RTL            ``fibres`` and ``table_write`` fail (``TILE_INFO`` bit 12,
                                           table offsets unmapped)
Fault, tables copied at the block start    ``table_write`` fails on the profile, ``fibres`` passes
Fault, weights not reset                   ``fibres`` fails on the weights read after the reset,
                                           ``table_write`` passes
Random starts, seeds 2 to 7                ``fibres`` and ``table_write`` pass
=========================================  ============================================================

The four mutant survivors are the error lane's ``column_word[8]`` stuck
at 1, whose held value is never read, and three in
``ppe_tile_fft_datapath.sv``: the FFT unit's ``busy`` held high, which only
keeps its clock gate open, the half unit's rotation condition held high,
and a write condition of the even bank held high. The last two were not
analyzed.

6.4 Limits
----------

A table write that meets the start of its step, where the order is free,
is not tested. The tables are judged through the profile and the read-back
values, so a fault is found only where it changes a column. The reset
during the estimate is a later reset in the FFT phase alone. The frozen
check and the gate-level simulation on the final netlists ran in the
sign-off of the final tile (ppe_tile-final-route-4) and of the final top
(ppe_top-final-eco-5), and passed there.
