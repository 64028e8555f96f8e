Projector, first detailed route to GDS
======================================

This run takes the top's global route of ``projector_place_3.rst`` (RTL and flow of commit ae5c3f0,
5,049 edges of overflow) through detailed routing, fill and the final report to GDS, against the
lane's views. The flow is that of this record's commit: detailed routing stops after its round 12
(``DETAILED_ROUTE_END_ITERATION``), and antenna repair is skipped, since the kit has no diode.

The placement, tree and global route were made against the lane's views from its routed database
before the lane's timing ECO (``lane_eco_1.rst``). The views that the top now reads come from the
ECO'd database; they differ from those by at most 0.021 ps in any timing value and 0.035 fF in any
pin capacitance (a numeric comparison of the three Liberty files), and the LEF is the same.

Detailed routing
----------------

Eleven threads, 15 to 18 GB. Violations after each round, and the round's time:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      36,103      5      2,659       10     1,702
1      10,352      6      2,402       11     1,489
2      7,186       7      2,182       12     1,344
3      3,355       8      2,064
4      2,870       9      1,854
=====  ==========  =====  ==========  =====  ==========

Rounds 0 and 1 took 18 and 21 minutes. Rounds 2 to 9 took 10 to 17 minutes each, with only 3 to
5 threads busy, since the violations lie in a few places. Rounds 10 and 11 took 40 and 58 minutes,
and the whole step 4 hours 47 minutes. The flow's limit counts from round 0, so thirteen rounds ran.

The router's final report holds 1,344 violations: 597 shorts, 422 end-of-line keep-outs, 125 metal
spacings, 89 end-of-line spacings, 78 cut spacings, 25 rechecks and 8 cut shorts. 1,154 lie at the
east end of the bus channel (x = 350 to 420 um, y = 100 to 150 um), 137 west of the lanes and 53
elsewhere; 165 are with a lane instance.

Where the violations are
------------------------

The router's report after round 10 held 1,702 violations: 760 shorts, 526 end-of-line keep-outs,
135 metal spacings, 115 cut spacings, 99 end-of-line spacings, 53 rechecks and 14 cut shorts. 1,347
of them lie at the east end of the bus channel (x = 350 to 420 um, y = 100 to 150 um), 296 west of
the lanes (x < 105 um), where the slab data enter the channel, and 59 elsewhere. 201 are with a lane
instance. The picture (``projector_routed_1.png``) marks each violation of the final report.

The global route's overflow is in the same place. The lane's abstract blocks M1 to M6 over its whole
area, so over the lanes the top has only M7, which runs north-south; every east-west wire between
the slab array in the west and the drain arbiter, window status and output in the east strip runs
in the 11.88 um channel on M2, M4 and M6. At its east end the channel carries the drain data of all
four lanes (4 x 128 bits), their status and the voxel data to the east lanes at once. Global routing
put the excess on edges over the lanes with no capacity (for example M6 across lane 2 at y = 53 um),
and the detailed router can only short those wires against the lane's obstruction and supply pins
or crowd them at the channel mouth. More rounds do not remove that: the next change has to take
wires out of the channel's east end, for example by merging the west lanes' drain beats before they
cross the east lanes' span, or by pins on the east lanes' east edges.

Final report and GDS
--------------------

Fill took 17 s, the flow's final report 6.6 minutes and the GDS merge 7 minutes. The final
database has 36,014 placed logic cells and 77% utilization with fill. The flow's final report, which
times all corners in one session with the extracted parasitics (not sign-off's figures):

========================================  ===========================================================
Figure                                    Flow's final report
========================================  ===========================================================
setup WNS / TNS at SS                     -149.06 ps / -7.74 ns, 142 endpoints; worst from the noc
                                          reset synchronizer to the input FIFO's read-pointer
                                          synchronizer (clk_noc)
worst clk_core setup path                 -134.66 ps, cone limiter ``view`` to ``zlimit``
hold, worst at FF                         -53.75 ps (cone limiter ``step`` to ``lowest``), 393 endpoints
max slew                                  500 pins over the limit, worst 260.7 ps over 320 ps
max capacitance                           none over
clk_core minimum period                   1,134.66 ps
========================================  ===========================================================

Setup was +1.6 ps in the flow's log after the tree, with placement parasitics. Timing repair after
global routing is skipped (``SKIP_INCREMENTAL_REPAIR``), because the global route ends with overflow,
so nothing repaired the extracted wires: the long detours that the channel forces show up as setup,
slew and hold misses.

The first sign-off run on this database had not ended when this record was written. Its checks that
had ended are in the README and ``signoff/pending``.

The picture (``projector_routed_1.png``) draws cells (blue), macros and lanes (orange), M5 and M6
shapes, supply and signal alike (green), pins (red) and each of the router's 1,344 violations as a
2 um mark (magenta). The marks gather at the east end of the bus channel and over the east lanes
beside it, and in a row across lane 2 at y = 53 um.
