Projector, timing ECO on the ninth route: router sessions of their own, two rounds
==================================================================================

The ninth route's routed database (``runs/projector_route_9.rst``, flow inputs of commit 9ee525e)
missed setup by 54.4 ps at SS on the drain merge and hold by 41.0 ps at SS and 19.4 ps at FF on scan
links of the geometry shadow, with slew over 0.32 ns on 131 pins. Its timing ECO had stopped in the
router on a pin without an access point (DRT-1231). This record follows ``make projector-eco`` at
commit c587718 from that database to the database that sign-off reads, at 14 threads, on the same
machine and build folder as the ninth route.

The router in sessions of its own
---------------------------------

In the earlier runs the ECO restarted the router in the session that it had stopped in, and each
restart began round 0 with the stopped attempt's violations (1,610, then 3,237 at the first report).
``flow/projector/eco.tcl`` now ends at the placed database (``6_eco_placed.odb``), and
``flow/projector/eco_route.tcl`` routes it in a session of its own. A session that the router stops
on DRT-1231 lists the pin and ends; the next session starts again from the placed database, moves
each listed pin's cell out of a placement blockage over its row within a micron of it, removes the
wiring of that cell's nets, and routes. Four sessions at most; any other router stop fails the ECO.

Round 1
-------

The repair session (``6_eco.log``) read setup -54.4 ps and hold -41.0 ps at SS, -19.4 ps at FF,
before repair. ``repair_design`` found 42 slew violations (49 buffers on 42 nets, 13 cells resized),
setup repair 134 endpoints (2 buffers, 32 cells resized: 12 up, 20 by threshold), hold repair 191
endpoints (203 ``HB4xp67`` cells). After repair the session read setup +5.1 ps, hold +6.4 ps at SS
and +5.2 ps at FF, no pin over the slew limit; 289 cells new or changed, 278 nets without wiring, 13
cells changed only threshold and kept theirs. These figures equal those of the stopped runs, which
read the same database with the same script.

The first router session stopped at ``u_packet_decoder/record_low[116]``'s scan enable after 7 minutes,
as before. The second moved that register from (71.604, 119.610) to (71.604, 116.370) um, removed the
wiring of its 5 nets, began round 0 at 0 violations and ended clean after round 9 (49 min 16 s,
549,625 um of wire, 559,270 vias, peak 21.5 GB):

======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Round   0       1       2       3       4       5       6       7       8       9
======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Count   2,992   540     424     159     52      41      13      10      10      0
======  ======  ======  ======  ======  ======  ======  ======  ======  ======

In round 6 one worker ran alone for about 15 minutes at 41 violations before the round ended.

``signoff run --only slack,electrical -j 1`` on a copy of the first round's database (scratch
variant ``eco_r1``) read setup -17.4 ps at SS, 39 of 18,018 endpoints (0.21 ns in all), worst
``u_register_file/reply_address[2]`` to ``u_window_status.read_clip[3]``, hold met at every corner
(+1.4 ps the least), and no pin over the slew limit. The drain merge had been repaired; the router's
rounds had moved other paths, as on the eighth route.

Round 2
-------

The second repair session read the first round's extracted database: setup -17.4 ps, hold +7.0 ps at
SS and +2.7 ps at FF, equal to sign-off's setup. It repaired 9 slew violations (14 buffers), setup by
threshold swaps alone (52 cells; 111 endpoints found, with a margin of 20 ps) and 3 hold endpoints (3
delay cells), and read setup +17.9 ps, hold +7.0 ps at SS and +5.3 ps at FF afterwards: 69 cells new
or changed, 11 nets without wiring, 52 cells kept their wiring. Its first router session ended clean
after round 7 (39 min 35 s, 549,709 um of wire, 560,092 vias, peak 21.1 GB), with no pin listed:

======  ======  ======  ======  ======  ======  ======  ======  ======
Round   0       1       2       3       4       5       6       7
======  ======  ======  ======  ======  ======  ======  ======  ======
Count   1,279   131     77      12      8       7       7       0
======  ======  ======  ======  ======  ======  ======  ======  ======

The whole ECO, both rounds with their reports and the GDS, took 2 h 2 min.

Sign-off
--------

``signoff run signoff/projector.toml -j 8 --record`` on the second round's database (flow variant
``eco``, the default) gave SIGNOFF PASS in 50 minutes, with 29 checks passed and frozen, antenna,
rebuilt and faults not applicable; record wrote its 18 figures to ``runs/signoff.csv``:

