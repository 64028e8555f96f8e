Projector, sixth route: the register-file column capped
=======================================================

The fifth route's router left 7,118 of its 7,150 violations after round 5 in the column between the
slab array and lane 0 (``runs/projector_route_5.rst``). This run caps that column and takes the result
into the detailed router (commit 6fc1592). Placement, the tree and global routing ran at 4 threads in
a scratch worktree and build folder (trial K below), whose stage stamps this commit accepts unchanged;
the detailed router ran with 12 threads from the flow's default schedule (up to round 64), with CI
and further trials beside it.

Cause, measured
---------------

Cells, signal pins and density in the column (x 94.1 to 105.4 um, y 90 to 146 um, 632.8 um2), on the
fifth route's databases (trial G of ``runs/projector_hold_1.rst``)::

   global placement   3,314 cells  64.1%  17.83 signal pins a um2
   after the tree     3,579 cells  70.5%  18.76 signal pins a um2
     register file and shadow read word 1,298 + 65, cone limiter 936, pass control 369,
     read sequencer 197

The register file itself is laid out there at 45%. The placer filled the free sites between its
cells with the cone limiter and the pass control, which read the registers, since nothing held the
column's total. For comparison, the lane, which the router finished clean, has at global route no
10 um bin over 17.4 signal pins a um2 (that bin is 63.5% full).

Trials
------

Each trial changes the column's held layout density and caps the column's total during global
placement (``PLACE_COLUMN_DENSITY``, ``PLACE_COLUMN_CAP``), and is read after the tree by the same
census and then by global routing.

=====  ====================  ============  ============  ============  ====================================
Trial  Held layout, cap      Column,       Column,       Overflow      Overflow with repeaters moved
                             placement     tree          (GRT)         (GRT)
=====  ====================  ============  ============  ============  ====================================
G      45%, none             64.1%         70.5%         0             not run
I      45%, 55%              44.3%         57.8%         1,335         312; 56 with the driver moved first
J      35%, 50%              46.3%         61.8%         840           25
K      35%, 45%              48.1%         55.0%         529           0
L      K at density 0.45     not measured  not measured  not run       12,006 (bus channel)
=====  ====================  ============  ============  ============  ====================================

With the cap, every trial overflowed at first, and in each the overflow sat on a few nets that
cross a lane sideways. In K, 516 of its 529 edges were two reset repeater nets (``net1639``,
``net1685``), from a ``BUFx16f`` at x 415 um to one at x 261 um, both at y 58 to 64 um, across lane 2.
Over a lane only M7 is free for the top, and M7 runs vertically, so such a net has no path but a
detour of about 100 um through the bus channel, which global routing did not search. The resizer
placed the repeaters on a straight line from the east strip to the west region, and the detailed
placer set them on the lane's edges. It is the same fault as the overflow of trials D and E of
``runs/projector_hold_1.rst`` and the third route's ``net1771``.

``flow/projector/pre_global_route.tcl`` now moves such a repeater into the bus channel at its own x
before global routing (9 in K, 9 to 13 in the others). In I, the first version moved a logic
inverter among the loads, so the net still crossed (net1374, 258 edges); a second version moves the
net's driver first and checks again after legalization, and left I at 56 edges. Nets without a
repeater, such as a scan link from the input FIFO to the output FIFO, stay, and global routing
detoured the one in K. The committed hook is the first version, which made K; the second is not yet
committed.

A lower placement density everywhere (L, 0.45 against 0.60) brought the worst 10 um bin after the tree
down to 17.2 signal pins a um2 and 58%, but pushed cells into the bus channel, where global routing
overflowed on 12,006 edges (10,000 horizontal, on M2 and M4, at x 240 to 400 um).

