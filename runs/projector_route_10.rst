Projector, tenth route: pass start on group 0 and the drain lane count
======================================================================

This run takes the top from synthesis to GDS after two RTL changes (design review, P9 and P10): a
pass now starts once group 0 may go by its own rule, whether it is read or skipped, and the drain
arbiter's lane count wraps from 3 to 0 while a count of the passes whose windows are due replaces its
reload at ``pass_done``. The lane is unchanged, and its stages and views were up to date, so the top
was built against the same lane views as the ninth route. Synthesis, the floorplan, placement and the
tree stage ran at 4 threads, global routing at 4 and the detailed router at 14.

Placement of the drain merge
----------------------------

The first placement of the new netlist left the 256 held merge registers at the lane pins, as the
hook places them, but put most of the east merge's multiplexers in the east strip, and with them the
output buffer, the output FIFO and the output port at the strip's south end (y 20 to 80 um, against
60 to 140 um on the ninth route). Lanes 2 and 3's drain wires then ran to the strip and back along
the bus channel. Cells of the drain arbiter outside the output buffer and the merge registers, by
kind and place (x in um):

===============================  ===============  ===============
Cells                            Ninth route      Tenth, first
===============================  ===============  ===============
AO21 at x 330 to 405 (lane 2)    118              26
NAND2 at x 330 to 405            120              23
OA211 at x 330 to 405            119              23
AO21, NAND2, OA211 east of 405   41, 55, 59       138, 176, 179
===============================  ===============  ===============

Global routing of that placement still had 15,822 edges over after 20 extra rounds (18,787 after 10),
nearly all horizontal in the channel's east end (x 280 to 440 um), with the drain arbiter's nets in
most of them, and each round took over two minutes. It was stopped in round 21.

``flow/projector/pre_global_place.tcl`` now holds each merge register's own input cells with the
register through global placement (641 cells: the AO21, OA211 and NAND2 of each arrival bit, the AO21
and AND2 of each west bit, found as the register's private fan-in inside the drain arbiter), and
releases them with it. The second placement kept them at the pins, and the output buffer at x 420 to
440 um, y 40 to 140 um. After the tree stage's repair, setup was +0.9 ps (68 endpoints before repair,
against 584 on the first placement) and hold was met with 2,438 ``HB4xp67`` delay cells.

Global routing
--------------

Global routing of the second placement ended its 30 extra rounds with 30 edges over (50 tracks: 40
on M4, 5 on M2, 4 on M6, 1 on M5) and stopped with GRT-0116. Every edge lay in the bus channel where it
crosses the gap between the lane columns (x 270 to 285 um, y 113 to 126 um). Raised to 60 rounds, it
ended with 35 tracks over (24 on M4, 6 on M6, 5 on M2) and stopped again. The edge count in the
reports written during its rounds (the final report after round 30 of the first run held 30):

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Round   5      10     15     20     25     30     35     40     45     50     55
Edges   325    193    153    106    44     93     13     28     14     9      31
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The count stopped falling after 35 rounds, so the next run gave global routing 35 rounds and let it
end with what was left (``-allow_congestion``, also on the incremental routes after repair), for the
detailed router to take. It ended with 93 tracks over on 23 edges (47 on M4, 23 on M2, 14 on M6),
again all at the crossing (x 270 to 280 um, y 110 to 130 um):

.. code-block:: text

   M2             1037121        254832           24.57%             4 /  1 / 23
   M4             1050482        194159           18.48%             4 /  0 / 47
   M6              928857        133810           14.41%             3 /  0 / 14
   Total          6314088       1100235           17.43%            13 /  5 / 93
   [WARNING GRT-0115] Global routing finished with congestion.

Setup on the global route's parasitics then read -628.7 ps at SS on 601 endpoints, where the ninth
route's read -0.8 ps after repair. The flow's repair got it to -413.4 ps in 290 rounds and then made
no progress, so the run was stopped before detailed routing. A scratch session that routed the tree
stage's database the same way and timed it without repair read -854.4 ps (TNS -103.6 ns). Its worst
paths are the synchronous resets of the west units, such as ``u_noc_reset_core_sync.rst_n`` to
``u_input_fifo.read_binary[2]``, on a repeater chain from the east strip to the west:

.. code-block:: text

     1   63.2   21.0   45.9  802.4 v wire1891/Y (BUFx16f_ASAP7_75t_L)
               1101.2  365.9 1168.4 v wire1890/A (BUFx16f_ASAP7_75t_SL)
     1   74.2   80.9  146.4 1314.8 v wire1890/Y (BUFx16f_ASAP7_75t_SL)
               1008.1  334.7 1649.5 v wire1889/A (BUFx16f_ASAP7_75t_SL)

