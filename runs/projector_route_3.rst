Projector, third route: clk_noc reset stages
============================================

The second flow's global route (``projector_route_2.rst``) missed setup at SS by 384.0 ps on 39
endpoints after repair, all of them in ``clk_noc``. This run takes the same flow, with the RTL change
of Design review P6 and the detailed router stopped after its round 8, from synthesis to GDS and a
full sign-off run. The second flow's detailed route was stopped in its round 1 for this run. The layout was
built from the RTL and flow of commit 3450e34; the sign-off runs and the ECO trial used the
configuration of this record's commit, which differs only in the pending list and the ECO stage.

The failing path
----------------

A timing of the second flow's global-route database with placement parasitics at SS (OpenSTA, the
top's SDC) showed 7 failing ``clk_noc`` endpoints and none in ``clk_core``. The worst, -385.0 ps,
starts at the third stage of ``u_core_reset_noc_sync``, which sits beside the reset pins between the
lane columns, and runs through ten wire repeaters and the noc-side flush gate to
``u_input_fifo.u_read_pointer_sync`` at the west edge: 1,469 ps of data path, with single hops of up to
509 ps of slew, and the launch clock 143 ps later than the capture clock, since the two registers lie
at opposite ends of the ``clk_noc`` tree. The other six were the rest of that synchronizer and the
output landing gate in the east (-60.3 ps), from the same register.

Each ``clk_noc`` synchronizer now ends in two copies of its third stage, one beside the west users
(input stream, the input FIFO's write side) and one beside the east users (output stream, the output
FIFO's read side). Both sample the same second stage, so every user leaves reset on the same edge as
before, and the bench's 8,223-cycle pass is unchanged. Coverage (99.3% of lines, 98.3% of branches),
mutants (30 of 30 and 20 of 20) and the four-state check pass on the changed RTL.

Placement, tree and global route
--------------------------------

Same flow and settings as the second flow, 4 threads up to the global route.

=============================================  ==================================  ==================================
Figure                                         Second flow                         This run
=============================================  ==================================  ==================================
setup at SS after the tree's repair            -72.3 ps, 6 endpoints               +2.1 ps
hold buffers from the tree's repair            7,684                               8,360
``clk_core`` registers at SS (tree database)   603.8 to 796.8 ps, 29 levels        626.6 to 777.0 ps, 28 levels
``clk_noc`` registers at SS (tree database)    474.2 to 635.2 ps                   510.1 to 665.0 ps
global route overflow after the tree           831 edges                           854 edges (M2 432, M4 372, M6 43)
setup at SS after repair on the global route   -384.0 ps, 39 endpoints             +0.2 ps, none failing
=============================================  ==================================  ==================================

The global route's overflow is where it was: 818 of the edges before repair lie in the bus channel at
x = 320 to 360 um and in lane pin access beside it. ``scripts/clock_tree.sh`` gave the tree figures;
the slack figures are the flow's own log.

A global route with the lane's M6 obstruction removed from its abstract (a trial of M6 over the lanes
for the top's east-west wires, on the second flow's tree database) put 5 guides on M6 over the
lanes and ended with 1,297 edges of overflow: global routing still treats M6 over each lane as taken.
The likely cause, not confirmed, is that the lane's M6 supply straps span its whole width and the
router blocks a macro's extent on each layer where it has shapes. The trial changed nothing in the flow.

Detailed route, GDS and sign-off
--------------------------------

Twelve threads. Violations after each round, rounds of 9 to 16 minutes (against the second flow's
28,714, 11,239, 10,000, 4,838, 3,881, 3,530 and 3,240 after rounds 0 to 6):

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      26,311      3      3,329       6      2,525
1      9,156       4      2,750       7      2,469
2      7,910       5      2,660       8      2,420
=====  ==========  =====  ==========  =====  ==========

The router's final report: 936 end-of-line keep-outs, 856 shorts, 224 metal spacings, 217 end-of-line
spacings, 150 cut spacings, 29 cut shorts and 8 rechecks, on M2 (1,036), M4 (641) and M3 (403) most of
all. 1,598 lie in the bus channel at x = 340 to 360 um, 757 in the west region beside the slab array
(about x = 70 to 80 um, y = 148 to 152 um), 50 over lane 0 and 15 in the channel at x = 320 to 340 um.
46 of the 50 over lane 0 are one net (``net1771``) that global routing sent along M6 across the lane
at y = 58 um, where it shorts the lane's obstruction and supply straps. The picture
(``projector_routed_3.png``) marks each violation as a 2 um mark (magenta): the two clusters and the
row across lane 0.

