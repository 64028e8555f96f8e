Projector, hold buffers and density in the slab gap
===================================================

The fourth route (``runs/projector_route_4.rst``) stopped in the detailed router with 6,576 violations
after round 4, most of them on M2 and M3 at the west end of the slab gap, where the input stream
enters. This record measures the cause on that run's databases (commit 2fcce9b) and judges each fix
at the tree stage and global route. Every trial ran in its own scratch worktree and build folder under
``/var/cache`` with 4 threads to placement and 4 to 8 for the tree and global route.

Cause
-----

Cell area in the gap (x 0 to 94 um, y 105.60 to 133.92 um) and in its west end (x 0 to 30 um), on the
fourth route's databases:

==================  ==============  ==============  =====================
Stage               Gap             West end        Hold and delay cells
==================  ==============  ==============  =====================
placement           55.0%           54.6%           none
after the tree      68.0%           78.9%           2,926 (2,291 west)
==================  ==============  ==============  =====================

The rows above and below the slab array held under 2% cells. Tracing every hold chain in the five
bins over 85% to its ends sorts the 2,296 hold buffers there as follows:

==========================================================  =======
Chains                                                      Buffers
==========================================================  =======
input FIFO storage, ``QN`` to the next flop's ``SI``        772
``s_axis`` pin to its input buffer, and on to ``pin_beat``  962
stream input registers, ``QN`` to the next ``SI``           506
others                                                      56
==========================================================  =======

Two causes fill the corner. Every ``clk_noc`` scan flop needs a hold buffer on its scan input, because
the clock's 25 ps hold uncertainty exceeds the 18 ps or so from clock to output on a shared leaf. And
every stream input needs about 75 ps between pin and register. A timing session on the tree database
(fast corner, placement parasitics) shows why for ``s_axis_tdata[5]``::

   u_input_fifo.u_storage/g_entry[6].value[66]/CLK (reference, early)  314.40
   u_stream_input.pin_beat[5]/CLK (late)                               374.79
   clock uncertainty                                                    25.00
   library hold time                                                     5.42
   data arrival after 8 hold buffers and the input buffer              441.18
   slack                                                                35.97

The input delay counts from the reference register's early arrival, while the input register is
timed late and sits behind six delay buffers that the tree's leaf balancing added (``clock_pad``), so
the register's clock is 60 ps after the reference. The hold repair filled that gap with eight
``BUFx2_ASAP7_75t_L`` on each input, at 10 to 14 ps each.

Trials
------

Each trial changes one cause or more and is read at the tree stage by the same census (10 um bins of
cell area over the free area) and then by global routing.

=====  ==============================================  ==========  ==========  ========  ===========  =========  ===========
Trial  Change                                          Gap         West end    Worst     Hold cells   Overflow   Setup, hold
                                                       (tree)      (tree)      bin                               (after GRT)
=====  ==============================================  ==========  ==========  ========  ===========  =========  ===========
base   fourth route                                    68.0%       78.9%       91.4%     4,577        0          +0.7, -3.3
A      hold repair with ``HB4xp67_ASAP7_75t_L``        66.2%       74.5%       91.4%     2,727        0          +3.6, -3.5
B      A, and the slab gap widened to 45.60 um         65.4%       71.3%       92.6%     2,601        not run    not run
C      gap widened alone                               66.8%       73.9%       95.6%     3,380        not run    not run
D      B at a placement density of 0.45                49.6%       56.7%       71.4%     2,793        516        not run
E      A at a placement density of 0.45                not run     not run     not run   2,779        2,027      not run
G      A, tap fix, west end capped at 60%              57.8%       49.1%       77.9%     2,532        0          -0.5, -4.9
H      as G, capped at 45%                             52.9%       37.0%       79.8%     2,521        520        not run
=====  ==============================================  ==========  ==========  ========  ===========  =========  ===========

The delay cell (29 ps at FF for 0.102 um2, against 11 ps for 0.073 um2) turns each stream input's
eight buffers into about three cells, and leaves one cell on each scan input. It saves 1,850 cells but
hardly any area, because the scan inputs, which need one cell in either case, are the larger share.

Widening the gap (B, C) did not lower its density. The placer spreads the top's logic to its target
density of 0.6 wherever there is room, so it filled the wider gap with cells from the slab array's
pin channels and left the same 55% after placement. The floorplan change was reviewed first (design
review, G1 and G2) and was not adopted.

