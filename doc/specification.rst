Truro-PRJ specification
=======================

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator. It
receives voxel planes and configuration packets on a 128-bit AXI4-Stream input, projects each 32 x 32
voxel tile through 16 planes for four views at once, and returns each view's detector window of 16 rows
by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output. It is built on ASAP7 at 1.0 GHz as a top
level (``projector``) and four copies of one hardened partition (``lane``), with 48 SRAM macros in all.
Ports, packets, registers and the exact arithmetic are given in the interface specification (Interface).
This document gives the structure, the clocking, the memories, the floorplan and the budgets that the
implementation follows.

Levels and units
----------------

=============  =============================================================================================
Level          Contents
=============  =============================================================================================
``projector``  stream ports and both clock-domain crossings, packet decoder, register file, cone-angle
               limiter, slab circular buffer of 16 macros with its slot table, read sequencer and six-cycle
               read pipeline, retirement controller, window status, drain arbiter, ``u_lane0`` to
               ``u_lane3``
``lane``       projection pipeline of one view and its window of eight 1R1W banks
=============  =============================================================================================

A pass works as follows. Plane loads fill free slots of the slab buffer. A pass command names a tile, a
base plane and the number of planes to retire afterwards. The limiter computes each view's z-limits for
the tile, and the pass starts once the lanes are idle and its first planes are loaded. The read sequencer
then walks the plane groups in rising z and, inside each group, the 1,024 columns in raster order, one
column of Z voxels a cycle, and sends each group to all four lanes. Each lane computes the detector
position of every voxel, forms its bilinear footprint, and adds it into its window banks. When every lane
has committed a group, the retirement controller frees its planes for the next loads, so loads overlap
the computation in steady state. At the end of the pass each lane drains its window through the drain
arbiter, which sends it as an output packet.

Clocks, modes and resets
------------------------

============  ========  =================  =================================================================
Clock         Period    Uncertainty        Domain
============  ========  =================  =================================================================
``clk_core``  1.000 ns  30 ps setup,       all computation, both levels
                        8 ps hold
``clk_noc``   1.250 ns  25 ps              the two stream interfaces, top level only, asynchronous to
                                           ``clk_core``
============  ========  =================  =================================================================

In the ``shift`` mode each clock runs at 10 ns from its own port and ``scan_en`` is 1. Timing is signed
off at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% on-chip variation and a 10% derate on the
macros, whose views are typical only. Figures that rest on those macro views are estimates.

``core_rst_n`` and ``noc_rst_n`` are sampled by three flip-flops of their own domain and then used as
synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset. The top holds off the
assertion of its synchronized core reset by four ``clk_core`` cycles, so that ``s_axis_tready`` is low
before any ``clk_core`` logic enters reset, and the lane gets that reset, registered once more, on its
``core_rst_n`` port. What each reset does, and its minimum length, are in the interface specification.

Clock distribution
~~~~~~~~~~~~~~~~~~

Both clocks enter on the south edge on M5, in the gap between the lane columns (x 254.45 to 264.82 um):
``clk_noc`` at x 255.900 um and ``clk_core`` at x 262.764 um (Projector pin order). Each clock has a
trunk of buffers that runs north from its pin up the gap. Its loads are sorted into groups, and each
group hangs on a tap of the trunk, which is a buffer of the trunk's type fed from the trunk buffer
nearest the group. Because each group has a separate tap, the groups can be delayed one by one
after the trees below the taps are built. The structure is built by ``flow/projector/pre_cts.tcl``
before the tree stage and balanced by ``flow/projector/post_cts.tcl`` after it. It is the default
(``TOP_CLOCK_TREE=trunk``), and its settings are these:

========================  =======================  ===============================================
Setting                   Value                    Use
========================  =======================  ===============================================
``CTS_TRUNK_BUFFER``      ``BUFx12f_ASAP7_75t_L``  trunk and tap buffers
``CTS_TRUNK_PITCH``       40 um                    largest spacing of the trunk buffers
``CTS_CLUSTER_SIZE``      20                       most sinks in one cluster of a tree
``CTS_CLUSTER_DIAMETER``  30 um                    largest diameter of a cluster
``CTS_BUF_LIST``          ``BUFx12f``, ``BUFx8``,  buffers of the trees below the taps
                          ``BUFx4f`` (LVT)