The flow's final report times setup at SS at -57.26 ps (0.864 ns in all) and hold at -32.3 ps on its
worst reported path. Fill, the final report and the GDS merge took 13 minutes.

Sign-off
--------

The first full ``signoff run`` of this database ended in SIGNOFF FAIL, because four rows of the pending
list had nothing left to fail under them: the static drop, the RTL comparison with random initial
state (Design review P4), the levels check and the record check now pass. With the list brought up to
date, the full run was repeated (28 minutes on 10 threads) and ended in SIGNOFF OPEN: 23 checks passed
and six are open, with the same figures, which ``runs/signoff.csv`` records. The open items:

=====================  =====================================================================================
Check                  Result
=====================  =====================================================================================
slack                  setup -57.3 ps at SS (51 endpoints, 0.864 ns in all); hold -12.5 ps at SS (6), -14.8
                       ps at TT (113), -27.5 ps at FF (543 endpoints); both modes alike in hold
clocks                 clock slew at TT 104.3 ps against 60 ps on 31 of 8,166 pins; ``clk_core`` port
                       register skew at SS 65.0 ps against 50 ps (2 of 12 port registers)
electrical             slew over 0.32 ns on 126 pins at SS (worst 0.476 ns), 15 at TT, 11 at FF
routing                2,459 router violations (sign-off's count), 768 shorts; 4 of 32 items pass
drc                    353 markers on 12 rules in the sampled windows: 289 in the bus channel, 62 in the west
                       region, 2 on the net across lane 0, all where the router left violations
lvs                    36 shorts, one of them VDD to VSS
=====================  =====================================================================================

Passed on this database, among others: ir (VDD 0.96%, VSS 1.94% against 2%, worst inside lanes 1
and 0), rtl (with random initial state), equiv, crossings, gatesim, power (522.2 mW, 512.1 mW of it
in the macros, an estimate: the macro views are typical only), grid, placement, macros, corners,
parasitics, sdc, constrained, exceptions, levels, coverage and mutants. The drop figures are sign-off's
with the feed points of ``signoff/projector.sources.toml``; the first route had 7.47% on VSS.

Timing ECO trial
----------------

``make projector-eco`` (``flow/projector/eco.tcl``, 4 threads) read the routed database with the flow's
own extraction at both corners and repaired slew (39 buffers), setup at SS (55 resized cells; +0.45 ps
in its own estimate) and hold with a 5 ps margin (664 endpoints, 141 buffers). It legalized the 722 new
or changed cells with every other cell locked, took the wiring off the 778 nets that they touch and ran
the router for three rounds: 14,326, 3,559 and 3,017 violations. A first attempt that extracted the
wires in the ECO's own session made the router read over a million violations in the untouched wiring
(as in the lane's ECO) and was stopped.

Sign-off's timing checks alone on the ECO's database (``signoff run --only slack,electrical,clocks
-D variant=eco``, not a full run):

=====================  ==================================  ==================================
Figure                 Routed database                     After the ECO
=====================  ==================================  ==================================
setup at SS            -57.3 ps, 51 endpoints              -56.8 ps, 40 endpoints
hold, every corner     -27.5 ps at FF (543 endpoints)      met at every corner, both modes
slew at SS             126 pins, worst 0.476 ns            37 pins, worst 0.855 ns
capacitance            none over                           5 pins over (worst 41.9 fF of 23.0)
router violations      2,420                               3,017
=====================  ==================================  ==================================

The hold repair works on the routed wires. Setup did not gain: the worst path (the decoder's header
register to the slot table's plane match) ran through the router's detours again once its nets were
rerouted in the crowded channel, and the rerouted nets there added slew and capacitance misses and 597
more router violations. Three router rounds are too few on a database that carries the main route's
violations, since the first ECO round reopens their regions. The ECO's database is not the one that
sign-off reads (``variant = "base"`` in ``signoff/projector.toml``).
