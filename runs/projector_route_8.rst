Projector, eighth route: the east pin channel capped, the router to 0
=====================================================================

Trial Q of the seventh route (``runs/projector_route_7.rst``: the held register file laid out in the
order of its connections) left 1,203 violations after router round 5, 1,196 of them in one 10 um
bin. This run finds the cause, mends it, and takes the result through the detailed router to
0 violations (flow of commit ea94a66; the router ran at 12 threads, the other stages at 4, as
``make all`` pins them).

The hotspot of trial Q
----------------------

The bin is x 70 to 80, y 150 to 160 um: the pin channel between slab columns 2 and 3 (x 65.9 to 77.3
um), north of the slab gap. A census of the tree database (cells by centre in 10 um bins) put 388 of
the slot table's 2,990 cells in it. The rest of the slot table stood in the register-file column (x 94
to 105 um), on the far side of slab column 3, whose macros block M1 to M4, so every net between the two
halves ran over the macro on M5 and above. In the channel after the tree:

=====================  ==========  ==========  ================
Channel, y (um)        Cells       Area        Signal pins a um2
=====================  ==========  ==========  ================
134 to 144             489         58.8%       11.76
144 to 154             454         45.3%       11.58
154 to 164             692         69.2%       20.49
164 to 176             514         60.8%       9.99
60 to 105 (south)      2,729       65.4%       17.01
=====================  ==========  ==========  ================

The channel's south half, at 17 pins a um2 but with no wires that must cross a macro, had no
violation at all. The slot table talks mostly to the read sequencer, the decoder, the register file,
the slab array and the pass control (281, 242, 240, 164 and 134 of its outside pin connections), all
within x 26 to 103 um, y 105 to 177 um; one side of the macro serves it as well as the other.

The fix
-------

Global placement now caps the east pin channel north of the slab gap (x 66.17 to 77.13 um, y 133.92
um to the top) at 40% (``flow/projector/pre_global_place.tcl``). On this run's tree database the slot table
then sits in the column, 2,821 of its 2,991 cells at x 90 to 110 um and 128 at x 60 to 80 um, and the
channel north of the gap holds 4.5 to 5.4 signal pins a um2 (y 134 to 176 um). The column, with the register file and the slot table:

=====================  ==========  ==========  ================
Column, y (um)         Cells       Area        Signal pins a um2
=====================  ==========  ==========  ================
100 to 115             803         62.3%       15.46
115 to 130             795         60.5%       16.98
130 to 145             793         62.0%       14.27
145 to 160             774         43.6%       15.20
160 to 175             697         52.7%       12.85
175 to 190             696         62.3%       12.04
=====================  ==========  ==========  ================

Global routing of this placement first ended its 10 extra rounds with 12 edges of overflow on M4, all
in one 0.57 um cell of the bus channel at x 357 um, the drain merge between lanes 2 and 3, where the
drain registers, four ``BUFx12f`` leaf drivers of their gated clock, a ``BUFx24`` repeater and two
split buffers stand within 6 um. The builds before needed 2 (trial Q) and 4 (seventh route) extra
rounds. Global routing now has up to 30 (``flow/projector/pre_global_route.tcl``), and reached 0
overflow after 14. The drain merge itself (design review, candidate (a) of the closure) is left as it
is.

Global route
------------

==========================  ===================  ===================
Figure                      Trial Q              This run
==========================  ===================  ===================
Overflow                    0                    0
Wire length                 615,862 um           626,558 um
Setup after repair (SS)     +0.4 ps              +0.5 ps
Hold in the flow's report   -5.3 ps              -21.4 ps (43
(FF)                                             endpoints)
Hold delay cells            2,536                2,654
Clock split                 96 buffers           139 buffers, 33 nets
``clk_core`` registers      not recorded         513.8 to 698.6 ps
(tree stage, SS)
==========================  ===================  ===================

A probe of hold at FF on the global-route database (scratch script, FF libraries only, placement
parasitics, propagated clocks) reads worse than the flow's report: -100.9 ps at a geometry-shadow scan
input, launched from the pass control through the channel's west tap (clock at 348.9 ps) and captured
through the west tap, whose first-level buffer drives ten leaf buffers over long wires (one leaf input
163.7 ps after it; clock at 519.0 ps), and -80 to -86 ps at the cone limiter's ``multiplier``
registers, the same pair of branches. These are estimates on placement parasitics; the timing ECO on
the routed database repairs hold on the extracted wires.

Detailed route
--------------

