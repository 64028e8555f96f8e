Projector, timing ECO 3: the eleventh route rebuilt, and an ECO that adds no net to the bus channel
=====================================================================================================

This run rebuilds both levels from committed inputs in an empty build folder and takes the top of
the mended RTL (design review, P9 and P10) through the timing ECO, whose changed nets on the
eleventh route went round the lanes (``runs/projector_route_11.rst``). The flow inputs up to routing
are those of commit b7bbca1; the ECO's are those of the commits named below.

Rebuild
-------

The lane ran from synthesis through its timing ECO at 8 threads (``make lane-final lane-eco``) and
wrote its views (``make lane-handoff VIEW_VARIANT=eco``). Its ECO's session read setup +3.6 ps at SS
and hold +4.5 ps at FF, and the full ``signoff run`` of the lane ended in SIGNOFF PASS (28 checks
pass) with the figures already in ``runs/signoff.csv``, which the recording left unchanged.

The top ran from synthesis to GDS at the thread counts of ``make`` (placement and tree stage at 4,
global routing at 4, detailed routing at 14). Every stage repeated the eleventh route: global
routing moved the same 38 and 18 repeaters, its repair resized the same 137 cells to setup +4.5 ps
(the repair's own last line), the detailed router counted the same violations after each round
(32,696 after round 0, 0 after round 16) in 49 min 4 s, and the flow's final report read setup
-46.1 ps at SS on 50 endpoints (TNS -0.676 ns) and hold -29.4 ps (TNS -0.599 ns), with 52,349
instances before fill.

ECO with the detour check alone (commit d0a7b31)
-----------------------------------------------

``flow/projector/eco.tcl`` now reads the guides that the incremental global route gives each
rerouted net, and a net whose guides reach more than 10 um beyond its pins' box gets one guide a
routing layer over that box widened by 6 um, so that the detailed router routes it there; a net with
pins on both sides of a lane would keep its global route. The router's blocked pin of the eleventh
route, the scan enable of ``u_output_fifo.u_storage/g_entry[1].value[100]``, is listed in
``flow/projector/eco_blocked_pins.txt``, and its cell moved 0.81 um south before the first session.

The repair was that of the eleventh route (421 cells new or changed, wiring removed from 380 nets,
setup +6.0 ps, hold +5.2 ps at SS and +5.1 ps at FF in the session). Of the 760 rerouted nets, 29
had guides more than 10 um beyond their pins' box, 94 to 118 um for 24 of them: the guides went
round the lanes as before. Most of the 29 were nets of ``repair_design``'s repeaters in the bus
channel, for example ``net4820`` from x 168.6 to 261.4 um at y 120.3 um. Held to their boxes, they
left the router at 8,305 violations after round 0, 1,072 after round 1, 290 after round 5 and
between 263 and 290 from there to round 27 (332 after round 25), and the run was stopped in round
28, 29 minutes into the session. The channel has no room for nets that are longer, or more, than
those that they replace.

ECO without repair_design (commits 6af44fb and c8696d1)
-------------------------------------------------------

The slew and capacitance repair no longer calls ``repair_design``. In up to four passes, the driver
of each pin over a limit gets the next larger size of its own cell and threshold (at least twice the
drive for an inverter or a buffer), and the loads of a driver that has no larger size get one
repeater halfway between the driver and their mean place. Setup repair in the first round uses
threshold swaps and larger sizes alone, as the second round uses threshold swaps alone, so that the
first round adds no net apart from the slew repeaters and the hold cells.

The repair session (``6_eco.log``) read setup -46.1 ps, hold -29.4 ps at SS and -18.3 ps at FF before
repair. The passes found 233 pins over a limit in the first pass, 4 in the second and 1 in the third
and fourth, and left none, with 61 drivers resized and 29 repeaters. After the setup and hold repair
the session read setup +6.0 ps, hold +5.2 ps at SS and +5.0 ps at FF: 372 cells new or changed,
wiring removed from 413 nets, 11 cells that changed threshold only keeping theirs. Of the 723
rerouted nets, 4 had guides beyond their pins' box: three by 10.0 to 10.3 um, as some clean nets of
the route stage's own global route do, and ``eco_slew_net_284846`` of the slab read pipeline by
75.7 um, a repeater net from the channel at x 340 um to the east strip at y 163 um.

At commit 6af44fb all four got box guides, whose edges lay off the global routing grid. The router
counted 5,584 violations after round 0 and 82 after round 4, and stopped as its round 5 started,
where it turns to its guide tiles, with ``vector<bool>::_M_fill_insert``. Commit c8696d1 puts the
box guides' edges on the grid, outward, and gives them only to nets more than 20 um beyond their
pins' box. The repair was the same; the repeater net above was the one net that got a box guide, and
the router counted 5,541, 689, 478, 169 and 81 violations after rounds 0 to 4 and none after round
5, about 17 minutes into its session. Its cell ``u_output_fifo.u_storage/g_entry[1].value[100]``
had moved 0.81 um south before the session, as listed.

The flow's final report on the first round's database read setup -20.0 ps at SS (TNS -0.147 ns),
hold -7.7 ps (TNS -0.009 ns) and 21 pins over the slew limit, 52,659 instances before fill, against
-928.6 ps and 62 pins on the eleventh route's first round.

The second round (``6_eco_2.log``) repaired the first round's database on its own extraction, with
a slew margin of 3% and setup repair by threshold swaps alone (20 ps margin). It read setup
-20.0 ps, hold -7.3 ps at SS and -5.2 ps at FF before repair. The slew passes found 72, 15, 4 and
3 pins over a limit and resized 35 drivers and set 15 repeaters; the two pins left were the output
ports ``scan_out[22]`` and ``scan_out[23]``, which the passes did not read as pins of a net. Threshold
swaps on 63 cells took setup to -10.0 ps at ``u_window_status.read_clip[10]`` and stopped there
(RSZ-0062), and 3 hold cells took hold to +5.3 ps at SS and +5.1 ps at FF: 110 cells new or
changed, wiring removed from 72 nets, none of the 91 rerouted nets beyond its pins' box. The router
counted 3,086, 287, 135, 30, 10 and 10 violations after rounds 0 to 5 and none after round 6. The
flow's final report read setup -25.0 ps at SS (TNS -0.048 ns), hold +2.6 ps and 2 pins over the
slew limit. The worst path runs from ``u_register_file/reply_address[2]`` through two chains of the
resizer's long-wire repeaters (``wire717`` to ``wire714``, BUFx12f, with up to 172 ps of slew at their
inputs, and ``wire452`` to ``wire447``, BUFx6f) to ``u_window_status.read_clip[12]``.