``CTS_PAD_BUFFER``        ``BUFx2_ASAP7_75t_L``    delay buffer at taps and leaves
``CTS_PAD_STEP``          15 ps                    delay counted for one delay buffer
``CTS_PAD_PERCENTILE``    90                       share of a clock's registers that sets the
                                                   goal of the leaves
========================  =======================  ===============================================

Trunk and taps
^^^^^^^^^^^^^^

The trunk starts at y 4.0 um and ends level with the clock's northernmost tap. Its buffers are spaced
evenly, at most one pitch apart, and each drives the next. If placement left a buffer on the clock
port, the trunk starts below that buffer. The loads are grouped by where they stand after placement:

=================  ===============================================  ================================
Group              Loads                                            Tap
=================  ===============================================  ================================
west region        registers and clock gates west of the lanes      at the bus channel's west end,
                   (x below 105.41 um)                              3 um west of the lanes
bus channel, west  registers and clock gates between x 105.41 and    beside the trunk buffer at the
and east halves    413.86 um that are in neither gap group, split    bus channel
                   at the gap's centre line (x 259.63 um)
east strip         registers and clock gates east of the lanes      at the bus channel's east end,
                   (x from 413.86 um)                               3 um east of the lanes
gap, south and     registers and clock gates in the gap, more       beside the trunk buffer nearest
north              than 2 um south or north of the bus channel      the loads' mean height
slab macros        the clock pins of the 16 slab macros             as the west region
lane 0 to lane 3   the lane's ``clk_core`` pin                      in the bus channel beside the
                                                                    lane's clock pin
=================  ===============================================  ================================

