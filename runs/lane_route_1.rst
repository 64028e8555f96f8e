Lane, first route to GDS
========================

The lane was run from its floorplan to GDS at commit a74cef8: banks raised to 2.16 um so that their
pins meet the M4 tracks, scan chains stitched by clock gate, each bank clocked by its own buffer from
an ungated branch of the tree, and repair on the worst fifth of the failing endpoints a round. The
first attempt, with the banks at the core's edge, stopped in detailed routing (DRT-0255 at the banks'
pins, after 6,736 violations in the first round), and its tree needed 2,855 hold buffers against 959
here. The figures below are from the full ``signoff run`` on the final database, except where a flow
report is named.

======================================  =============================================
Figure                                  Value
======================================  =============================================
placed cells (sign-off count)           49,919, cell area 6,591 um2, 55.1% of the core
clock tree (``scripts/clock_tree.sh``)  insertion 291.6 to 402.1 ps at SS, skew 110.6 ps,
                                        banks 45 to 65 ps after the registers' mean
setup slack, func                       SS -6.8 ps (1 of 10,751 endpoints), TT +211.9 ps,
                                        FF +314.8 ps
hold slack, func                        SS +10.2 ps, TT +12.5 ps, FF +4.1 ps
setup slack, shift, SS                  +6,683 ps at the 10 ns shift clock
router violations                       0 after 7 rounds of detailed routing (38 min)
DRC (kit deck)                          0
static drop                             0.72% of 0.7 V (limit 1%)
power on the bench workload             100.8 mW, of which the eight banks 84.1 mW
mutants                                 96.7% caught, control mutants 90.0%
coverage                                99.5% of lines, 98.7% of branches
======================================  =============================================

The one setup miss runs from the active configuration set (``u_config.u_active.q[104]``) through
the detector's channel arithmetic, 29 SLVT stages, into ``u_detector.channel_high_2[42]``. The
launch register sits behind the active set's clock gate and is clocked 293 ps after the source, on a
branch that the tree delayed with four balancing buffers. It stands as an open item.

The tree's skew comes mostly from the banks, which arrive up to 65 ps after the registers: each bank's
buffer is fed one level above a leaf and drives 50 fF of clock pins. Feeding them one level higher
again would put them level with the registers.
