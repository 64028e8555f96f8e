Lane, first placement at 1.0 GHz
================================

The first synthesis and placement of the full lane (Z = 2) ran with the flow in ``flow/lane`` at commit
"Add the kit set-up, the lane flow and its floorplan checks", 8 threads. The outline was widened from
the plan's 118.4 x 92.9 um to 143.0 x 111.8 um before placement, because the lane synthesized to 5,456 um2
of cells against the 3,400 um2 of the first estimate, and the floorplan then held 52.2%.

============================  =============================================
Figure                        Value
============================  =============================================
cells after synthesis         43,681 (3,971 flops)
placed cells (no taps)        48,378, of which 3,149 SLVT (6.5%)
taps                          2,284
utilization                   52.2% at the floorplan, 54.7% placed
setup at SS, placed           WNS -218.7 ps, TNS -115.7 ns, 986 endpoints
hold at FF, placed            WNS -10.5 ps (before the tree and repair)
scan                          3,971 flops in 4 chains of 992 to 993
============================  =============================================

The timing report (``3_place_timing.log``) shows the bank read-modify-write loop as the worst path:

.. code-block:: text

   0.0  218.0  218.0 ^ g_bank[2].u_bank.u_ram.u_macro/rdata_out[0] (fakeregfile_128x64)
   2    1.8   17.1   27.9  592.9 v _74627_/Y (MAJx2_ASAP7_75t_SL)
   ...
                          1074.7   data arrival time
                           920.0   data required time
                          -154.7   slack (VIOLATED)

About 20 of the 27 gates on it are MAJ cells in a chain, so the 32-bit half adder was mapped as a ripple
carry. 810 of the 986 failing endpoints are on this loop. The rest miss by about 105 ps in the
magnification, weight, detector and reciprocal stages. The layout picture (``lane_placed_1.png``) shows
the eight banks along the south edge in mirrored pairs, the pins along the north edge, and the pin
channels between the bank pairs filled with logic.

The fix that follows is in the RTL: a parallel-prefix adder in the bank loop with its forwarding select
taken ahead of it, and further pipeline splits in the four arithmetic stages. The clock tree, routing and
sign-off were not run on this database.
