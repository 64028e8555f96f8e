Projector, seventh route: macro pairs apart, slow clock nets split
=================================================================

The sixth route's router (``runs/projector_route_6.rst``) fell to 82 violations after round 20, but
it could not have finished. This run finds why, mends it, mends the clock faults that sign-off would
have found next, and takes the result into the detailed router (commit 20bcbed).

Eight violations that never cleared
-----------------------------------

The router's reports after rounds 5, 10, 15 and 20 of the sixth route each hold the same eight
Metal Spacing markers on M4, one at each pair of slab macros, at y 63.60 and 175.92 um and at the pin
edge of each column (x 18.86, 30.24, 65.94 and 77.33 um)::

   violation type: Metal Spacing
     srcs: inst:u_pass_engine.u_slab_array/slot\[4\].u_slab/u_macro net:u_pass_engine.u_slab_array/slot\[5\].read_data\[0\]
     bbox = (30.2400, 63.6000) - (30.2640, 63.6480) on Layer M4

The two macros of each stack were abutted. The macro's lowest pin, ``rd_out[0]``, lies on M4 from
0.048 to 0.072 um above its outline, and the macro obstructs M4 over its whole outline, so the wire
into the upper macro's pin stood within M4 spacing of the lower macro's obstruction. No route can
clear that. The floorplan now puts the outer macro of each stack 4.32 um further out (the common step
of the M4 tracks, which the pins sit on, and of the row pairs): the macros stand at y 17.28, 63.60,
133.92 and 180.24 um, and the slab gap and the column beside lane 0 keep their place. The floorplan
check now takes a least clearance between macros of one kind (``min_gap_um``, 1.0 um for the slab
macro). On the sixth route's floorplan database it fails::

   check_floorplan: FAIL macro placement fakeram_256x64: u_pass_engine.u_slab_array/slot\[0\].u_slab/u_macro and
     u_pass_engine.u_slab_array/slot\[1\].u_slab/u_macro stand 0.000 um apart; ...

and on this run's it passes ("fixed, on grid, in the core, no overlap, at least 1.0 um apart").

Clock slew and the port registers
---------------------------------

The third route, the last through sign-off, failed its clock check on slew (104.3 ps at TT on 31 of
8,166 clock pins, against 60 ps) and on the port registers of ``clk_core`` (65.0 ps from the mean
against 50 ps). The trunk tree had not been measured by sign-off since. A probe on the first global
route of this run (``ck_probe.tcl`` in a scratch folder: every register, clock gate and macro clock
pin, TT libraries, placement parasitics, no derates) found 51 clock pins over 60 ps:

===================================  ======  ===============  ===========================================
Pins                                 Count   Slew at TT (ps)  Cause
===================================  ======  ===============  ===========================================
slab macro ``clk``                   16      241 to 393       two ``BUFx8`` leaves of eight macros each,
                                                              75 x 90 um, 25 fF a pin
E2 payload registers                 32      78 to 145        gated leaves of 68 to 134 um, one behind a
                                                              repeater of the tree builder's wire repair
voxel gates of slots 5 and 12,       3       60 to 93         leaves of the west tap spanning up to
E3 gate of copy 1                                             120 um
===================================  ======  ===============  ===========================================

The macro's own view limits its clock pin to 227 ps, so the macros also broke the electrical check.
The tree stage now splits every clock net with a register, clock gate or macro pin over 45 ps at SS
(``flow/projector/clock_split.tcl``, before the balance): each macro gets a ``BUFx8`` beside its pin,
the other sinks go in groups of at most 20 x 20 um with a buffer each, and a group more than 50 um
from the driver is reached through repeaters every 50 um. On this run it split 19 nets with 84
buffers. The same probe on the committed flow's global route then found one pin over 60 ps (60.1 ps,
the E3 gate of copy 1) of 8,295.

