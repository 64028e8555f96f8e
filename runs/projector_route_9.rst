Projector, ninth route: the decoder and drain-abort mends, the Gray pointer bound
=================================================================================

This run takes the top from synthesis to GDS after three changes that reach its netlist and
constraints (flow inputs of commit 9ee525e, unchanged through 426385a): the decoder loads a geometry
record's lane only from the record's own header, the output port tells the drain arbiter through a
new single-bit synchronizer when each window's trailer has left ``m_axis``, so that a noc reset that
loses any beat of a window sets STATUS bit 4, and each Gray pointer bit is bounded by 500 ps instead of
1,000 ps. It also closes design review R10 with the routed crossing report. Every stage ran at the
thread count that ``make all`` pins (the router at 12, the global router at 4, the rest at 4).

The lane was rebuilt from a clean build folder on a new machine with ``make lane-final lane-eco`` and
``make lane-handoff`` (1 h 27 min). Its full ``signoff run`` gave SIGNOFF PASS with every figure of
``runs/signoff.csv`` unchanged (setup +3.6 ps at SS, hold +4.5 ps at FF, 47,084 synthesized cells,
210,511 um of wire), so the top was built against the same lane views as the eighth route.

Stages
------

=====================  ==============================================  ==================================
Stage                  This run                                        Eighth route
=====================  ==============================================  ==================================
synthesis              1.0 min                                         not recorded
tree stage             6.6 min; after its repair setup +0.4 ps,        setup met, 2,654 hold delay cells
                       hold met with 2,460 ``HB4xp67`` delay cells
global route           0 overflow after 15 extra rounds (13 min);      0 overflow after 14 extra rounds
                       after repair setup -0.8 ps (1 endpoint)
detailed route         0 violations after round 21, 1 h 13 min 41 s,   0 after round 27, 1 h 41 min 50 s,
                       548,138 um of wire, 554,372 vias, peak 21 GB    546,005 um, 550,386 vias, 22 GB
final report           setup -54.4 ps at SS (TNS -2.55 ns), hold       setup -49.5 ps (TNS -2.80 ns),
                       -41.0 ps, 131 pins over the slew limit          hold -10.0 ps, 173 slew pins
=====================  ==============================================  ==================================

The router's violations after each round:

======  ======  ======  ======  ======  ======
Round   Count   Round   Count   Round   Count
======  ======  ======  ======  ======  ======
0       29,846  7       152     14      17
1       8,033   8       114     15      13
2       6,835   9       106     16      12
3       1,352   10      48      17      10
4       772     11      32      18      5
5       440     12      31      19, 20  4
6       259     13      24      21      0
======  ======  ======  ======  ======  ======

