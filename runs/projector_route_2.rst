Projector, second route: drain merges and channel caps
======================================================

The top's first detailed route (``projector_route_1.rst``) left 1,344 violations, 1,154 of them at the
east end of the bus channel, and its global route 5,049 edges of overflow there. These runs looked for
what fills the channel, changed the drain arbiter and the placement set-up where the counts showed
the cause (Design review, P3), and took the top to GDS again. Overflow is from global routing of the
placed database (ten rounds, before the tree) unless a stage is named. Crossing counts are nets with
pins on both sides of a vertical line, on the placed database.

What crosses the channel
------------------------

Over the lanes the top has only M7, which runs north-south, so every net between the west region,
the lanes and the east strip crosses each vertical line inside the 11.88 um channel. With a quarter of
M2 and M3 and a tenth of M4 to M7 held back, global routing has about 540 tracks across it. On the
placed database of the earlier flow (RTL of 24890cc, the flow of c95146b) 477 nets crossed x = 259 um
(the lane column gap) and 581 crossed x = 413.8 um (the lanes' east edge), and all 3,476 edges of
overflow lay east of x = 260 um. Followed back through repeaters to their drivers, the nets across
x = 259 um came from the drain arbiter (136: the west lanes' merged beat), the slab read pipeline (61,
voxels for lanes 2 and 3), the pass control (38), the slot table, shadow set, limiter and decoder
(114, towards the register file in the east strip) and the west lanes' status (44). At the east edge
both merged beats (two times 128 wires) and the register file's inputs left the channel side by side.

Placement experiments
---------------------

Each row is a synthesis, placement and global route of the placed database. Rows B to I ran against
lane views written from the lane's placed database (the LEF's pins and outline are those of the
final views). B to I have the drain change of P3; A has the earlier drain arbiter. "New margins" is a
tenth of M2 and M3 and a twentieth of M4 to M7 held back, against a quarter and a tenth before.

===  ===============================================================  =======  =======  ==================================
Run  Set-up                                                           x = 259  x = 414  Overflow (edges)
===  ===============================================================  =======  =======  ==================================
A    earlier RTL and flow                                             477      581      3,476; 852 with the new margins
B    west merge joins the east merge (P3)                             592      429      18,400; 6,173 with the new margins.
                                                                                        The east end is clear, but the
                                                                                        shadow set and the decoder spread
                                                                                        into the channel's west half
C    B at a placement density of 0.70                                 494      539      4,260
D    B with the register file fenced beside the decoder               \-       \-       global placement diverged
                                                                                        (GPL-0305)
E    B with the register file moved west after global placement       652      489      56,457; the pass control's 112
                                                                                        nets to it crossed instead
F    B, routability-driven global placement run to its end            993      1,199    178,115
G    B with the channel caps at 10% and the new margins               470      659      2,887; the caps pushed the east
                                                                                        merge into the strip, and 183
                                                                                        lane drain wires crossed x = 414
H    G with the drain merge registers held at the lane pins           564      532      825, all inside the channel
I    H with the caps at 30% (with either grid)                        \-       \-       legalization failed on 2 cells
                                                                                        (DPL-0036)
J    H with the shadow read word held at the channel's west end, the  466      493      101 placed; 831 after the tree
     new supply grid and the final lane views (this flow)
===  ===============================================================  =======  =======  ==================================

In H the shadow set's read word (32 registers with their selects from all 1,024 shadow bits) was
still pulled towards the register file in the east strip: six of its bits sat at x = 334 to 351 um,
and 113 shadow set nets crossed x = 340 um. Holding the 32 registers at the west end of the channel
through global placement took those nets out (J). The registers that are held are released before
legalization, and the channel caps are lifted then, as before (``flow/projector/post_global_place.tcl``).

This run
--------

Run J is the top of commit 925199d, with the RTL of 679abcd and the lane's final views (the ECO'd lane,
``lane_eco_1.rst``), built from synthesis on 8 threads. Its clock tree took 3 minutes of repair and
7,684 hold buffers; ``scripts/clock_tree.sh`` on the tree's database reads ``clk_core`` registers at
603.8 to 796.8 ps at SS (mean 730.6 ps, 29 levels) and ``clk_noc`` registers at 474.2 to 635.2 ps.
Setup at SS after the tree's repair, with placement parasitics, was -72.3 ps on 6 endpoints.

=====================================  ==================================  ====================================
Figure                                 Route 1                             This run
=====================================  ==================================  ====================================
global route overflow after the tree   5,049 edges                          831 edges, at x = 320 to 400 um
                                                                            inside the channel
setup after global routing (SS, flow)  not repaired                         -384.0 ps after repair, 39
                                                                            endpoints, worst at the input
                                                                            FIFO's read-pointer synchronizer
detailed routing, rounds 0 to 4        36,103, 10,352, 7,186, 3,355,        35,174, 11,783, 10,354, 4,909,
                                       2,870                                3,909
=====================================  ==================================  ====================================

The worst setup path that is left starts at the core reset's ``clk_noc`` synchronizer
(``u_core_reset_noc_sync``), which sits in the lane column gap beside the reset pins, and runs through
the noc-side flush gate to the input FIFO's read-pointer synchronizer at the west edge: about 360 um
through the channel in one 1.25 ns cycle, with 1,470 ps of data path in a timing of the global-route
database with placement parasitics. Repair on the global route left it worse than after the tree
(-72.3 ps). The fix is that of P2 for the core reset: a registered copy of the flush beside each group
of its users. It is an RTL change and was not made in this run. The other failing endpoints were not
listed from the flow's own report.

Hold repair on the global route was stopped. It reached TNS -1.8 ns at FF (worst -63.6 ps, at a
window status register that captures a lane's clip count) after about 1,000 rounds and then ran on
for another 1,000 rounds without gain; ``-max_iterations`` did not bound it. Repair there now fixes
setup only (``flow/projector/pre_global_route.tcl``), and hold stays as the tree's repair left it.

The detailed router's violations fall no faster than in route 1, and from round 2 on they stand
higher, although the global route's overflow is a sixth of route 1's. Rounds 0 to 3 took 13, 16, 10
and 12 minutes on 8 threads. The first rounds' violations are mostly end-of-line keep-outs, shorts and
spacing on M2 to M4 (round 1: 2,103 keep-outs and 1,133 shorts on M2, 1,510 keep-outs on M4), so
the tighter margin on M2 and M3 may be costing the router what it gained the global route. The run
had not finished detailed routing when this record was written; it has no final database, GDS or
sign-off run.

Not done
--------

* The detailed route, fill, GDS, final report and sign-off of this flow. Its detailed route was run again
  and stopped in round 1 for the third route (``projector_route_3.rst``), which adds Design review P6.
* The flat timing, four-state and scan checks on this flow's routed top.
* The supply grid's drop was estimated with OpenROAD's own solver, loaded and fed as sign-off does
  it (the lanes' abstract pins loaded at their midpoints): 2.34% on VSS and 1.80% on VDD with the
  grid alone, and 1.93% and 1.74% with the feed points along each pad. These are estimates from a
  flat activity of 0.15 on the top's cells, not sign-off figures.
