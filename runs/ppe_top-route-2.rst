.. ===========================================================================
.. ppe_top-route-2.rst  Top with its own clock trunk, against plan views
.. ===========================================================================

ppe_top-route-2: top with its own clock trunk, against the plan views
=====================================================================

Run by ``make place-ppe_top THREADS=3``, ``make cts-ppe_top THREADS=6``
and ``make grt-ppe_top THREADS=8`` from an empty build folder, against the
partitions' plan views (LEF and Liberty for each corner, written from each
partition's database after its clock tree, ``make plan-LEVEL``). Picture
(the database after the clock tree): ppe_top-route-2.png.

Placement
---------

Worst setup slack +14.8 ps at SS with ideal clocks; trial global route
overflow 87; 25,108 placed cells; SLVT 17.9% of cells.

Clock tree
----------

The tree is built by ``flow/ppe_top/trunk.tcl`` (floorplan document,
section 8): 11 region taps (3,427 registers less those behind the 19 clock
gates: 91, 87, 92, 86, 91 and 87 in the two halves of the west margin, the
middle channel and the east margin; 792, 55, 57, 16 and 1 in the south
band), trees below the taps and gates by the tree builder, then a trunk of
7 spine nodes and 43 ladder and branch buffers. The tree builder's wire
repair had put 15 buffers on the clock port's net, which the trunk takes
out.

Forms of the trunk that were run and dropped, each in this run's clock
tree stage:

- A chain of its own from the root to every sink, with delay buffers at
  the root: the balance loop added delay to the latest sink as well and
  ran away to 1,400 ps of insertion and 1,500 delay buffers (each step's
  delay was learned from the first round, 12 ps assumed, 25 ps measured).
- A shared spine with delay buffers per branch: balanced to 611 to 635 ps
  at SS, but hold repair stopped at the resizer's default of 20% of the
  instances in buffers (RSZ-0060).
- Ladders balanced at SS alone: at FF the west margin's registers were
  clocked 51 ps after the mean (403.0 ps derated against a reference of
  315.9 ps), because the spine's delay is mostly wire and the ladders'
  all cells. The worst hold path was then a tap input,
  ``tap_in_valid`` to ``u_tap_west_stage``, at -89.6 ps.
- A target recomputed in every round swung between 545 and 588 ps at SS,
  since moving a branch changes the load on the steps of the others. The
  target is now taken in the first two rounds and held.

With the form that was kept, the mean register arrival of each sink lies
between 529.2 and 608.4 ps at SS and between 271.4 and 347.8 ps at FF
(target 545.2 and 318.3 ps); ``u_tile0``'s clock pin, whose branch needs
no delay, reads 646.9 and 411.1 ps with its view's own latency. The stage's
hold repair, allowed 40% of the instances in buffers
(``flow/ppe_top/clock_post.tcl``), found 2,104 endpoints below the 15 ps
margin and inserted 5,396 hold buffers. After it: setup -0.2 ps (10
endpoints at the write clock gate's enable of ``u_capture``, which the
gate's early clock costs), hold +15.0 ps.

Global route
------------

51 minutes: 30 passes left gcells over in the channel between the solver
and the third tile, the router then took the non-default rule off one
clock net (GRT-0273) and ran 30 more, and finished with 7 gcells over by
one track (M2, M5, M6 and M7). Slew repair after it (10% margin) took
about 1,000 nets every 3 to 7 minutes.

Trunk pitch
-----------

Three sessions of the clock tree stage alone (the stage's steps up to the
trunk and the SDC read again, no repair, THREADS 3 each, on this run's
placed database) compared the spine pitch. Spread of the mean register
arrivals of the trunk's register and gate sinks, and hold before repair:

=========  ================  ================  ================  ==========================
Pitch      SS (ps)           FF (ps)           Spine nodes       Hold endpoints below 0
=========  ================  ================  ================  ==========================
90 um      529.2 to 608.4    271.4 to 347.8    7                 1,201 (worst -119.9 ps)
60 um      575.3 to 610.0    291.5 to 329.3    10                1,238 (worst -86.6 ps)
45 um      635.9 to 687.0    326.2 to 355.1    14                1,125 (worst -86.4 ps)
=========  ================  ================  ================  ==========================

Shorter segments make the spine's delay more a matter of cells, like the
ladders', so the corners agree better. The trunk now uses 60 um. Most of
the hold endpoints left are scan shift paths inside the ring stop (562 at
60 um) and the tap inputs of ``u_tap_west_stage`` (178), which hold repair
buffers.

State at the end of the session
-------------------------------

The global route stage had finished its slew repair and its legalization
(228 s, largest move 151.1 um) and was in the incremental global route
after it when it was stopped, since the trunk had changed and the stage
could not end in the session's time; it left no database. The clock tree
stage was run again with the 60 um trunk (``make cts-ppe_top THREADS=8``,
commit ``077a164``): 10 spine nodes and 72 ladder and branch buffers,
hold repair found 2,003 endpoints below the margin and inserted 5,096
buffers, and the stage ended at setup -23.8 ps and hold +15.0 ps (with
the margin). The setup miss is the enable of ``u_capture``'s write clock
gate, whose clock pin arrives a gate and a tree earlier than the
registers that it gates, and which the stage's setup repair left at one
endpoint (RSZ-0062).

Global route with the 60 um trunk
---------------------------------

The stage was run once more on the clock tree database of ``077a164``
(``make grt-ppe_top THREADS=8 TOP_VIEWS=plan``, commit ``ddf7c9e``). The
router ran three rounds of 30 passes, each ended by taking the
non-default rule off one clock net (GRT-0273:
``clknet_0_u_ring_stop/u_profile_buffer/shift_clock``, then
``clknet_0_trunk_tap_10_net``), and finished after 71 minutes with 134
gcells over. The overflow after each fifth pass of the second and third
rounds was 86, 138, 103 and 134, so the rounds did not converge. Its slew
repair then reached 6,000 of about 22,000 drivers in 15 minutes, and the
stage was stopped. By then the same placement and tree were known to be
wrong in two ways that the flow's figures had hidden (ppe_top-route-3):
hold buffers of the tap inputs stood far outside their fence, and the
partitions' plan views differ from their hand-off views, so this database
was not taken further.