Third round
~~~~~~~~~~~

Commit 451ecff adds a third round, which repairs setup with threshold swaps and larger sizes and a
15 ps margin, and reads output ports over the slew limit as their nets' loads.

Its repair session (``6_eco_3.log``) read setup -25.0 ps, hold +5.6 ps at SS and +5.0 ps at FF
before repair (the lane views' early delays derated). The slew passes found 16 pins over a limit,
then 2, then none: 10 drivers resized, among them ``output324`` and ``output325`` for the two scan
outputs and ``wire1360`` for ``wire1359/A``, and 4 repeaters, one of them for the lane reset net that
sign-off had read at 0.461 ns on the second round's database (below). Setup repair resized 25 cells
(5 up, 20 by threshold) for 14 endpoints, and one hold cell was added: setup +17.4 ps, hold +5.6 ps
at SS and +5.1 ps at FF in the session, 39 cells new or changed, wiring removed from 29 nets, none of
the 34 rerouted nets beyond its pins' box.

The third round ran from the second round's routed database by the commands of ``make
projector-eco`` at commit cee037b, and its stage stamp was then
recorded from the outputs in place (``stage_stamp.py record eco``); the first two rounds' inputs are
the same at that commit, since the port repair is off in them. The first attempt at commit 451ecff
stopped in its first slew pass (``get_nets -of_objects`` does not take a port, STA-0100). The router
counted 1,431, 106, 45, 26, 25 and 25 violations after rounds 0 to 5 and none after round 6. The
flow's final report read setup +1.3 ps at SS, hold +2.6 ps, no pin over the slew or capacitance
limit, and 52,683 instances before fill (52,663 standard cells, 6,999.9 um2).

Sign-off of the second round's database
-----------------------------------------

While the third round ran, ``signoff run`` read the second round's database (copied as the flow
variant ``eco_r2``, 4 cores, ``--out build/signoff/projector_r2``). Setup at SS read -24.96 ps on 5 of
18,020 endpoints (``u_register_file/reply_address[2]`` to ``u_window_status.read_clip[12]``), the
flow report's figure, and hold passed. The electrical check failed on slew at two pins in every
mode and corner: ``eco_slew_repeater_155146/A`` at 0.461 ns at SS, on the first round's repeater net
that carries ``core_rst_n`` from a BUFx24 at x 353 um to the four lanes and a second repeater at x
259 um, and ``wire1359/A`` at 0.337 ns, driven by ``wire1360`` 154 um away. LVS, crossings,
parasitics, clocks and the checks before them passed.