The worst setup path is the drain merge again, ``u_drain_arbiter/state[2]`` to
``u_drain_arbiter/u_buffer/g_entry[1].value[38]``: the state register's decode drives three
``BUFx12f`` repeaters (about 40 ps of wire each, slews of 105 to 145 ps) to the ``AO221x2`` that selects
the lane's beat, and two ``BUFx12`` repeaters on to the buffer entry, 915 ps from the launch clock
pin. The worst hold path (-41.0 ps at SS in the flow's report) runs between two geometry shadow words
of views 0 and 1.

Crossings
---------

``make projector-crossings`` on the routed database with its extracted parasitics (``6_final.odb``
and ``6_final.spef``, flow variant ``base``) checked both modes and passed. Functional mode:

=================  ==========  =========  ================  ===============
Direction          Kind        Endpoints  Longest delay     Worst slack
=================  ==========  =========  ================  ===============
clk_noc to core    pointer     8          164.9 ps          315.3 ps
                   storage     129        246.4 ps          732.0 ps
                   toggle      1          192.8 ps          781.9 ps
                   reset       2          317.8 ps          666.0 ps
clk_core to noc    pointer     8          124.5 ps          352.5 ps
                   storage     129        233.6 ps          744.1 ps
                   reset       2          317.7 ps          663.3 ps
=================  ==========  =========  ================  ===============

For each pointer, the check takes each bit's launch clock arrival less its capture clock arrival
(late launch against early capture, and early against late) and reports the spread over the four
bits, which must stay below the shorter period less the bound:

======================================  ============  ==============  =============
Pointer                                 Clock spread  Arrival spread  Source period
======================================  ============  ==============  =============
input FIFO write pointer (into core)    137.0 ps      296.3 ps        1,250 ps
input FIFO read pointer (into noc)      131.9 ps      253.6 ps        1,000 ps
output FIFO write pointer (into noc)    134.0 ps      258.5 ps        1,000 ps
output FIFO read pointer (into core)    136.0 ps      253.3 ps        1,250 ps
======================================  ============  ==============  =============

The arrival spread adds the longest bit delay to the clock spread and takes the other bit's delay as
zero, so a bit launched at one edge reaches its synchronizer at least 740 ps before any bit launched at
the next edge can. The bit with the longest delay into ``clk_core`` (164.9 ps) is
``u_input_fifo.write_binary[3]``, the register that synthesis shares between the binary count and
the top Gray bit. The shift mode's figures are the same paths against 10 ns periods. Reading the
parasitics gave 40 warnings for the nets and pins of one cloned clock gate in the slab read pipeline
(``clone_1_u_pass_engine.u_slab_read_pipeline/u_gate_e2.u_icg``), whose name the SPEF spells
differently; none of them lies on a crossing.

Sign-off of the routed database
-------------------------------

``signoff run signoff/projector.toml -D variant=base -j 5`` on the final database before the timing
ECO (not recorded in ``runs/signoff.csv``, since the ECO's database is the one to sign) gave SIGNOFF
FAIL in 65 minutes, with 27 checks passed:

============  ======  ==========================================================================
Check         Result  Detail
============  ======  ==========================================================================
slack         open    setup -54.4 ps at SS, 118 of 18,018 endpoints (2.55 ns in all), worst
                      ``u_drain_arbiter/state[2]`` to ``u_buffer/g_entry[1].value[38]``; met at TT
                      (+147.4 ps) and FF; hold -41.0 ps at SS (103 endpoints), -24.0 ps at TT,
                      -19.4 ps at FF, worst ``view[0].field[4].word[17]`` to the scan input of
                      ``view[1].field[7].word[29]`` in the geometry shadow
electrical    fail    slew over 0.32 ns on 131 pins at SS, worst ``u_drain_arbiter/_2469_/A``
                      (0.4315 ns)
record        fail    the figures differ from ``runs/signoff.csv``, which holds the eighth route's
                      timing ECO database; among them 30 exceptions against 26 (the window-sent
                      toggle's bound and hold exclusion in each mode)
drc           pass    0 violations on 226 of 1,128 windows; 270,570 markers in 19 rules that stock
                      blocks break too, not judged
lvs, routing  pass
clocks        pass    clock slew 51.0 ps at TT, port register skew 31.8 ps, clk_core latency 521 ps
                      at SS
power, ir     pass    522.5 mW on the sustained workload (512.1 mW in the macros; an estimate, since
                      every macro view is typical only), static drop 1.56% (10.9 mV)
crossings     pass    structure of every crossing, the new toggle included
mutants       pass    30 of 30 and 20 of 20; coverage of lines 99.3% and of branches 98.4%
others        pass    lock, design, bench, gatesim, rtl, equiv, placement, size, structure, grid,
                      parasitics, corners, macros, constrained, sdc, exceptions, levels, goals
============  ======  ==========================================================================

Own checks on the routed database
---------------------------------

``scripts/flat_timing.sh`` on the routed database with the lanes' ECO databases (437 s):

===========  ==================  ==========================================
Corner/mode  Setup               Hold
===========  ==================  ==========================================
SS func      -54.4 ps (118)      -41.0 ps (165 endpoints, TNS -2.96 ns)
SS shift     +315.3 ps           +15.5 ps
FF func      +270.1 ps           -20.7 ps (170 endpoints, TNS -1.54 ns)
FF shift     +406.7 ps           +1.7 ps
===========  ==================  ==========================================

Setup and SS hold equal sign-off's; FF hold is 1.3 ps beyond sign-off's -19.4 ps. In the shift mode
sign-off reads -41.0 ps of hold at SS on the geometry shadow's scan link, where flat timing reads
+15.5 ps; the difference has not been traced. ``scripts/scan_shift.sh`` shifted and compared all 24
chains (810 to 1,198 flops, 27,343 in all) with the lanes' ECO databases and passed (411 s).

Timing ECO
----------

``make projector-eco`` read setup -54.4 ps and hold -41.0 ps at SS (-19.4 ps at FF) before repair,
and setup +5.1 ps, hold +6.4 ps at SS and +5.2 ps at FF after it, with no pin over the slew limit,
289 new or changed cells and the wiring of 278 nets removed. Its router then stopped in round 0 with
DRT-1231, no access point for the scan-enable pin of ``u_packet_decoder/record_low[116]``. The
register is unchanged, its net (``net2040``, 53 pins) kept its wiring, and the nearest new cell in its
row, the hold cell ``hold4949``, stands with one cell (``_2951_``) between them. The script now
reads the pin from its log, legalizes the repair's cells in that row within a micron of the register
outside a placement blockage, routes again, and moves the register itself when the router stops at
the same pin a second time. The second run moved ``hold4949`` 0.5 um (into the row below) and stopped
at the same pin; the third run did the same, stopped again, moved the register 3.24 um south (twelve
rows) and routed again. That attempt passed the point where the first two had stopped. Each restart
began round 0 with the stopped attempt's violations (1,610, then 3,237 at the first report), and the
run was stopped with the session's end in round 3. The ECO now routes in sessions of its own, each
from the placed database; that run, its two rounds and the sign-off of its database are in
``runs/projector_eco_2.rst``.
