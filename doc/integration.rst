Integration notes
=================

This page is for the chip team that places the projector. The projector is one hard macro with the
ports of the interface specification, built on ASAP7 with signals on M1 to M7 and the supply on M8 and
M9. Six projectors sit on the chip, and each is built from this repository unchanged.

Views
-----

The hand-off views of each level are the GDS, the LEF abstract, Liberty views at the slow, typical and
fast corners, the netlist, the SPEF and the SDC of each mode. Each Liberty view is to be written in a
session with one corner loaded, from an SDC without ``set_driving_cell``, so that the fast view holds the
fast clock-to-output delays. The flow reaches placement at both levels at present, so none of these views
is built yet.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_noc`` (800 MHz) are asynchronous to each other and enter on the south
edge. The stream ports are timed on ``clk_noc`` with 500 ps of input delay and 625 ps of output delay,
counted from the mean clock arrival at the port registers, so the chip's clock tree must deliver
``clk_noc`` to the projector with the latency that the top level's own tree assumes. Both resets may be
asserted at any time and must stay low for at least 24 ns. They are synchronized inside, and a reset
takes effect three edges of its own clock after the pin falls.

Scan
----

The projector has 24 chains on ``scan_in`` and ``scan_out``: chains 0 and 1 on ``clk_noc``, 2 to 7 on the
top's ``clk_core`` logic, and four in each lane. ``scan_en`` is 1 in shift, when each clock runs at
10 ns from its own pin. ASAP7's scan flip-flop has only an inverted output, so a chain inverts its data
when it holds an odd number of inversions, and the stitched chain report gives, for each chain, whether
``scan_out`` is inverted.

Power
-----

The supply is VDD and VSS at 0.7 V. The specification's macro figures give 160 mW for the 32 window banks
and 64 mW for the 16 slab macros, and the logic and clock are estimated at about 80 mW, so about
300 mW in all. These are estimates from typical macro views. The top's grid ends in M8 and M9 straps of
1.6 um at a pitch of 8.64 um, and it assumes the chip's bumps on a 40 um square pitch for each rail, VDD
and VSS offset by 20 um, so that at least one pair of straps lies under every 16 um bump pad. The static
drop limit of 3% is shared out as 2% for the top and 1% inside each lane.

Keep-out
--------

The 50 x 40 um northeast corner of the projector holds no cells and no wires on any layer, for the chip's
repair and trim fuse bank. The chip may route its own fuse wiring there.
