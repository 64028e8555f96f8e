Projector, census 1: routability of the bus channel
===================================================

The third route (``projector_route_3.rst``) started detailed routing from a global route with 854
edges of overflow, most of it in the bus channel at x = 320 to 360 um. This record counts the nets
that cross the two hotspots, finds the cause and judges one fix at global route. Both runs below were
built from synthesis to global route with lane views written from the lane's clock-tree database
(the lane's final views did not exist yet), four threads each. The baseline is the flow of commit
6ea4c41, which is the third route's flow; the trial is commit 18740fe. Neither run was routed in
detail, and no layout picture was drawn.

Census
------

``scripts/route_census.py`` reads the global route's guides, traces each net that crosses a cut
line through buffers to its logic ends, and sorts it by bus. Tracks are counted after supply wires
and obstructions. At a vertical cut through the channel (y = 113.94 to 125.82 um) the three
horizontal layers hold 742 tracks, 682 of them free (M2 270, M4 247, M6 165).

==================  ==========================  ==========================
Cut x = 340 um      Baseline (6ea4c41)          Trial (18740fe)
==================  ==========================  ==========================
configuration       144                         23
drain               135                         235
scan                89                          59
slab bus            88                          55
status              60                          27
other top logic     66                          32
clock               22                          19
reset               13                          9
all crossings       617 of 682 free tracks      459 of 682 free tracks
==================  ==========================  ==========================

Other cuts through the channel gave 614 (baseline) and 485 (trial) at x = 350 um, and 400 and 428
in the trial at x = 300 and 200 um. The "configuration" class of the baseline is mostly the register
file's inputs. Global placement put 1,304 of the register file's cells in the east strip, beside the
reply's consumer, so the decoder's register bus, the shadow set's read word, the slot table's counts
and the pass control's status all ran the length of the channel. The drain count of the trial
includes the reply path to the output stream, which now starts at the west end of the channel.

The slab array's east pin channel (cut y = 150 um, x = 66 to 77 um, vertical layers) carried 487
nets in the baseline against 668 free tracks, and 315 in the trial. Its nets are the slab pipeline's
read and write data of the upper macros. It is not overflowed at global route in either run.

Fix and result
--------------

The register file and the shadow read word that it reads are now held in the column between the slab
array and the west lanes, level with the channel, through global placement, laid out row by row at a
density of 45% (``flow/projector/pre_global_place.tcl``). From there only its reply and a few status
bits cross the channel.

==============================  ====================  ====================
After the tree, global route    Baseline (6ea4c41)    Trial (18740fe)
==============================  ====================  ====================
overflow                        841 edges             0
setup WNS at SS after repair    -26.0 ps              +0.6 ps
hold buffers after the tree     8,926                 8,929
==============================  ====================  ====================

The placer's own region support was tried first, as a fence of the same cells. Its region overflow
stayed at 1.04 for 2,000 rounds, and that run was stopped.

Global placement
----------------

With the 10% density caps on the channel and the lane column gap, global placement diverges once its
overflow falls to about 0.2. ``flow/projector/placement_probe.tcl`` placed the trial's netlist to an
overflow of 0.1 in four variants, then legalized and routed it globally without the tree:

======================================  ========================  ====================
Variant                                 Placement                 Global route overflow
======================================  ========================  ====================
caps at 10% (the flow)                  diverged, back to 0.247   0
caps removed                            converged, 0.099          7,632 edges
caps removed, routability-driven        converged, 0.099          6,354 edges
caps at 25%                             diverged (0.65)           stopped
held registers released, caps at 10%   diverged at 0.19          not run
======================================  ========================  ====================

The caps are therefore the cause of the divergence, and the held registers are not. The caps also
keep the channel routable, so the flow keeps them and stops at an overflow of 0.3.

Lane obstruction
----------------

The lane abstract written from the clock-tree database covers M1 to M6 with one obstruction each, so
a top net on M6 over a lane (``net1771`` in the third route) can only come from global routing left
with overflow, which the flow allowed then. Global routing now stops on overflow, and no route was
drawn in this record to confirm it.