Sign-off
--------

The full ``signoff run`` of the third round's database (12 cores, ``--record``, after the pending
rows for the top's slack, routing and record were removed, since nothing failed under them) ended in
SIGNOFF PASS: 29 checks pass; not applicable: frozen, antenna, rebuilt, faults, record. Its figures
are in ``runs/signoff.csv``. Among them:

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
setup at SS, func                      +1.253 ps, ``committed[3][2]`` of the retirement controller to
                                       ``slots_free[0]`` of the slot table; +174.4 ps at TT, +268.9 at FF
hold, func                             +7.2 ps at SS, +8.6 ps at TT, +5.0 ps at FF
electrical                             13 of 13 items, no pin over the slew limit
clocks                                 clock slew at TT 53.7 ps (at most 60); port register skew
                                       16.2 ps ``clk_core`` and 28.5 ps ``clk_noc`` at SS
drop                                   1.56% on VDD (10.9 mV), 1.41% on VSS
power                                  523.0 mW at TT on the sustained workload, 512.1 mW in macros
routing, LVS, DRC                      pass; 0 of 44,695 signal nets open, 258 deck rules
mutants, coverage                      30 of 30 and 20 of 20; 99.3% of lines, 98.4% of branches
size                                   43,496 placed standard cells, 625,393 um of wire
=====================================  ==============================================================

The first start of that run, with the three rows still listed, read the same slack and was stopped
once its slack check had failed on the stale row alone.

Own checks
----------

``make own-checks`` on the third round's database and the lane's ECO database: 15 checks, all of
which measured a pass; the run failed only because the flat-timing row was still listed in the
pending list, which is now empty. Flat timing (both netlists, each lane with its own SPEF) read SS
setup +1.253 ps, SS hold +7.063 ps and FF hold +5.023 ps in the functional mode, and hold +23.0 ps at
SS and +5.1 ps at FF in the shift mode: the lanes' drain outputs, which missed hold by 9.2 ps on the
ninth route, now meet it. Scan shift passed on 24 chains of 810 to 1,198 flops (27,344 flops), the
clock-tree, crossing, floorplan, four-state reset, SLVT (17.7%), withdrawn-shape, slab latency and
stage slack (33.5 ps at the least, E0 pipeline registers) checks passed, and ``make pin-orders``
found the top's pins unchanged.

The hand-off views were written from this database (``make projector-handoff VIEW_VARIANT=eco``).
``signoff run --release`` was not run.
