Projector, first clock tree
===========================

The placed top of ``projector_place_2.rst`` was taken through the clock tree and its repair at commit
a74cef8 (scan chains stitched by clock gate, slab macros on their own buffers from ungated branches,
hold buffers up to 40% of the cells). A first attempt stopped in legalization: the tree builder had
left three buffers on the northwest lane's edge at the core's top, beyond the detailed placer's default
search, which is now widened after the tree. Clock figures are from ``scripts/clock_tree.sh`` with
placement parasitics; slack is the flow's repair log.

======================================  =============================================
Figure                                  Value
======================================  =============================================
``clk_core`` tree                       6,496 register and 20 macro sinks, 2,059 buffers and
                                        inverters, 162 clock gates, 39 levels
``clk_core`` registers at SS            685.6 to 1,143.8 ps, mean 831.4 ps
lane clock pins at SS                   410.8 to 428.1 ps, 403 to 421 ps before the registers'
                                        mean (the lanes' own insertion is about 300 ps)
slab macro clock pins at SS             675.5 to 1,143.4 ps (-156 to +312 ps from the mean)
``clk_noc`` tree                        1,744 registers, 22 levels, 418.8 to 675.6 ps at SS
setup after repair, SS                  WNS -409.3 ps, TNS -34.0 ns, 382 failing endpoints
hold after repair                       met with a 10 ps margin, 9,815 hold buffers
======================================  =============================================

The tree is the top's main fault. Its registers spread over 458 ps at SS, because the builder
balances the 162 gated branches against the ungated tree only coarsely, and the pass engine's
registers sit far apart (``projector_place_2.rst``), so many leaf nets run over 100 um. The hold
buffers follow from that spread. The setup misses are the long placed paths of the pass engine,
made worse where the capturing register is early.