``wire1891`` stands at the channel's east end (415.0, 119.9 um) and ``wire1890`` in the gap between
the lane columns 20 um south of the channel (261.5, 93.4 um). Instead of the 154 um along the channel,
the global route of the net between them runs down the east strip to y 1.1 um, west along the die's
south edge under lane 2 and up the gap, and the next net does the same under lane 0. At the crossing
the placement holds 222 cells in the 10 um bin at x 270 um between y 110 and 130 um, against 144 on the
ninth route's database, among them 59 of the resizer's long-wire repeaters (20 on the ninth route)
and 17 repeaters that the move before global routing (``flow/projector/pre_global_route.tcl``) set
into the channel at x 256 to 262 um.

Channel crossing capped
-----------------------

``flow/projector/pre_global_place.tcl`` now caps cell density at 30% where the channel crosses the
gap between the lane columns (x 249.4 to 289.8 um, over the channel's height) through global
placement, and global routing runs up to 35 extra rounds and fails on any overflow left, as before.
This third placement was judged at global routing in a build folder of its own, from the same
synthesis and floorplan:

=============================================  ==================  ==================
Figure                                         Second placement    Crossing capped
=============================================  ==================  ==================
cells in the 10 um bin at x 270 um (channel)   195 (40.5 um2)      97 (20.0 um2)
cells in the bin at x 280 um                   144 (29.1 um2)      75 (16.2 um2)
setup after the tree stage's repair            +0.9 ps             +0.8 ps
hold delay cells after the tree                2,438               2,443
edges over after 5, 10, 15, 20, 25 rounds      325, 193, 153,      69, 30, 15, 6, 5
                                               106, 44
overflow at the end of global routing          93 tracks (35)      0 (35 rounds)
setup on the global route, before repair       -628.7 ps (601)     -574.3 ps (1,147)
setup after the flow's repair                  -413.4 ps (601)     -428.8 ps (44)
=============================================  ==================  ==================

The congestion is gone, but 44 endpoints still miss setup by about 0.4 ns after repair, which repairs
a fifth of the violating endpoints in each pass (``-repair_tns 20``). A scratch session on the
capped placement's tree database, routed the same way, times them on the long repeater chains from
the east strip to the west units. The worst runs from the retirement controller (east) to the slot
table (west), as on the ninth route, where it met timing:

.. code-block:: text

                114.4   33.5  775.0 v wire1363/A (BUFx12f_ASAP7_75t_L)
                926.0  308.0 1128.0 v wire1362/A (BUFx12f_ASAP7_75t_L)
      1   76.0   50.4  126.0 1254.0 v wire1362/Y (BUFx12f_ASAP7_75t_L)
               1574.7  523.2 1777.2 v wire1361/A (BUFx12f_ASAP7_75t_L)

``wire1363`` stands at the channel's east end (416.1, 119.9 um), but the legalizer put ``wire1362`` in
the gap between the lane columns 60 um north of the channel (261.7, 179.8 um). The global routes of
both nets after it run up to the die's north edge (y 238.7 um) on M2 and M3 (160 um of M2 and 179 um of
M3 for one, 238 um of M2 and 154 um of M3 for the other) instead of along the channel, which gives the
1.6 ns slew. The move of repeaters before global routing (``flow/projector/pre_global_route.tcl``)
handles only repeaters whose net straddles a lane, not those in the gap.

Two trials on the capped placement's tree database then moved such repeaters (50 of them, each in
the gap outside the channel with both nets reaching more than 5 um past the gap) into the channel
before global routing. Set at one x on each side of the crossing, they left 22 tracks of overflow at
x 290 to 300 um (15 on M4, 7 on M2). Spread 2 um apart halfway between driver and loads, outside the
capped stretch, they left 34 (28 on M4, 5 on M2), again just east of the cap, where the cells that
the cap pushes out already stand. Both runs stopped with GRT-0116, and neither change was kept. A third
trial routed the capped placement globally with ``-resistance_aware -critical_nets_percentage 10``.
It ended without overflow and moved demand up (M7 at 5.1% against 1.9%, M4 and M5 lower), but the
repair on its parasitics added long-wire repeaters of which the detailed placer could not place six
(DPL-0036, ``wire4788`` and five more), so the stage stopped before its timing repair and its setup
was not read; it was not kept either. The detailed router had been started on the capped placement
before these trials and was stopped in its first round (15,578 violations at 60%), only to free the
machine. No routed database of this RTL exists
at this commit.
