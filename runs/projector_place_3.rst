Projector, placement after the register-read and reset changes
================================================================

These runs looked for the cause of the top's long placed paths and of its global-route overflow
(``projector_place_2.rst``, ``projector_cts_1.rst``), tried to keep the pass engine out of the lane
channels by placement alone, and then changed the RTL where the placement reports showed the cause
(Design review, P1 and P2). Slack is from ``flow/scripts/report_timing.tcl`` at SS with placement
parasitics and ideal clocks; crossing counts are nets whose pins lie on both sides of a vertical
line, counted on the placed database.

What the channel has to carry
-----------------------------

The lanes cover the middle of the die on M1 to M6, and the top may route only M7 (vertical) over
them, so every horizontal wire between the west region and the east strip runs in the 11.88 um bus
channel. It has about 300 M2, 247 M4 and 185 M6 tracks, of which the global router held back a
quarter. On the placed database of ``projector_place_2.rst`` 936 nets crossed x = 280 um (between the
lane columns) and 1,258 crossed x = 400 um. The drain arbiter, the register file, the cone limiter,
the shadow geometry and the pass control each had tens of nets across x = 280 um, because the placer
spread them along the channel: the register file read all 1,024 shadow geometry bits and also held
the window trailer fields that the drain arbiter reads, so it, the shadow set and then the limiter
were pulled east. Global routing of that design's clock-tree database, with the clock nets'
non-default rules taken off so that it could end, finished its ten rounds with 202,502 edges of
overflow (131,678 on M2) and 1,651 mm of wire. This is congestion over the lanes, not an effect of
counting at the lane pins, as the flow's comment had assumed.

Placement alone
---------------

These runs used global placement only, at 0.60 target density. A to D ran on a trial netlist with
the geometry read select beside the shadow set, E to G on the netlist of ``projector_place_2.rst``, and
H on the first netlist of the next section. None of A to G was kept.

======  =============================================================  ==============================================
Run     Set-up                                                         Result
======  =============================================================  ==============================================
A       the flow's channel density caps (30%), no timing- or           diverged at overflow 0.25 (HPWL +32% in one
        routability-driven mode                                        report); the flow's own run with both modes
                                                                       diverged the same way on this netlist
B       no caps                                                        converged in 88 s, but the pass engine fills
                                                                       the bus channel from x = 105 to 414 um: 856
                                                                       nets cross x = 280 um
C       hard blockage over the channel's middle, 2.16 um kept at each  diverged at overflow 0.24
        lane edge
D       as C, 1.08 um kept                                             overflow stayed at 0.56 to 0.63, stopped
E       one exclusive fence west of the lanes for the input side and   the fenced group converged, the rest
        pass engine (``-max_phi_coef 1.02``)                           diverged (reverted to overflow 0.25)
F       two exclusive fences covering the core, split at the lanes'    converged, but the fenced cells lay over the
        west edge                                                      slab macros and the lanes: global placement
                                                                       did not count fixed macros inside a fence
G       each side placed alone with every other cell held (FIRM) and   diverged (HPWL five times up at overflow 0.3)
        a hard blockage over the other side
H       the flow's caps, global placement stopped at overflow 0.3      limiter, shadow set and slot table in the
                                                                       west; 410 to 574 nets cross each line over
                                                                       the lanes; in the flow, legalization then
                                                                       moved cells 0.6 um on average, 68 um at
                                                                       most
======  =============================================================  ==============================================

Every run that keeps cells out of the channel by a blockage or a fence diverged once the overflow
fell to about 0.25; stopping at 0.3 (H) leaves the rest to legalization, which places it near where
global placement left it. That set-up is now the flow's (``GLOBAL_PLACEMENT_ARGS = -overflow 0.3``,
timing- and routability-driven modes off).

RTL changes and their placements
--------------------------------

Each row is a full synthesis and placement with set-up H. The last row is the design of this commit.

==============================================================  ===========  ==========  =============================
Netlist                                                         Setup WNS    Setup TNS   Failing endpoints
==============================================================  ===========  ==========  =============================
window status beside the drain arbiter, clip count selected     -231.0 ps    -43.6 ns    1,006: 994 from the core
there, geometry words selected by field beside the shadow set                            reset, 12 in the reply select
one geometry word selected beside the shadow set, from the      -203.8 ps    -65.7 ns    1,077: 1,044 from the core
register file's address                                                                  reset, 32 in that select
the same select from the decoder's read request                 -149.5 ps    -78.4 ns    1,043, all from the core reset
core reset registered once more (three copies written, merged   -20.4 ps     -0.6 ns     48, all from that register
into one register by synthesis)
three copies kept apart in synthesis                            +2.8 ps      0           none
==============================================================  ===========  ==========  =============================

With the last netlist the top has 36,014 cells after placement (7,470 SLVT, 20.7%) and 8,170 scan
flip-flops. Hold at FF before repair is -17.5 ps. Setup at FF is +371.0 ps.

Clock tree and global route
---------------------------

After the clock tree and its repair (``flow/scripts/post_cts.tcl``), setup at SS is +1.6 ps in the
flow's repair log, with 6,508 hold buffers. ``scripts/clock_tree.sh`` on that database: ``clk_core``
has 27 levels and its registers arrive at 585.3 to 801.7 ps at SS (mean 659.8 ps), against 39 levels
and 685.6 to 1,143.8 ps in ``projector_cts_1.rst``. On the database of the fourth row, global routing with the
platform's margins (a quarter of every layer) ended with 19,145 edges of overflow and 715 mm of wire;
with a tenth held back on M4 to M7 (``flow/projector/fastroute.tcl``), where the channel's long runs
are, it ended with 4,049 edges (2,067 on M2, 1,457 on M4) and 631 mm.

Detailed routing of that database (``make do-5_2_route``, 10 threads) counted 36,103 violations after
its first round and 10,352, 7,186, 3,355, 2,870, 2,659, 2,402, 2,182 and 2,064 after the next eight,
about ten minutes a round. It was stopped there, unfinished, so the top has no routed database yet.
