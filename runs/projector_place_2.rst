Projector, placement after the limiter rewrite
==============================================

The top was synthesized at commit 2e32262 (serial limiter, split register read, one reset copy a
port) against lane views written from the lane's clock tree database, and placed on the 469.6 x
238.7 um die with the slab pin channels at 11.4 um. Figures are from ``flow/scripts/report_timing.tcl``
on ``3_place.odb`` with placement parasitics and ideal clocks.

======================================  =============================================
Figure                                  Value
======================================  =============================================
top's own cells after placement         40,030, of which 5,499 SLVT (13.7%)
scan flip-flops                         8,240
setup at SS                             WNS -470.5 ps, TNS -36.1 ns
hold at FF, before repair               WNS -16.8 ps
setup at FF                             WNS +19.6 ps
======================================  =============================================

The limiter's own paths are now short, but the placed paths are long wires. The worst runs from
``pass_control/pass_running`` to ``slot_table/slot_in_pass[14]`` (1,417 ps of arrival, 13 of its 24
stages placement buffers of 30 to 130 ps each), and the next from the limiter's view counter into its
operand select over the shadow geometry. The placer spreads the pass engine's registers between the
west region, the bus channel and the east strip, because the shadow geometry, the slot table and the
register file each talk to logic at both ends of the die.

One try kept the limiter, the shadow geometry, the slot table, the pass and retirement control, the
register file and the decoder (16,845 cells) in an inclusive region west of x 105 um. Global placement
diverged: its overflow rose from 0.42 to 0.70 over 2,500 iterations. A second try with only the
limiter, the shadow geometry and the slot table (8,893 cells, 1,288 um2) and with timing- and
routability-driven placement off diverged the same way (overflow 0.59 and rising at 1,600 iterations).
Both runs were stopped and the region script was not kept. Why the placer diverges with a region on this floorplan has not been found.
