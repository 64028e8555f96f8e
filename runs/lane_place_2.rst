Lane, second placement: prefix adder in the bank loop
=====================================================

The first placement (``lane_place_1.rst``) missed setup at SS by 218.7 ps, 810 of its 986 failing
endpoints in the bank read-modify-write loop, whose 32-bit add had been mapped as a ripple carry. This
run, at commit "Close the bank loop with a prefix adder", changed the RTL only:

* ``prefix_adder`` (new) is a 32-bit Sklansky adder with carry out. Its prefix levels are kept as wires,
  because the flow's single ABC run of the flat lane otherwise turned it back into a ripple chain.
* The bank compares {word, half} a cycle early and turns the result into three one-hot operand selects,
  so one AND-OR level stands before the adder. Saturation comes from the carry out, and the clear and
  drain zeroing share the output gate.
* The detector, magnification and weight stages gained one register stage each (products by 5-bit
  slices, then joined).

======================================  ==============  ==============
Figure                                  Place 1         Place 2
======================================  ==============  ==============
setup WNS at SS (ps)                    -218.7          -47.2
setup TNS at SS (ns)                    -115.7          -1.6
failing endpoints                       986             140
bank ``wdata_in`` slack (ps)            -219            +114.3
hold WNS at FF, before repair (ps)      -10.5           -9.6
cells after synthesis                   43,681          47,092
placed cells (no taps)                  48,378          46,245
SLVT share                              6.5%            8.2%
scan flip-flops                         3,971           4,792
======================================  ==============  ==============

The worst remaining paths are in the magnification slice products (-47.2 ps), the rotation across the
ray (-34.7 ps), the detector (-31.9 ps), the merge into the bank's read register (-24.6 ps), the
reciprocal (-18.6 ps), the weights (-17.9 ps) and the footprint (-16.4 ps). All of them are within 5% of
the period at placement, before the clock tree and repair. The extra stages gained only about 25 ps at
synthesis, because ABC maps the flat lane for area up to the slowest stage; a synthesis with the
arithmetic modules kept as hierarchy gave +153 ps at synthesis for 4,700 more cells, which was not
adopted. The lane bench passed all 12 runs, and the mutant run caught 29 of 30 and 18 of 20, at 99.5% of
lines and 98.7% of branches. The clock tree, routing and sign-off were not run on this database.