A lower target density everywhere (D, E) cleared the corner but spread the logic: global routing's
wire length rose from 576,165 um (A) to 641,033 um (D) and 778,973 um (E), and it ended with overflow.
In both, the overflowing nets cross a lane on a horizontal layer, where the top has no capacity (M1 to
M6 are the lane's). Two are clock nets that the tree builder drew from a tap on the trunk straight
across lane 0 (``net1737`` and ``net1786`` of D, each from a ``BUFx12f`` repeater at x 256 um to one at
x 103 um, y 60 to 67 um), which is the same fault as the third route's ``net1771`` on M6 over lane 0.
The others in E are slab read pipeline nets whose cells the lower density put on both sides of a lane.

Fixes taken
-----------

* Hold repair after the tree uses the delay cell (``flow/projector/post_cts.tcl``).
* The taps of the west region, the slab macros and the east strip stand at the ends of the bus
  channel, fed along it, so that no net of the tree below them crosses a lane
  (``flow/projector/pre_cts.tcl``).
* During global placement the west end of the slab gap (x 0.864 to 40 um) is capped at 60%
  (``flow/projector/pre_global_place.tcl``, ``PLACE_STREAM_END_WIDTH`` and
  ``PLACE_STREAM_END_DENSITY``), which the placer counts against its target of 0.6. The end then
  holds 34.8% after placement and 49.1% after the tree, and no 10 um bin is over 78%.

G is the committed flow. Its global route after repair (6 threads)::

   Total          6311294        907785           14.38%             0 /  0 /  0
   setup WNS -0.5 ps (1 endpoint), hold WNS -4.9 ps (7 endpoints), 8 slew violations
   51,004 standard cells, 2,478 of the 2,532 hold cells HB4xp67_ASAP7_75t_L, wire length 607,564 um

``scripts/clock_tree.sh`` on G's global-route database (SS, placement parasitics, no derates)::

   clock_tree: clk_core: 6417 register and 20 macro sinks, 2776 buffers and inverters (340 inverters), 102 clock gates, 28 levels
   clock_tree: clk_core: registers min 555.3 mean 609.6 max 694.1 ps
   clock_tree: clk_noc: registers min 478.6 mean 502.4 max 539.1 ps

The ``clk_core`` registers spread over 138.8 ps in 28 levels, against 103.6 ps in 22 levels on the fourth
route, and the slab macros' clock pins lie 108.1 ps before to 85.6 ps after the register mean. The
tree below the west tap, which now starts 160 um further from the trunk, is deeper, and its spread was
not traced further.

In H, the stricter cap pushed more logic out of the end and global routing overflowed on 520 edges,
all on two nets of long-wire repeaters that run from the lane column gap (x 262 um) to the east strip
(x 415 um) at y 61 to 70 um, across lane 2. Their source was not traced.

Global placement to an overflow of 0.1
--------------------------------------

With G's settings, global placement alone was run to ``-overflow 0.1`` on G's database before global
placement (1 thread each, nothing committed), to find why it does not converge with the channels
capped. It diverged in every probe: the overflow reached its lowest value and the wire length then
grew by 20 to 100% every ten rounds.

====================================================  ================  ===========
Probe                                                 Lowest overflow   At round
====================================================  ================  ===========
G's settings                                          0.219             350
bins of 1.8 x 0.9 um (``-bin_grid_count 256``)        0.139             360
drain merge registers left free (not held at pins)    0.233             360
register file left free (not held in its column)      0.190             370
====================================================  ================  ===========

Neither the held drain merge registers nor the held register file is the cause, and coarser bins only
delay the divergence. The census run found convergence to 0.1 without the channel caps
(``runs/projector_census_1.rst``), so the caps remain the suspect, but that was not run again here and
the cause is not known. The flow still stops at 0.3.

Not done
--------

* Nothing of G has been routed in detail yet; the router's count on the gap is the test of this fix.
* The trunk's stops are spread evenly up to its northernmost tap, so a tap at the bus channel can be
  fed from a stop below the channel (y 107.4 um in G). Global routing found the legal path along the
  gap in G, but the feed is not held to the channel.
* The cause of H's two crossing nets is not known, and the tree stage can still make such a net.