The port registers of the scan chains are the chains' end flops. The sixth route's order put one
chain head 207.8 ps after the ``clk_core`` mean (SS, placement parasitics, scratch probe
``port_regs.tcl`` on this run's first global route). The scan order now opens and closes each chain
on the two single flops nearest its domain's mean; after the tree the tree stage's own report puts all
eight chains' ends within 1.8 ps of the mean, and the probe on the global route, after the hold
repair and with the SDC's derates, finds them from -40.9 to +32.6 ps of it. These are estimates on
placement parasitics, not sign-off figures.

Global route
------------

Placement and the tree ran at 4 threads, global routing at 4 threads.

==========================  ===================  ===================
Figure                      Sixth route (K)      This run
==========================  ===================  ===================
Overflow                    0                    0
Wire length                 654,194 um           621,373 um
Setup after repair (SS)     -4.5 ps              +0.5 ps
Hold in the flow's report   -33.5 ps             -16.6 ps
(FF)
Hold delay cells            2,932                2,469
``clk_core`` registers      502.0 to 720.7 ps    509.1 to 736.9 ps
(tree stage, SS)
==========================  ===================  ===================

The worst hold path is an E2 payload register (``payload_e2[45]``), now clocked through the split's
repeaters; the routed top's timing ECO repairs hold on the extracted wires.

A first build of this run without the clock split (scratch folder) routed globally with 0 overflow and
setup +0.3 ps, and its router stood at 30,252, 10,416 and 9,490 violations after rounds 0 to 2 (the
sixth route: 30,107, 10,990 and 9,261). It was stopped for the build with the split.

Detailed route
--------------

The detailed router runs with 12 threads from the flow's default schedule (up to round 64). Violations
after each round:

=====  ============  ============
Round  This run      Sixth route
=====  ============  ============
0      29,868        30,107
1      9,920         10,990
2      8,741         9,261
3      3,372         3,758
4      2,394         2,658
5      2,048         2,391
6      1,997         2,254
7      1,775         2,062
8      1,756         1,929
9      1,588         1,753
10     1,134         1,310
11     853           1,020
12     671           873
=====  ============  ============

Rounds 0 to 4 took 15, 15, 10, 17 and 15 minutes by the router's own clock. The router was still
running when this record was written; it keeps no database until it ends.

Where the violations are
------------------------

The router's report after round 5 (``5_route_drc.rpt-5.rpt``), sorted by the centre of each marker
(``drc_regions.py`` in a scratch folder)::

   2048 violations
   regions [('west column (x 94-105)', 2015), ('slab array (west)', 33)]
   layers [('M2', 629), ('M3', 608), ('M4', 464), ('M5', 153), ('V3', 93), ('V4', 39), ('M6', 29), ('V2', 17)]
   types [('Lef58EolKeepOut', 903), ('Short', 596), ('Metal Spacing', 211), ('Lef58SpacingEndOfLine', 178),
          ('Lef58CutSpacingTable', 125), ('Cut Short', 35)]
   10 um bins [((90, 110), 733), ((100, 110), 580), ((90, 150), 434), ((100, 150), 74), ((90, 120), 66), ...]

None of the eight macro-pair markers is left. 1,313 of the 2,048 lie at the column's mouth (x 90 to
110, y 110 to 120 um), against 1,512 of 2,391 on the sixth route after the same round, and the nets
that they name are mostly the register file's own: of the net names in those markers, 1,806 are in
``u_register_file``, 415 in the pass engine and 103 markers involve a supply net (62 on M3, at the
M2 to M5 via stacks of the top's grid). The second place, x 90 to 100, y 150 to 160 um (434), is the
column's north end beside slab macro 14.

.. image:: projector_route_7.png

The picture (``make projector-image`` on the global-route database, with the report after round 5)
shows the cells in blue, the lanes and slab macros in orange, the straps in green and the router's
violations in magenta: at the column's mouth west of the bus channel, at its north end, and a few in
the pin channel between slab columns 2 and 3.

Trial Q: the held register file ordered by its connections
----------------------------------------------------------

The register file is held in the column at 35%, laid out row by row. Until now the rows took its
cells in name order, which puts the registers of one word side by side, so that each bit's read
multiplexers reach across the column's whole height, through the mouth. Trial Q (scratch worktree and
build folder, from this run's floorplan, placement, tree and global route at 4 threads) orders the held
cells by their connections first: from name order, each cell takes the mean rank of the cells that
share a net with it (1,319 nets joining 2 to 32 held cells), for 40 rounds, ranked again after each.
The summed rank span of those nets fell from 418,874 to 117,805. At global route:

==========================  ===================  ===================
Figure                      This run             Trial Q
==========================  ===================  ===================
Overflow                    0                    0
Wire length                 621,373 um           615,862 um
Setup after repair (SS)     +0.5 ps              +0.4 ps
Hold in the flow's report   -16.6 ps (clk_core,  -5.3 ps (clk_noc,
                            FF)                  FF); clk_core -0.8
Hold delay cells            2,469                2,536
Clock split                 84 buffers, 19 nets  96 buffers, 22 nets
Mouth after the tree        811 cells, 56.8%,    728 cells, 60.6%,
(x 94.1-105.4, y 110-124)   17.36 pins a um2     15.44 pins a um2
==========================  ===================  ===================

The ordering is committed with this record (commit 0a15daa). Its detailed router was started beside
this run's at 10 threads, to stop after round 5 and keep its database. Violations after each round:

=====  ============  ============
Round  Trial Q       This run
=====  ============  ============
0      28,239        29,868
1      8,403         9,920
2      7,256         8,741
3      1,831         3,372
=====  ============  ============

It had not reached round 5 when this record was written.

