Projector, first placement at 1.0 GHz
=====================================

The top was synthesized with the lanes as black boxes and placed at 451.4 x 238.7 um, with the four lanes
entered as provisional abstracts of their planned outline (143.0 x 111.8 um, pins by the lane's own pin
script, no timing arcs inside), at the commit "Add the projector flow and lane views for the top".

======================================  =============================================
Figure                                  Value
======================================  =============================================
top's own placed cells (no taps)        47,597, of which 7,040 SLVT (14.8%)
scan flip-flops                         9,194
taps                                    9,020
utilization (cells, taps, macros)       77% of the core
setup at SS                             WNS -683.7 ps, TNS -9.8 ns
hold at FF, before repair               WNS -17.4 ps
global route estimate                   99,442 overflowing edges, most on M2 to M4
======================================  =============================================

The picture (``projector_placed_1.png``, which does not draw the macros and lanes) shows the cause. The
top's own logic came out at three times the plan's 16,000 instances, and the floorplan leaves it only the
slab array's pin channels, the 11.9 um bus channel, the 10.4 um gap between the lane columns and the
east strip. The logic is packed into those strips, and the worst path, inside the limiter's reciprocal,
crosses the die through a chain of placement buffers:

.. code-block:: text

   u_pass_engine.u_cone_limiter/u_reciprocal/seed_2[3]  ->  .../estimate_low_3[30]
   BUFx6f 59 ps, MAJx2 128 ps, BUFx6f 59 ps, XNOR2x2 102 ps, ... 1,625.6 ps of arrival
   -683.7 slack (VIOLATED)

This run is judged at global placement and went no further. The fix needs room for the top's logic: a
wider die or a region for the limiter and the decoder beside the slab array, and less logic in the top
(the two 129-bit FIFOs, the output buffer and the limiter hold most of its 9,194 flip-flops). That work
is open.
