Projector, eleventh route: the lane column gap's repeaters and the channel's upper tracks
========================================================================================

This run takes the top of the mended RTL (design review, P9 and P10) from its capped placement
(``runs/projector_route_10.rst``) through global and detailed routing to GDS and two runs of its
timing ECO; sign-off was not reached. Synthesis, the floorplan, placement and the tree stage ran again at 4 threads from the
committed inputs of 8a04cdf and gave a tree-stage database identical, byte for byte, to the capped
run's. Global routing ran at 4 threads and the detailed router at 14.

What held the tenth route back
------------------------------

On the capped placement, global routing ended without overflow only by taking 34 nets round the
lanes, 18 along the die's north edge and 16 along its south edge, on M2 and M3, as the guides of a
scratch global route show. Most were long-wire repeater nets between the bus channel and a repeater
that the detailed placer had set in the gap between the lane columns, level with the straight line
along which the resizer had buffered the net over the lanes: for example ``wire1366`` at the
channel's east end, ``wire1365`` in the gap 60 um north of the channel, and ``wire1358`` back in the
channel at x 193 um. Setup on that route read -968.2 ps before any repair (TNS -97.9 ns).

Scratch global routes of the same tree-stage database, without repair after routing, each judged
alone:

================================================  ==============  ================  ==========
Global route set-up                               Overflow         Nets round the    Setup, SS
                                                                   lanes (N / S)
================================================  ==============  ================  ==========
committed (8a04cdf)                               0, 35 rounds     18 / 16           -968.2 ps
gap repeaters moved into the channel              10 tracks, 35    not counted       -682.5 ps
                                                  rounds
gap repeaters moved, M4 to M7 without margin      0, under 5       0 / 7             -96.9 ps
                                                  rounds
================================================  ==============  ================  ==========

With the repeaters moved alone, the count of edges over fell from 87 after five rounds to 16 after
fifteen and then stayed between 13 and 16, all in the channel at x 280 and 340 um, beside lanes 2
and 3's pins. ``flow/projector/fastroute.tcl`` holds back a twentieth of M4 to M7, which carry the
channel's long runs; without that margin the channel gains a track a layer on most of its edges,
and the route needed under five extra rounds. The seven nets left along the south edge reach ports
there. ``flow/projector/pre_global_route.tcl`` now does both: it moves each of the resizer's
long-wire repeaters that stands in the gap outside the channel, and connects to no cell of the gap,
no port and no clock, into the channel at its own x (38 on this database), and it sets the margin of
M4 to M7 to zero for global routing.

A trial that held the slab read pipeline's repeated stages E3 to E5 along the channel, each bit at
the x of the lane pin it drives, was judged on a placement of its own and not kept. The global
placer had put copy 0's stages (lanes 0 and 1) at a mean x of 310 um and copy 1's (lanes 2 and 3) at
439 um, in the east strip; held, they stood at 150 um and stepped from 179 to 309 um. Fewer wires
then crossed x 350 and 400 um (457 and 408 against 517 and 478), but more crossed the gap (521
against 490 at x 255 um, 541 against 498 at 300 um), and the channel beside lanes 2 and 3's voxel
pins held 190 to 209 cells in each 10 um bin from x 290 to 320 um, against 119 to 188. Global routing
had 588 tracks over after five rounds and 314 after fifteen, 388 of the first 588 at x 280 to 300 um.

Global routing and its repair
-----------------------------

