Projector, first own clock structure
====================================

The stock tree of the third route spread the ``clk_core`` registers over 150 to 216 ps in 27 to 28
levels, clocked the lanes about 100 ps before the top's registers and took 8,360 hold buffers, most of
them on scan shift paths. This run replaces it with a structure of the top's own and compares both on
one placement.

Both trees were built from the same placed top (commit 6ea4c41 up to placement, early lane views taken
from the lane's clock-tree database, 3 threads). The stock flow ran from an export of that commit. Clock
figures of the stock tree are from ``scripts/clock_tree.sh`` with placement parasitics and no derates.
TT slew and slack were read in an OpenROAD session with placement parasitics.

The structure
-------------

Each clock gets a trunk of ``BUFx12f`` buffers up the gap between the lane columns, from its south pin
to the bus channel (``flow/projector/pre_cts.tcl``). Every register region (the west region, the
bus channel's two halves, the east strip and the gap), the slab macros and each lane clock pin get a
tap of their own on the trunk. The tree builder then builds one tree below each region tap, clustered at
20 sinks and 30 um, and one below each clock gate, which is first moved to the middle of its registers.
The slab macros stay on the clock net and get a balanced tree of their own. After the tree
(``flow/projector/post_cts.tcl``), delay buffers are added at the tap inputs so that every region's
registers reach the latest region's mean, and each lane pin is driven early by the lane's insertion
delay (298.8 ps at SS, the middle of its clock tree paths in ``lane_slow.lib``). Leaves that are still
early against the domain's 90th percentile get delay buffers too. The scan chains are then put in the
tree's depth-first order, so that neighbours share a leaf.

Results
-------

The figures for the new structure were read on the tree database before repair
(``4_1_pre_repair_hold_setup.odb``), in a session that ran ``post_cts.tcl`` up to the repair. Its
arrivals are late arrivals at SS with the SDC's derates, so they are a little higher than
``clock_tree.sh`` would read.

================================  ==============================  ==============================
Figure                            Stock tree                      Own structure
================================  ==============================  ==============================
``clk_core`` registers at SS      662.4 to 874.4 ps (212.0 ps),   491.6 to 551.8 ps (60.2 ps),
                                  32 levels                       mean 512.8 ps
``clk_noc`` registers at SS       502.9 to 662.1 ps (159.3 ps),   448.7 to 526.3 ps (77.6 ps),
                                  20 levels                       mean 469.1 ps
lane clock pins at SS             325 to 397 ps before the        197.9 to 216.9 ps, 296 to 315 ps
                                  register mean                   before the register mean
slab macro clock pins at SS       -126.4 to +86.2 ps from the     tree mean 539.6 ps, before the
                                  register mean                   leaves were padded
shift paths within one leaf       not counted                     7,046 of 8,166
delay buffers in the clock tree   none                            83 at taps, 1,290 at leaves
clock slew at TT                  128.7 ps worst, 10 of 8,186     not measured
                                  pins over 60 ps
hold buffers from repair          8,926 (15.9% of 56,228)         4,632 (repair log)
setup WNS at SS after repair      +2.5 ps (repair log), -0.9 ps   -11.8 ps at scan_out[6]
                                  in a timing session             (repair log)
================================  ==============================  ==============================

Tap balance before the leaves, from the flow's lines::

   clock_balance: clk_core east             mean  408.2 ps, goal  471.3 ps, 4 pad buffers
   clock_balance: clk_core west             mean  471.3 ps, goal  471.3 ps, 0 pad buffers
   clock_balance: clk_core channel_east     mean  353.5 ps, goal  471.3 ps, 8 pad buffers
   clock_balance: clk_core gap_south        mean  152.6 ps, goal  471.3 ps, 21 pad buffers
   clock_balance: clk_core slab             mean  539.6 ps, goal  471.3 ps, 0 pad buffers
   clock_balance: clk_core lane:u_lane0     mean  216.4 ps, goal  172.5 ps, 0 pad buffers

What failed or is open
----------------------

The first three trials of the new structure stopped in the hooks: the tree builder found no gated net
whose synthesis name holds a hierarchy separator (CTS-0056), so these nets are renamed, and the
balance found no arrivals until the timer was updated. The full tree stage with repair was started
again on the committed scripts but had not ended when this record was written, so the hold buffer
count, the setup WNS after repair, the TT clock slew and the port register skew of the new structure
are not known yet.

The slab macros' own tree comes out 68 ps later than the west region. Padding only delays, so the
macros stay about 27 ps behind the final register mean. The lane taps, which hang on the trunk where it
crosses the bus channel, were 25 to 45 ps later than the tap goal. The leaves' padding then moved the
register mean by 41 ps, so the lanes' registers end within 16 ps of the top's. The gap's few
registers take about 20 delay buffers a tap, which an earlier trunk stop would save.