The router ran from the flow's default schedule at 12 threads and ended after round 27 with 0
violations, in 1 h 41 min 50 s (wire 546,005 um, 550,386 vias, peak 22 GB). Violations after each
round, against trial Q (10 threads, stopped after round 5) and the seventh route (stopped after round
18 at the session's end):

=====  ============  ============  ============
Round  This run      Trial Q       Seventh
=====  ============  ============  ============
0      28,710        28,239        29,868
1      7,825         8,403         9,920
2      6,579         7,256         8,741
3      1,200         1,831         3,372
4      620           1,363         2,394
5      521           1,203         2,048
6      426                         1,997
8      343                         1,756
10     263                         1,134
11     165                         853
12     50                          671
14     21                          411
16     12                          344
18     11                          645
20     6
21     1
27     0
=====  ============  ============  ============

In the report after round 5, 447 of the 521 markers lie in the register-file column and 74 in the slab
array; 393 of them in the 20 um bin x 100 to 120, y 140 to 160 um, where the slot table now stands
above the register file, and 61 in the south half of the east pin channel. None remained after round
27.

The first run of this router ended at 0, as above, but its database was lost before the final stage:
``make projector-final ... GRT_THREADS=4`` found synthesis's settings changed, because the stage stamps
counted the global router's thread count, which the stamps recorded after the route did not hold, and
the stamp's clean removed every stage's results. The stamps now leave ``GRT_THREADS`` out, as they do
``FLOW_THREADS`` (commit 536210a, with a test that fails on the old script). The router was run again
from the same global-route database at the same thread count; its rounds repeat the first run's
(28,710, 7,825, ...).

Final stage
-----------

``make projector-final`` (fill, final report, GDS) took 8 minutes. The flow's final report reads
setup -49.5 ps at SS (TNS -2.80 ns) and hold -10.0 ps, with 173 slew misses.

Sign-off of the routed database
-------------------------------

``signoff run signoff/projector.toml -j 6`` on the final database (flow variant ``base``, before the
timing ECO; not recorded in ``runs/signoff.csv``, since the ECO's database is the one to sign):

============  ======  ==========================================================================
Check         Result  Detail
============  ======  ==========================================================================
routing       pass    the only failing item is the pending row, which nothing fails any more
lvs           pass    the same; the third route had 36 shorts
clocks        pass    the same; the third route had 104.3 ps of slew at TT and 65.0 ps of port
                      register skew
slack         open    setup -49.5 ps at SS, 174 of 18,000 endpoints (2.802 ns in all), worst
                      ``u_drain_arbiter/state[4]`` to ``u_drain_arbiter/u_buffer/g_entry[1]``;
                      hold -1.4 ps at SS (2), -3.6 ps at TT (2), -8.2 ps at FF (13), worst
                      ``payload_e2[24]`` to ``copy[0].payload_e3[24]``
electrical    open    slew over 0.32 ns on 173 pins at SS (worst 0.466 ns, ``copy[1].payload_e3[12]``),
                      3 at TT
power, ir     pass    drop with the bump feed points (1,065 VDD and 975 VSS points)
lock, design, pass
placement,
size,
structure,
grid,
crossings,
equiv,
parasitics,
macros,
corners,
coverage,
bench,
constrained,
exceptions,
sdc, gatesim
============  ======  ==========================================================================

The DRC check passed as well: its only failing item was the third route's pending row, and 267,861
markers lie in 19 rules that stock blocks break too, which sign-off does not judge (226 of 1,128
windows). The verdict was SIGNOFF FAIL, on those stale rows (routing, drc, lvs, clocks) and on the
record of figures, with slack and electrical open. The static drop reads 1.56% on VDD and 1.41% on VSS
against 2% (the third route: 0.96% and 1.94%), and power 522.4 mW (an estimate: every macro view is
typical only).

The own clock-tree check (``scripts/clock_tree.sh`` on the final database with its SPEF) measured:

==================  =====================================  =====================================
Clock               SS                                     FF
==================  =====================================  =====================================
``clk_core``        registers 496.4 to 689.5 ps (mean      registers 296.8 to 419.8 ps (mean
                    528.6), 6,417 registers, 20 macros,    336.6)
                    2,846 buffers and inverters, 103
                    gates, 27 levels
``clk_noc``         registers 394.8 to 456.9 ps (mean      registers 254.6 to 288.6 ps (mean
                    412.5), 1,749 registers, 18 levels     265.2)
==================  =====================================  =====================================

The slab macros' clock pins arrive 8.7 to 37.9 ps before the ``clk_core`` register mean at FF. The
final database holds 42,235 standard cells besides 9,167 taps and the fill, 2,654 of them hold delay
cells (6.3%), against 8,360 hold buffers on the third route; the ECO's database holds 42,349 and 2,762.

Timing ECO
----------

``make projector-eco`` (8 threads) read the final database with its SPEF: before it, setup -49.5 ps
at SS and hold -8.2 ps at FF. ``repair_design`` mended 52 slew nets, ``repair_timing`` brought setup
to +0.186 ps (40 cells resized, 7 pin swaps) and hold to +5.05 ps at its margin with 53 delay cells;
166 cells were new or changed and 233 nets lost their wiring. The router then re-checks the whole
die and stood at 3,912, 251, 193, 10, 5, 5 and 0 violations after rounds 0 to 6, so the ECO's database
is routed clean.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/projector.toml -j 13 --record`` with the configuration now reading the ECO's
flow variant:

============  ======  ==========================================================================
Check         Result  Detail
============  ======  ==========================================================================
slack         open    setup -344.3 ps at SS, 21 of 18,000 endpoints (0.692 ns in all), all at the
                      E3 payload registers of slab read copy 1; hold -3.1 ps at SS (2 endpoints,
                      ``u_cone_limiter/zlimit[42]`` to ``u_pass_control/zlimit[42]``), met at TT
                      and FF
electrical    open    slew over 0.32 ns on 61 pins at SS (worst 1.82 ns), 14 at TT, 6 at FF; load
                      over the limit on 11 pins (worst ``wire4900``, 67.9 fF against 23.04 fF)
routing, lvs  pass
power         pass
drc           fail    its only failing item was the pending row for the third route's DRC, which
                      this run read before the row was removed; 268,131 markers lie in 19 rules
                      that stock blocks break too and are not judged (226 of 1,128 windows)
clocks, ir,   pass
rtl, gatesim,
mutants and
the rest
============  ======  ==========================================================================

The verdict was SIGNOFF FAIL (26 passed; failed: drc, as above; open: slack, electrical). The pending
list as committed here holds exactly the slack and electrical rows of the ECO's database; a run with it
has not been made. The run wrote its figures to ``runs/signoff.csv``
(setup -0.344 ns, hold -0.003 ns, 522.36 mW, wire 547,190 um).

The ECO made the slab read pipeline's copy-1 payload worse: its slew repair inserted ``wire4900`` and
``wire4901``, each an ``HB1xp67`` delay cell at x 340 um in the bus channel driving about 100 um of
wire to an E3 payload register of copy 1 at x 415 um. The ECO session reads the database directly and
never applied the flow's dont-use list, which bars every ``*xp*`` cell, so the slew repair could pick
the delay cells. ``flow/projector/eco.tcl`` now applies the list and frees ``HB4xp67`` for the hold pass
alone, as the tree stage does. That ECO was started again (flow variant ``eco2``, scratch) and is
reported below as far as it had run.

Flat timing of the routed database
----------------------------------

``scripts/flat_timing.sh`` (four sessions at once) on the routed database before the ECO, with its
SPEF and the lane's ECO database and SPEF for each lane (244,752 nets, none unannotated, 1,483 driver
pins on no net), took 504 s:

==========  ==================================  ==================================================
Corner      ``func``                            ``shift``
==========  ==================================  ==================================================
SS          setup -49.5 ps (174 endpoints);     setup +673.1 ps; hold +22.4 ps
            hold -7.5 ps (76 endpoints, worst
            lane 0's ``drn_data`` to the drain
            arbiter's ``west_data``)
FF          setup +234.2 ps; hold -8.2 ps       setup +763.8 ps; hold -2.2 ps (3 endpoints,
            (64 endpoints)                      ``place_e0[11]`` to ``place_e1[11]``)
==========  ==================================  ==================================================

Setup and FF hold in the functional mode equal sign-off's figures on the same database, which times
the top against the lane views. Hold at SS is the exception: sign-off read -1.4 ps, and flat timing
-7.5 ps on paths out of the lanes (out of the lanes -7.5 ps at SS and -4.4 ps at FF; into them
+110.1 and +19.7 ps), the lanes' views hiding 4 to 6 ps of each lane's own share, as 'signoff help
closing' says of blocks. The run was made beside two detailed routers and a timing ECO, and the
memory they used together took the ECO's session down (the kernel's out-of-memory kill, recorded in
``runs/projector_eco_1.rst``).