The taps of the west region, the slab macros and the east strip stand at the ends of the bus channel
and are fed along it, at the channel's middle height, from the trunk buffer at the channel. From a tap
on the trunk, the tree builder drew its first branches straight across a lane, where the top has no
horizontal routing layer, and global routing overflowed on them (run record "Projector, hold buffers
and density in the slab gap"). A group without loads gets no tap. The lanes and the slab macros are clocked by ``clk_core`` only, so
``clk_noc`` has region taps alone.

Before the tree is built, every clock gate is moved to the mean position of the registers and gates
that it drives, so that its gated branch stays short. The tree builder then builds a separate tree
below each region tap, below the slab tap and below each clock gate. Each tree is clustered at no more
than 20 sinks within 30 um and estimated with M5 clock wires. The trunk and the lane taps are left as
placed, and the lane's clock pin is driven straight from its tap. Gated nets whose synthesis names hold
a hierarchy separator are renamed first (``clock_gated_``\ *n*), because the tree builder does not find
them by name otherwise (CTS-0056).

Sizes
^^^^^

The trunk of ``clk_core`` runs at x 262.764 um and that of ``clk_noc`` at x 255.900 um, both inside the
10.368 um gap. Every group except the two in the gap hangs on the trunk where it crosses the bus
channel, whose middle is at (113.94 + 125.82) / 2 = 119.88 um. With no registers in the gap north of the channel, this
is the northernmost tap, and each trunk spans 119.88 - 4.0 = 115.88 um. At a pitch of 40 um that is
115.88 / 40 = 2.90, rounded up to 3 intervals, so each trunk has 4 buffers, 38.63 um apart, at y 4.00,
42.63, 81.25 and 119.88 um. Registers in the gap north of the channel move the end of the trunk up to
their mean height. A trunk over the whole core height (to y 237.60 um of the 238.68 um die) would span
233.60 um, which needs 6 intervals and 7 buffers, the most that a trunk can have.

``clk_core`` has at most 11 taps: six regions, the slab macros and four lanes. With registers in the
west region, both halves of the bus channel, the east strip and the gap south of the channel, as in
``runs/projector_clock_1.rst``, it has 10. ``clk_noc`` has one tap for each region that holds its
registers, which includes the west region and the east strip, where the stream ports are registered.

The lane's ``clk_core`` pin lies 59.868 um from the lane's west edge (Lane pin order), at x 165.276 um
for lanes 0 and 1 and x 324.684 um for lanes 2 and 3. The wire from the ``clk_core`` trunk to the lane
taps is therefore about 97.5 um long to the west lanes and 61.9 um to the east lanes.

Split of slow clock nets
^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off holds every register clock pin to 60 ps of slew at TT, and the slab macro's view holds its
clock pin to 227 ps. Before the balance, every clock net with a register, clock gate or macro clock
pin over 45 ps of slew at SS (placement parasitics) is split (``flow/projector/clock_split.tcl``): each
macro gets a ``BUFx8_ASAP7_75t_L`` of its own beside its clock pin, the other sinks are grouped in
boxes of at most 20 x 20 um with a ``BUFx4f_ASAP7_75t_L`` each (``BUFx8_ASAP7_75t_L`` above 12
sinks), and a group more than 50 um from the net's driver is reached through ``BUFx8_ASAP7_75t_L``
repeaters, one every 50 um. A net whose sinks form one group near its driver has that driver made a
``BUFx12f_ASAP7_75t_L`` instead. On the seventh route's first build, the tree builder had hung the 16
slab macros on two ``BUFx8`` leaves of eight macros each (75 x 90 um, 25 fF a pin), and the E2 payload
registers on gated leaves of 68 to 134 um: 51 clock pins were over 60 ps at TT (241 to 393 ps at the
macros). With the split, one clock gate pin was left at 60.1 ps (run record "Projector, seventh route").

Balance and the early drive of the lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the tree, delay buffers are added in two steps. A tap or a leaf that arrives D before its goal
gets round(D / 15 ps) buffers of ``BUFx2_ASAP7_75t_L`` at its input, stacked on the cell that they feed
and legalized with the rest. Arrivals are the late rising arrivals at SS with placement parasitics. A
delay buffer can only delay, so a tap or a leaf that is already later than its goal keeps its arrival.

1. Taps. Every region tap and the slab tap are delayed to the register mean of the latest region of
   their clock. Each lane tap is delayed to that mean less the lane's insertion delay, which drives
   the lane's clock pin early by that delay.
2. Leaves. Every net that clocks registers is delayed to the arrival that 90% of its clock's registers
   reach, with each net counted at its registers' mean, once for each register. This is needed because
   each tree below a tap is balanced only within itself. Slab macros and lane pins are not leaves and
   are not delayed in this step.

The lane's insertion delay is read from the lane's slow Liberty view (``lane_slow.lib`` in
``LANE_VIEWS``) as the middle of the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` values
of its ``clk_core`` pin, so that the middle of the lane's register arrivals falls on the top's register
mean. The value follows the views that the run reads. With the early views from the lane's clock-tree
database it was 298.8 ps (``runs/projector_clock_1.rst``). The latest region there was the west region
at 471.3 ps, so the goal of the lane taps was 471.3 - 298.8 = 172.5 ps. Lane 0's pin arrived at
216.4 ps, 43.9 ps later than the goal, and got no delay buffer. For a region tap of the same run, the
gap south of the channel arrived at 152.6 ps and got (471.3 - 152.6) / 15 = 21.2, so 21 buffers.

Scan order
^^^^^^^^^^

After the balance, the top's chains 0 to 7 are ordered along the tree. The leaves are ranked depth first
from each clock port, with the branches of a net taken west to east, and the flip-flops of each chain
are sorted by the rank of their leaf, then west to east. A flip-flop stays in its chain, so each chain
stays in one clock domain, and a synchronizer's first stage keeps its successor, so that no chain ends
on one. Neighbours in a chain then share a leaf wherever the chain allows, and most shift paths launch
and capture on one leaf. The first and last flip-flops of a chain are the registers of its scan ports,
whose budgets count from the domain's mean register arrival, and sign-off holds port registers to 50
ps (5% of the period) of that mean; so each chain opens and closes on the two single flip-flops whose
arrival is nearest its domain's mean, and the rest keep the tree order between them. Repeaters that are left driving nothing on the old scan nets are removed. The
chains that pass through the lanes (8 to 23) are not changed. The flow's timing repair follows, with
hold buffers allowed up to 40% of the cells.

Measured figures
^^^^^^^^^^^^^^^^

The figures below were measured with the lane's early views from its clock-tree database, on a placed
top (``runs/projector_clock_1.rst``, tree database before repair, SS with the SDC's derates) and on a
globally routed top (``runs/projector_clock_2.rst``, placement parasitics). They are not sign-off
figures. In the table, "tree" is the tree database of the first and "routed" the global-route
database of the second. The clock slew and the skew at the port registers of the trunk structure have
not been measured yet, because they need the extracted top.

=====================================  ===============================================  ==========================
Figure                                 Value                                            Run record
=====================================  ===============================================  ==========================
``clk_core`` registers at SS, tree     491.6 to 551.8 ps, mean 512.8 ps                 runs/projector_clock_1.rst
``clk_noc`` registers at SS, tree      448.7 to 526.3 ps, mean 469.1 ps                 runs/projector_clock_1.rst
lane clock pins at SS                  197.9 to 216.9 ps, 296 to 315 ps before the      runs/projector_clock_1.rst
                                       register mean
delay buffers                          83 at taps, 1,290 at leaves                      runs/projector_clock_1.rst
shift paths within one leaf            7,046 of 8,166                                   runs/projector_clock_1.rst
``clk_core`` tree                      6,417 register and 20 macro sinks, 2,430         runs/projector_clock_2.rst
                                       buffers and inverters (317 inverters), 102
                                       clock gates, 23 levels
``clk_core`` registers at SS, routed   521.2 to 681.7 ps, mean 589.5 ps                 runs/projector_clock_2.rst
``clk_noc`` registers at SS, routed    462.1 to 539.3 ps, mean 485.7 ps                 runs/projector_clock_2.rst
lane 0 clock pin at FF                 181.4 ps, 226.6 ps before the register mean      runs/projector_clock_2.rst
slab macro clock pins at FF            348.2 to 527.4 ps, up to 119.4 ps after the      runs/projector_clock_2.rst
                                       register mean
hold buffers from the tree stage       4,291                                            runs/projector_clock_2.rst
setup and hold WNS after repair        +0.1 ps and +1.4 ps                              runs/projector_clock_2.rst
overflow after global route            none                                             runs/projector_clock_2.rst
=====================================  ===============================================  ==========================

On the same placement the stock tree took 8,929 hold buffers and left -35.1 ps of hold
(``runs/projector_clock_2.rst``), which is why the trunk structure is the default. Two points are still
open. The slab macros' tree comes out later than the register mean (``runs/projector_clock_1.rst``),
which delay buffers cannot correct, and repair meets it with hold buffers on the macros' inputs
(``runs/projector_clock_2.rst``). The ``clk_core`` registers spread over 160.5 ps at SS after repair on
the globally routed top, against 60.2 ps on the tree database before repair.

You can build the flow's stock tree instead with ``TOP_CLOCK_TREE=stock``. It takes the slab macros off
the clock net during the tree stage and then gives each a clock buffer, fed from the net that feeds the
nearest register leaf. It is kept for comparison.

Memories
--------

=================  =========================  =====  ===============================================
Use                Macro                      Count  Organisation
=================  =========================  =====  ===============================================
slab buffer        ``fakeram_256x64``         16     one plane a macro, word ``{y[4:0], x[4:2]}``,
                   (16.72 x 42.00 um)                voxel ``x[1:0]`` at bits ``16*x[1:0] +: 16``
window banks       ``fakeregfile_128x64``     8 a    bank ``2*(row mod 4) + (channel mod 2)``, word
                   (8.36 x 33.60 um)          lane   ``{row[3:2], channel[6:2]}``, half ``channel[1]``
=================  =========================  =====  ===============================================

The memory release withdrew the 256x256 and 256x128 single-port shapes, on which the slab buffer had four
macros. The buffer is rebanked on 16 macros of 256x64, one plane each, which keeps the architecture's
read latency of six cycles. The rebank note (Slab buffer rebank) gives the buffer before and after,
the measured latency and the buffer's area and power. The kit set-up script removes the withdrawn shapes from a run-time copy of the
platform, which every flow step uses, and a check of the netlists and databases confirms that neither
appears. Every macro is reached through a wrapper (``slab_ram``, ``window_ram``). The kit ships no usable
model of ``fakeregfile_128x64``, so the project has its own, with the LEF's pins and read-before-write on
a shared address.

Slab read pipeline
------------------

The latency is counted from the edge at which the slab macros sample the read address (E0) to the edge at
which each lane's input register captures the voxel group (E6). It is six cycles, unchanged from the
architecture.

====  ====================================================  ===================================
Edge  Action                                                Place
====  ====================================================  ===================================
E0    macros sample address and chip enable                 slab array
E1    4:1 voxel select (``x[1:0]``) captured, 16 bits a     pin channel of the macro
      macro
E2    one-hot 16:1 slot select per group member             east side of the slab array
E3    group, column and pass flags, fan-out to two copies   west end of the bus channel
E4    repeater register                                     bus channel, at lanes 0 and 1
E5    repeater register                                     bus channel, at lanes 2 and 3, and at
                                                            the pins of lanes 0 and 1
E6    lane input register                                   inside each lane at its pins
====  ====================================================  ===================================

The E1 stage holds the macro's 218 ps access (240 ps with the 10% derate) and a 4:1 select. A skipped
group travels the same pipeline as a marker cycle.

Throughput
----------

At Z = 2 a pass has 8 groups of 1,024 columns, so 8,192 read cycles. The pass time adds the six-cycle
read pipeline, the lane pipeline to the last bank write and commit, and any cycle in which the sequencer
waits for a plane. The specified bound is 9,216 cycles for a pass of 16 planes and four views, with
retirement stalls included and window drains excluded. In steady state a pass retires two planes, which
are reloaded during the next pass in 2 x 256 cycles, so no stall is expected after the first pass.

``VOXELS_PER_CYCLE`` (Z) may be 1 or 2, and the top does not elaborate with any other value. At Z = 3 the
16 planes make six groups, the last of one plane, so a pass reads for 6 x 1,024 = 6,144 cycles. That is
the whole proportional bound (9,216 x 2 / 3) and leaves nothing for the pipeline fill. At Z = 1 the
16,384 read cycles leave 2,048 of the bound of 18,432.

Cone-angle limiter
------------------

The limiter works through the four views one after the other, and through the four corners of each view
one after the other, on one small datapath: a 34-bit accumulator with its adder, a 20-bit multiplier
register that is consumed one bit a cycle, and a 32-bit operand register, which is the only register
that reads the shadow geometry. Every product of the projection arithmetic (Interface, Projection
arithmetic) is formed exactly in 20 cycles, so the limiter follows the formulas step by step and has no
reciprocal pipeline of its own.

For each corner the accumulator forms 64 SOD + Y COS - X SIN in two products, and d is its bits 29:6.
The operand register shifts d left until bit 23 is set, which gives m and n. The products for p and y1
follow, then those for A and B, each shifted right by n + 1 in the accumulator, one bit a cycle. A
corner with a geometry error ends its view at once. The row of plane 0 comes from one more product,
dz B, and each further plane adds 256 B to it, so the 16 planes take one cycle each. Because B is never
negative, each corner's row grows with the plane, and the limits are the lowest plane that any corner
puts at or above row -1 and the highest that any corner puts below row 16. This is the interface's rule.

A corner takes at most 220 cycles, a view 882. A pass command that waits behind a running pass finds its
limits ready long before that pass ends, so the limiter adds time only to a pass whose command arrives
while the lanes are already idle.

Timing plan
-----------

The lane boundary is register to register. Each lane input and output has a budget of about half a cycle
outside the lane. The top's clock trunk drives each lane's clock pin early by the lane's insertion delay
at SS, as the lane's slow Liberty view gives it (Clock distribution). The stream ports have 0 to 500 ps of input delay and 0 to 625 ps of output delay on ``clk_noc``,
counted from the mean clock arrival at the port registers, and every stream port is registered next to
its pin. The 0 ps minimum costs hold delay at every stream input. The reference register's early clock,
the input register's late clock and the 25 ps hold uncertainty of ``clk_noc`` together ask for about
75 ps at FF between the pin and its register, which the tree stage inserts as about three
``HB4xp67_ASAP7_75t_L`` delay cells on each input.

The critical paths are the bank read-modify-write loop and the reciprocal multiply. The loop runs from the
bank's ``rdata_out`` (218 ps, 240 ps derated) through the forwarding select, a 32-bit adder and the
saturation to ``wdata_in`` (50 ps setup), which leaves about 650 ps for the logic at SS. Each multiply of
the reciprocal and of the projection is split over two stages.

The clock-domain crossings are the Gray-coded FIFO pointers, the FIFO storage read by the other domain,
the output port's window-sent toggle into the drain arbiter, and the reset synchronizers. Each has ``set_false_path -hold`` and a ``set_max_delay`` with
``-ignore_clock_latency``. A pointer bit that changes at one source edge must reach its synchronizer
before a bit that changes at the next edge. Each pointer bit is therefore bounded by 0.5 ns, half the
shorter period, and the crossing check on the routed top holds the spread of launch minus capture clock
arrival over the bits of one pointer below the other 0.5 ns. The storage, toggle and reset paths are
bounded by 1.0 ns, since an entry is read only after its pointer has passed two synchronizer stages and
the toggle flips at most once a window. No other timing exception is used.

Scan
----

Full scan with clock gating. Each chain stays inside one clock domain, so no lockup latch is needed, and
holds at most about 1,500 flip-flops. The top has 24 chains: 0 and 1 on ``clk_noc``, 2 to 7 on the top's
``clk_core`` logic, and 8 + 4i to 11 + 4i inside lane i. The flip-flops are replaced by scan flip-flops
and the chains are stitched by location after placement. After the clock tree, the flip-flops of the
top's chains 0 to 7 are ordered along it (Clock distribution). Clock gates take ``scan_en`` on their
test enable.

Power
-----

The supply is VDD and VSS at 0.7 V typical. Sign-off of the ninth route's timing ECO database measured
522.5 mW on the sustained workload, of which 512.1 mW in the macros (run record "Projector, timing ECO
on the ninth route"); the third route's measured 522.2 mW. Sign-off counts each lane at its own run's 100.8 mW,
of which 84.1 mW in its eight banks (run record "Lane, first route to GDS"), and each slab macro at its
Liberty view's 2.82 mW plus the specified 4 mW. That makes 403.0 mW for the four lanes, 109.1 mW for the
16 slab macros (Slab buffer rebank, Area and power) and about 10 mW for the top's own logic and clock,
about 4.7 W/mm2 over the die. Every macro view is typical only, so these figures are estimates. The
plan's 300 mW counted each bank and slab macro at its specified figure alone (5 mW and 4 mW), and
sign-off adds those figures to the views' own clock and leakage power.

The 3% static drop limit is shared out as 2% for the top and 1% inside each lane, since the drops add.
A lane has M1 and M2 rails with M5 and M6 straps, M5 straps over its banks, and its supply pins on M6.
The top joins the lanes' M6 pins from M7 and builds an M7, M8 and M9 mesh fed at the chip's bump
positions (integration notes, Supply and bumps).

Floorplan
---------

Utilization here means cells, taps and macros over the core area, as ``signoff`` counts it. The plan's
first estimate of the lane (118 x 93 um) did not survive the first synthesis: the lane synthesized to
5,456 um2 of cells and 3,971 flip-flops, and its eight banks take 2,247 um2. At 52% that needs a core of
about 15,000 um2, so the lane outline became 143.0 x 111.8 um, which gave 52.2% at the floorplan. The
pipeline stages added to close timing brought the cells to 6,084 um2, and the outline is now 149.04 x
111.78 um (1.33 to 1), at 52.0%.

Every size below is set by ``flow/projector/geometry.tcl`` from the lane's and the slab macro's LEF
outlines, and ``flow/projector/floorplan.toml`` holds the targets that the floorplan check enforces
(pin edges, macro counts and arrangement, keep-out, channels at most 12 um, 24 chains). Widths are
multiples of 0.432 um (sites and M5 tracks) and heights of 0.54 um (row pairs), so that mirrored
copies stay on one grid. Slab macros stand on multiples of 4.32 um in y, because a macro pin lies 60 nm
above a 48 nm step and only then meets an M4 track, and the lanes' banks 2.16 um above the lane's
origin for the same reason.

==================  =====================================  =============================================
Region              Place                                  Contents
==================  =====================================  =============================================
slab array          x 2.16 to 94.05 um                     16 slab macros in four columns, columns 0 and
                                                           2 mirrored (MY) so that each pair of columns
                                                           faces one pin channel, two macros below and
                                                           two above a gap level with the bus channel
lanes               x 105.41 to 254.45 and 264.82 to       lanes 0 and 2 below the bus channel (R0),
                    413.86 um                              lanes 1 and 3 above it (MX)
bus channel         y 113.94 to 125.82 um                  the E3 to E5 registers of the slab bus, the
                                                           drain bus
east strip          x 413.86 to 469.58 um                  drain arbiter, output FIFO and ``m_axis``
                                                           pins, south of the keep-out
keep-out            x 419.58 to 469.58, y 198.68 to        nothing: no cells and no wires on any layer
                    238.68 um
==================  =====================================  =============================================

The die's width is the sum of the items along the bus channel, west to east:

=====================================  ==========  ==============================================
Item                                   Width (um)  Reason
=====================================  ==========  ==============================================
margin to the first slab column        2.160       2.0 um rounded up to the 0.432 um grid
slab column 0 (MY)                     16.720      macro outline
pin channel of columns 0 and 1         11.360      11.0 um asked, rounded up to the grid; holds
                                                   the write-data and E1 registers of its macros
slab column 1                          16.720
columns 1 and 2, back to back          2.288       2.0 um asked, rounded up
slab column 2 (MY)                     16.720
pin channel of columns 2 and 3         11.360      as above
slab column 3                          16.720
slab array to lanes                    11.360      11.3 um asked, rounded up; under the 12 um cap
lanes 0 and 1                          149.040     lane outline
lane column gap                        10.368      24 sites; holds the clock and reset pins
                                                   and both clock trunks
lanes 2 and 3                          149.040
northeast lane to keep-out             5.728       what is left, at least 2 um
keep-out                               50.000      requirements
die                                    469.584
=====================================  ==========  ==============================================

The die's height is 2.16 um below the lanes (four row pairs), two lanes of 111.78 um, the bus channel of
11.88 um and 1.08 um above, 238.68 um in all (1.97 to 1). The bus channel is 22 row pairs of 0.54 um,
the widest that the 12 um cap allows, because it carries every horizontal wire between the west region
and the east strip: the lanes take M1 to M6 and the top may cross them only on M7, which runs
vertically. It has about 300 M2, 247 M4 and 185 M6 tracks (run record "Projector, placement after the
register-read and reset changes"). The core is inset 0.864 um at the sides and 1.08 um at top and
bottom, which gives 467.856 x 236.52 um (110,657 um2).

The slab rows are placed about the bus channel's centre (y 119.88 um): two rows below a gap of at
least 24 um and two above it. The inner macro of each stack of two is snapped to 4.32 um beside the
gap, and the outer one stands one macro height (42.0 um) and 4.32 um further out, so the macros stand at
y 17.28, 63.60, 133.92 and 180.24 um and the gap runs from 105.60 to 133.92 um. The two macros of a
stack are not abutted: the macro's lowest pin (``rd_out[0]``) lies on M4 0.048 um above its outline,
so an abutted neighbour's M4 obstruction stands within spacing of its wire. The sixth route's router
kept one such violation at each of the eight pairs through every round (run record "Projector, seventh
route"); 4.32 um is the common step of the M4 tracks, which the pins sit on, and of the row pairs. The gap holds the input FIFO, the decoder and the E2
select, beside the ``s_axis`` pins. The keep-out's south edge (198.68 um) lies inside the northeast
lane's height, so that lane must end west of it, which sets the die's width. The floorplan stops with an
error if the grid does not fit the outline, if the northeast lane comes within 2 um of the keep-out, or
if a channel beside the lanes is wider than 12 um.

``s_axis`` pins lie on the west edge in the slab array's gap, ``m_axis`` pins on the east edge between 40
and 150 um, and clocks, resets and scan on the south edge (integration notes, Floorplan and keep-out).
The lanes carry all their pins on their north edge (in their own frame), towards the bus channel.
During global placement the bus channel and the lane column gap are held to 10% cell density, so that
the top's logic does not fill them. The west end of the slab gap (x 0.864 to 40 um), where the input
stream enters, is held to 60% of the placement density, because the tree stage adds a delay cell to
each of its ``clk_noc`` scan flops and about three to each stream input. The placer counts a cap
against its target density of 0.6, so the cap leaves about 36% after placement, and the tree stage
brings the end to about 49% (run record "Projector, hold buffers and density in the slab gap").

The register file and the shadow set's read word are held through global placement in the column
between the slab array and lane 0 (x 95.36 to 104.87 um), laid out at 35%, and the column's total is
capped at 45%, since the placer otherwise filled it with the register file's readers to 73% and 18.8
signal pins a um2, where the router could not finish. After the tree the column holds about 55% and
14 signal pins a um2. That column is also the mouth through which every wire between the west region
and the bus channel passes, and the router's remaining violations lie there (run record "Projector,
sixth route: the register-file column capped"), most of them on the register file's own nets. The held
cells are laid out row by row in the order of their connections: starting from name order, each cell
takes the mean rank of the cells that share a net with it (nets joining 2 to 32 held cells), for 40
rounds, and the cells are ranked again after each round. Name order put the registers of one word
together, so that each bit's read multiplexers ran the column's whole height; the ordering cuts the
summed rank span of those nets from 418,874 to 117,805 (run record "Projector, seventh route").

The pin channel between slab columns 2 and 3 is capped at 40% north of the slab gap (x 66.17 to 77.13
um, y 133.92 um to the top). Its cells can reach the register-file column only over slab column 3, on
M5 and above, and without the cap the placer split the slot table across that macro, which left 1,196
of the router's 1,203 violations after round 5 in one 10 um bin. With the cap the slot table sits in
the column above the register file, the channel holds about 5 signal pins a um2 after the tree, and the
router ends with 0 violations (run record "Projector, eighth route").

Over a lane only M7, which runs vertically, is free for the top, so no top net can cross a lane
sideways. Before global routing, for each net with pins west and east of a lane, both level with it,
the net's driver, or else a repeater among its loads, if it is a buffer, inverter or delay cell, is
moved into the bus channel at its own x, where its wires can turn; a moved cell's other net is checked
again, for up to three rounds.

Lanes route on M1 to M6 and carry their supply pins on M6. The top routes signals on M1 to M7, and over
the lanes only on M7. M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen at commit 333d1e5. Both levels were laid out from its netlists (the top from commit 2e32262, whose one extra reset synchronizer synthesis merged into the other, which leaves the same logic; the two netlists have not been compared). A later change to ``rtl/``
needs a reason from a report, a review or a failing test, and is recorded with it in the design review.
Six such changes followed (Design review, P1 to P6). From the top's placement and global route, the
register file's geometry read and the window trailer fields moved beside the units that hold them, and
the core reset is registered once more beside each group of its users. From the top's first detailed
route, the west lanes' merged drain beat joins the east merge at the pins of lanes 2 and 3, so that
the west lanes' beats reach the arbiter one cycle later. From the top's checks, the lanes' plane bit 0
is set at the pins for an even Z, and the cone limiter's state assignments are written as branches. From the top's second global route,
each clk_noc reset synchronizer's last stage is copied beside its users in the west and in the east.
The frozen outline follows from the measured areas at the lane's 52% starting utilization.

==========================  ================================================================
Item                        Frozen value
==========================  ================================================================
lane                        149.04 x 111.78 um (16,660 um2), 52.0% at the start of placement
die                         469.584 x 238.68 um (112,080 um2), 1.97 to 1
channels                    bus channel 11.88 um, lane columns 10.37 um apart, slab array to
                            lanes 11.36 um, slab pin channels 11.36 um, northeast lane to
                            keep-out 5.73 um
keep-out                    northeast corner, 50 x 40 um, empty on every layer
==========================  ================================================================
