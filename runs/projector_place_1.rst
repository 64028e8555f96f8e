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

A second run on the same die capped cell density at 30% in the bus channel and in the gap between the
lane columns, because the placer had packed most of the top's logic into the bus channel. The caps are
lifted after global placement, before legalization. That run reached a setup WNS of -627.7 ps and a TNS
of -27.7 ns (289 endpoints) at SS, with 107,302 overflowing global-route edges, so the caps alone do not
fix the top. Its worst paths are the limiter's multiply and reciprocal, spread from x 46 to 431 um, and
the core reset synchronized into ``clk_noc`` at the south pins, 450 um from the stream ports it flushes
(-77 ps). Every crossing path met its 1.0 ns bound, the worst arriving at 157 ps. Neither run has been
repeated since the lane was widened to 149.0 um, and the lane views for the wider lane have not been
written.