The flow's global route stage (``5_1_grt.log``) moved the same 38 repeaters and 18 across the lanes,
routed in 71 s (598 s for the capped run's), and ended without overflow: M4 at 16.6% of its tracks, M6
at 13.7%, M7 at 1.4%. Its repair then found 45 slew and 1 capacitance violation (78 buffers on 46
nets, 16 cells resized) and 49 setup endpoints, which it repaired by resizing 137 cells (121 of them
by threshold) to setup +4.1 ps at SS. Hold, which the stage leaves as the tree's repair left it, read
-7.7 ps on 63 endpoints (TNS -0.171 ns). The stage took 12 min 36 s.

Detailed routing
----------------

The detailed router (``5_2_route.log``, 14 threads) ended clean after round 16, in 1 h 7 min 38 s
with a peak of 22.8 GB: 622,770 um of wire (M2 126,901, M3 195,044, M4 122,113, M5 86,565, M6 83,246,
M7 8,899) and 569,692 vias. Its violations after each round:

======  ======  ======  ======  ======  ======
Round   Count   Round   Count   Round   Count
======  ======  ======  ======  ======  ======
0       32,696  6       396     12      6
1       9,803   7       277     13      2
2       7,860   8       202     14      2
3       1,855   9       123     15      2
4       927     10      73      16      0
5       605     11      16
======  ======  ======  ======  ======  ======

The flow's final report on the routed database (``6_report.log``, on the flow's own extraction, not
sign-off's) read setup -46.1 ps at SS on 50 endpoints (TNS -0.676 ns), hold -29.4 ps on 83
endpoints, and 233 pins over the slew limit; 52,349 instances before fill (52,329 standard cells,
6,953.3 um2), 99,958 fill cells and 9,167 taps.

Timing ECO
----------

``make projector-eco`` at 14 threads, first at the flow inputs of commit 144a912. Its first round's
repair session (``6_eco.log``) read setup -46.1 ps at SS and hold -29.4 ps at SS, -18.3 ps at FF
before repair, with the lane views' early delays derated (``flow/projector/eco.tcl``). It repaired 70
slew violations (96 buffers on 70 nets, 10 cells resized), 59 setup endpoints (2 buffers, 32 cells
resized, 27 of them by threshold) and 216 hold endpoints (24 delay cells), and read setup +6.0 ps,
hold +5.2 ps at SS and +5.1 ps at FF after repair: 421 cells new or changed, wiring removed from 380
nets. The first router session stopped on DRT-1231 at the scan enable of
``u_output_fifo.u_storage/g_entry[1].value[100]`` after its round 1 (811 violations); the second,
with that register moved 0.81 um south, ended clean after round 7 (8,062 violations at round 0).

The final report of that round read setup -780.6 ps at SS on 168 endpoints (TNS -70.0 ns) and 66
pins over the slew limit, up to 2,716.5 ps against 320 ps, most of them on the repair's new repeater
nets of the drain arbiter: for example ``u_drain_arbiter/wire4867`` to ``u_drain_arbiter/_1775_``, 1,799.3 ps
of slew and 598.2 ps on one net. The ECO's session had routed its changed nets globally with
``flow/projector/fastroute.tcl``'s margin on M4 to M7, which the route stage no longer has, and that
was taken for the cause. The second round's repair, which swaps thresholds alone for setup, reached -201.5 ps, and that run was
stopped in its router. ``flow/projector/eco.tcl`` now sets the same margin as the route stage, and
the ECO ran again from the routed database.

The second ECO run, at the flow inputs of commit b7bbca1, repaired exactly as the first (the same
421 cells and 380 nets), and its router again stopped on the same scan enable after round 1 (825
violations) and ended clean in its second session after round 7. Its final report read setup
-928.6 ps at SS on 111 endpoints (TNS -53.4 ns), hold -5.1 ps, and 62 pins over the slew limit, up to
3,225.0 ps at ``wire4913/A``. That pin's net, ``lane_cmt_plane[10]``, runs from lane 2's pin at the
channel (x 328 um) to ``wire4913`` in the channel at x 388.8 um, 61 um apart, but its wiring, read
from the database's DEF, has 196 um of M2 and 286 um of M3 and reaches from x 265 to 413 um and down
to y 1.9 um: west to the lane column gap, down it, east along the die's south edge under lane 2 and
up the east strip. The margin was therefore not the whole cause.

Two scratch sessions repeated the first round's repair from the routed database and stopped after
the ECO's incremental global route, to read the guides of the 760 nets that it reroutes. With the
route stage's margin, 24 of them had guides along a die edge over the lanes. With the edge strips
over the lanes closed as well (region adjustments of 1.0 on M2 to M7, set before the incremental
route starts), 26 had; the closure did not keep them off the edges and was not kept.
After detailed routing the channel has no track to spare, and the incremental route, which routes
the changed nets against the whole design's routes, finds the way round the lanes instead. The
ninth route's channel had room, and its ECO did not meet this.

Two more scratch sessions tried the slew repair without ``repair_design``'s repeaters. Barring every
buffer from it stopped it at once (RSZ-0022, no buffers found). Leaving it out, so that the ECO's own
pass over the slew violators upsized 86 drivers, left 19 as they were and set 128 repeaters halfway
between driver and load, gave 808 rerouted nets of which 2 had guides along a die edge, against 24, with setup +6.0 ps
and hold +5.2 ps at SS and +5.0 ps at FF in the session. But 133 pins were still over the slew limit
after that single pass, against none with ``repair_design``, so neither change was kept.

The second round's repair session (``6_eco_2.log``) read setup -928.6 ps at SS, hold -3.1 ps at SS
and -2.6 ps at FF before repair, and setup -34.1 ps, hold +5.8 ps at SS and +5.1 ps at FF after it,
with 2 pins still over the slew limit and 292 cells new or changed (setup by threshold swaps alone).
Its router reached 46 violations after round 6, stayed there through round 7, and was stopped in
round 8, 64 minutes after the session began; no database of that round was written. No timing ECO
database of the mended RTL exists, and the top was not signed off on this route.