============  ======  ==========================================================================
Check         Result  Detail
============  ======  ==========================================================================
slack         pass    setup +5.1 ps at SS (``u_drain_arbiter/state[2]`` to
                      ``u_buffer/g_entry[1].value[34]``), +184.2 ps at TT, +287.2 ps at FF; hold
                      +6.2 ps at SS (lane 0's ``drn_data[106]`` to ``u_drain_arbiter/west_data[106]``),
                      +10.5 ps at TT, +3.1 ps at FF (``place_e1[11]`` to ``payload_e2[11]`` in the slab
                      read pipeline); shift mode setup +315.3 ps at SS, hold as in func
electrical    pass    no pin over the slew limit
clocks        pass    clock slew 50.5 ps at TT; port register skew 25.3 ps (``clk_core``) and 32.6 ps
                      (``clk_noc``) at SS; ``clk_core`` latency 521.3 ps at SS
drc           pass    226 of 1,128 windows; 270,848 markers in 19 rules that stock blocks break too,
                      not judged
lvs, routing  pass    549,709 um of wire
power, ir     pass    522.5 mW on the sustained workload, 512.1 mW of it in the macros (an estimate,
                      since every macro view is typical only); static drop 1.56% on VDD (10.9 mV),
                      1.41% on VSS
crossings     pass
mutants       pass    30 of 30 and 20 of 20; coverage of lines 99.3% and of branches 98.4%
others        pass    lock, design, bench, gatesim, rtl, equiv, placement, size, structure, grid,
                      parasitics, corners, macros, constrained, sdc, exceptions, levels, goals
============  ======  ==========================================================================

Against the eighth route's first ECO database, which ``runs/signoff.csv`` held before: 30 timing
exceptions against 26 and 1,116 excepted endpoints against 1,112 (the window-sent toggle's bound and
hold exclusion in each mode), the figure ``max_delays_ns`` 1.5 against 1 (the constraints now bound
paths by 0.5 ns, the Gray pointers, and 1 ns, the rest, where they bounded every crossing by 1 ns),
34,790 synthesized cells against 34,478, cell area 6,715.5 um2 against 6,607.2 um2.

``signoff run signoff/projector.toml --release -j 10`` on the same database (commit 8992fa8) gave
SIGNOFF PASS in 41 minutes, 30 checks passed, record comparing all 20 items equal to
``runs/signoff.csv``. The lane's ``signoff run signoff/lane.toml --release -j 4`` gave SIGNOFF PASS
as well.

Own checks
----------

``scripts/own_checks.sh`` on the second round's database and the lane's ECO database: 13 checks
passed and 2 failed.

* ``stage-slack`` failed: read onto the database, the flow's SPEF left four nets of the cloned clock
  gate ``clone_1_u_pass_engine.u_slab_read_pipeline/u_gate_e2.u_icg`` partly annotated, and the check
  counted four lane outputs that the top does not read (``cmt_plane[0]`` of each lane, nets with no
  load) as nets without parasitics. ``scripts/stage_slack.sh`` now times the netlist that it writes
  from the database, which the SPEF annotates in full, and counts drivers of nets with no load apart.
  Run alone after that change it passed, every stage met at SS: E0 slab macro inputs +242.2 ps,
  E0 pipeline registers +60.7, E1 +203.0, E2 +487.9, E3 +410.3, E4 +492.5, E5 +345.9, lane input
  pins +253.0 ps. With the routed database's SPEF in place of the ECO's it failed, as it should (530
  nets not fully annotated).
* ``flat-timing`` failed on hold in the functional mode (631 s):

  ===========  ==================  ==========================================
  Corner/mode  Setup               Hold
  ===========  ==================  ==========================================
  SS func      +3.6 ps             -9.2 ps (25 endpoints, TNS -98.1 ps)
  SS shift     +315.3 ps           +20.1 ps
  FF func      +287.2 ps           -2.9 ps (28 endpoints, TNS -51.2 ps)
  FF shift     +406.7 ps           +5.4 ps
  ===========  ==================  ==========================================

  The misses are the paths out of lane 0's drain registers into the drain arbiter's west inputs
  (``u_lane0/u_drain.drn_data[64]`` to ``u_drain_arbiter/west_data[64]``, -9.2 ps at SS), which
  sign-off, timing the lane by its view, reads as met (+6.2 ps for ``drn_data[106]``). On that
  path the view puts the lane output at 540.6 ps (clock pin 206.7 ps, clock to output 333.9 ps),
  and flat timing through the lane's netlist at about 530 ps (the register's clock 429.5 ps, its
  output 55.5 ps, then an inverter and the output buffer); the wire and gate after the pin take
  24 ps in the view's run and about 19 ps flat. The help of ``signoff`` reports hold inside a block
  4 to 6 ps worse flat than alone on this kit; here the lane's output paths read about 15 ps
  earlier flat than through the view. The repair that would cover it, a hold margin on the top's
  paths from lane outputs, was not run.
* Passed: both floorplans, withdrawn shapes, SLVT share of both levels, the reset checks of both
  levels, slab read latency, both clock trees (``clk_core`` registers 499.9 to 661.0 ps at SS, mean
  533.7 ps, 27 levels, lanes' clock pins at 227.9 to 237.6 ps; ``clk_noc`` 383.7 to 465.6 ps, mean
  407.4 ps, 18 levels), scan shift of the lane (4 chains) and of the top (24 chains of 810 to 1,198
  flops, 27,343 in all, 568 s), and the routed crossing check in both modes (worst pointer bit
  164.9 ps, worst clock spread over one pointer 137.1 ps against a limit of about 520 ps, storage
  paths at most 246.4 ps).
