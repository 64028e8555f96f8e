Projector, fifth route: delay cells and the capped stream end
=============================================================

This run takes the flow of commit 7206145 (``runs/projector_hold_1.rst``, trial G) into the detailed
router. Placement, the tree and global routing are trial G's databases, which the stage stamps of
this commit accept unchanged (4 threads to placement, 6 for the tree and global route). The detailed
router ran with 12 threads, with the flow's default end at round 64, and CI ran beside it.

Global route
------------

==================================  ==================  ==================
Figure (flow report after repair)   Fourth route        Fifth route
==================================  ==================  ==================
overflow                            0 edges             0 edges
setup WNS                           +0.7 ps             -0.5 ps (1 endpoint)
hold WNS                            -3.3 ps (6)         -4.9 ps (7)
slew over the limit                 8 pins              8 pins
standard cells                      53,052              51,004
hold cells after the tree           4,577 BUFx2         2,532 (2,478 HB4)
wire length                         586,341 um          607,564 um
worst 10 um bin after the tree      91.4%               77.9%
==================================  ==================  ==================

Detailed route
--------------

The router's violations after each round:

=====  ============  ============  ===========
Round  Fifth route   Fourth route  Third route
=====  ============  ============  ===========
0      31,060        33,399        26,311
1      13,034        13,740        9,156
2      12,024        12,703        7,910
3      7,789         7,141         3,329
4      7,366         6,576         2,750
5      7,150         not reached   not known
=====  ============  ============  ===========

After round 0 the violations are of the same kinds and layers as on the fourth route (M2
end-of-line keep-outs 6,582 against 6,747, M2 shorts 3,378 against 3,450)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   3378    228   1987     48    870     48    452     14    190      8     21
   eolKeepOut           0      0   6582      0   2348      0   2128      0    375      0     62      0      9

After round 3 the largest groups were M2 end-of-line keep-outs (1,191), M4 keep-outs (920), M2 shorts (863)
and M3 keep-outs (840). Rounds 1 to 3 took 25, 11 and 37 minutes. Clearing the slab gap's west end therefore did not change the
router's course, which shows that the corner was not the main source of the violations. The fourth
route's record took the corner as the cause from the cell density census alone, since that run left no
report of where its violations lay, and the report of round 5 below shows that the inference was wrong.

Where the violations are
------------------------

The flow writes the router's violations after round 5 (``5_route_drc.rpt-5.rpt``, ``-drc_report_iter_step 5``).
Sorted by the centre of each marker::

   7150 violations
   regions [('west column (x 94-105)', 7118), ('slab array (west)', 17), ('slab gap', 15)]
   layers [('M2', 2291), ('M3', 2081), ('M4', 1408), ('M5', 618), ('V3', 302), ('V4', 152), ('M6', 135), ('V2', 82)]
   types [('Lef58EolKeepOut', 3095), ('Short', 2176), ('Lef58SpacingEndOfLine', 653), ('Metal Spacing', 628), ...]
   20 um bins [((80, 100), 3215), ((100, 100), 2064), ((80, 120), 833), ((100, 120), 727), ((80, 140), 207), ...]

All but 32 of the 7,150 lie in the column between the slab array's east edge (x 94.05 um) and lane 0
(x 105.41 um), between y 100 and 150 um. That is where ``pre_global_place.tcl`` holds the register
file and the shadow set's read word, 1,330 cells laid out row by row at 45% in x 95.36 to 104.87 um
and y 97.74 to 142.56 um (``runs/projector_census_1.rst``), beside the pins of slab column 3 and the
lane's west edge. The slab gap's west end, the fourth route's suspect, holds 15. The fourth route ran
the same held column, so its violations were most likely there too, but that run left no report.

State at the end of the session
-------------------------------

The router was still running when this record was written, and it keeps nothing until it ends, so
the run has no routed database, no GDS and no sign-off.

Next
----

* Find why the held register-file column does not route: the rows' pin density beside slab column 3's
  pins and the lane's edge, the tracks left there after the straps, and the nets that cross the
  column, then fix the placement of the register file at that cause, judged by the router's first
  rounds on that column.