K, the committed flow, at global route: 0 overflow, setup -4.5 ps after repair (flow report), hold
-33.5 ps at FF before routing (the slab read pipeline's E2 payload, whose clock leaf runs 70 um),
2,932 hold delay cells, 654,194 um of wire against G's 607,564 um. The column holds 55.2% and 14.0
signal pins a um2, but the cells that the cap pushed out went north and into the slab array's east
pin channel: the worst 10 um bins are x 100 to 110, y 150 to 160 um (28.4 pins a um2, 74%) and x 70
to 80, y 80 to 100 um (20 to 24 pins a um2, 82 to 84%).

Clock estimate on K's global route (``scripts/clock_tree.sh``, SS, placement parasitics, no derates):
clk_core registers 528.3 to 775.1 ps (mean 584.3), against G's 555.3 to 694.1; clk_noc 491.1 to 543.4.
Clock pins over 60 ps of slew at SS on placement parasitics: 49 in K, 43 in G, the worst at slab 4's
voxel gate (207.6 ps in K, 254.4 in G) and the E2 payload registers (up to 145 and 169 ps). These rest
on the platform's estimate of clock wire resistance and are estimates.

Detailed route
--------------

The router's violations after each round, against the earlier routes:

=====  ============  ============  ============  ===========
Round  Sixth route   Fifth route   Fourth route  Third route
=====  ============  ============  ============  ===========
0      30,107        31,060        33,399        26,311
1      10,990        13,034        13,740        9,156
2      9,261         12,024        12,703        7,910
3      3,758         7,789         7,141         3,329
4      2,658         7,366         6,576         2,750
5      2,391         7,150         not reached   not known
6      2,254
7      2,062
8      1,929                                     2,420 (stopped)
9      1,753
10     1,310
11     1,020
12     873
13     542
14     459
15     335
16     230
17     241
18     139
=====  ============  ============  ============  ===========

Rounds 0 to 18 took 25, 22, 12, 18, 12, 12, 14, 14, 13, 14, 15, 14, 21, 19, 17, 13, 22, 17 and 20 minutes, and from round 4 on the
router used under three of its twelve threads, working on a few windows. The router was still
running when this record was written; it keeps no database until it ends.

Where the violations are
------------------------

The router's report after round 5 (``5_route_drc.rpt-5.rpt``), sorted by the centre of each marker::

   2391 violations
   regions [('west column (x 94-105)', 2271), ('slab array (west)', 120)]
   layers [('M2', 811), ('M3', 714), ('M4', 450), ('M5', 170), ('V3', 113), ('V4', 43), ('M6', 38), ('V2', 26)]
   types [('Lef58EolKeepOut', 1067), ('Short', 634), ('Metal Spacing', 252), ('Lef58SpacingEndOfLine', 246),
          ('Lef58CutSpacingTable', 159), ('Cut Short', 33)]
   10 um bins [((100, 110), 797), ((90, 110), 715), ((100, 150), 383), ((90, 120), 110), ((100, 120), 109),
               ((70, 50), 90), ((90, 100), 71), ((90, 150), 67), ...]

After round 10 (``5_route_drc.rpt-10.rpt``)::

   1310 violations
   regions [('west column (x 94-105)', 1297), ('slab array (west)', 13)]
   layers [('M2', 425), ('M3', 399), ('M4', 227), ('M5', 97), ('V3', 49), ('M6', 36), ('V4', 29), ('M7', 25)]
   10 um bins [((100, 110), 757), ((90, 110), 390), ((100, 150), 65), ((90, 120), 48), ((100, 120), 21), ...]

.. image:: projector_route_6.png

The picture (``make projector-image`` on the global-route database, with the report after round 10)
shows the cells in blue, the lanes and slab macros in orange, the straps in green and the router's
violations in magenta, most of them at the column's mouth west of the bus channel.

After round 15 (``5_route_drc.rpt-15.rpt``)::

   335 violations
   regions [('west column (x 94-105)', 320), ('slab array (west)', 11), ('slab gap', 3), ('over a lane', 1)]
   layers [('M2', 114), ('M3', 92), ('M4', 52), ('M5', 32), ('M6', 15), ('V3', 13), ('V4', 8), ('V2', 4)]
   10 um bins [((90, 110), 156), ((100, 110), 154), ((90, 100), 4), ((100, 120), 4), ((90, 120), 3), ...]

310 of the 335 lie at the mouth. One marker lies over a lane; it has not been traced.

The cap took the column's violations from 7,118 to 2,271, but they stay in the same column, and now
two places hold most of them. 1,512 lie in x 90 to 110, y 110 to 120 um, the column's mouth, where the
slab gap (y 105.6 to 133.9 um) runs into the bus channel (y 113.9 to 125.8 um): every wire between the
west region and the lanes or the east strip passes through it, over the register file's middle rows
(627 of its cells, 58.6% and 17.1 signal pins a um2 in x 94 to 105 um, y 108 to 128 um). The other 383
lie in x 100 to 110, y 150 to 160 um, the densest bin, where the slot table (558 cells) sits just
above the capped column. Between rounds 5 and 10 the router cleared most of the second place (383 to
65), and the mouth went from 1,512 to 1,147: it holds 88% of what is left.

Trials on the mouth
-------------------

Two trials, in scratch worktrees at 3 threads from synthesis, clear the mouth (x 94 to 105 um, y 105.6
to 133.9 um) and cap it at 25%, with the second version of the repeater move. Census after the tree
(10 um bins, signal pins a um2 and density), clock spread from the tree stage's own report (SS):

=====  ========================================  ==============  ============  ===========  =======================
Trial  Register file rows                        Worst bins      clk_core      Overflow     Setup at global route
                                                 (tree)          registers     (GRT)        (flow repair)
=====  ========================================  ==============  ============  ===========  =======================
K      around the channel's level, capped 45%    28.4 at 74%,    502.0 to      0            -4.5 ps after repair
       (committed)                               24.2 at 82%     720.7 ps
M      half below the gap, half above, 45%       21.9 at 61%,    540.5 to      519          not reached (overflow)  
                                                 21.0 at 73%     630.2 ps
N      all below the gap, and 30 um above the    22.2 at 62%,    497.8 to      6; 0 with    -493.2 ps before repair,
       mouth capped at 45%                       21.3 at 59%     555.5 ps      30 rounds    -478.2 ps after 20 rounds
=====  ========================================  ==============  ============  ===========  =======================

Both trials lower the worst bins and tighten the tree (N's clk_core registers spread 58 ps, against
219 ps in K), but the register file's readers then spread across the lanes: M's global route
overflowed on 519 edges, and N's needed 30 negotiation rounds (the flow gives it 10) and then showed
setup at -493 ps before repair, with wire length 721,361 um against K's 654,194 um, and 32 nets with
pins on both sides of a lane. N's repair was stopped after 20 rounds at -478.2 ps. Neither passes
the gate for a detailed route (0 overflow and setup within about 10 ps), so neither was routed, and
the committed flow stays at K.

Next
----

The mouth must carry the through wires and the register file's readers must stay west of the lanes.
The candidates are to hold the register file's readers (the cone limiter and the pass control) in
the west region together with it, away from the mouth, and to read the worst setup paths of N to
find which nets its layout stretched.
