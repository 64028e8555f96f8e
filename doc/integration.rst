Integration notes
=================

The projector is one hard macro with the ports of the interface specification, built on ASAP7 with
signals on M1 to M7 and the supply on M8 and M9. It is 469.584 x 238.68 um and holds four copies of the
hardened lane partition (149.04 x 111.78 um, signals on M1 to M6, supply pins on M6) and 16
``fakeram_256x64`` slab macros. Six projectors sit on the chip, and each is built from this repository
unchanged.

The design is not signed off yet (README, Status). Where a figure below must come from the signed-off
top database, the run that will give it is named and the figure is left out.

Kit set-up
----------

Every flow step reads a run-time copy of the ASAP7 platform in ``build/kit/asap7``, from which the two
withdrawn memory shapes, ``fakeram7_256x256`` and ``fakeram_256x128``, have been removed. You make it with
either command, from the checkout's root::

   make kit
   bash flow/kit_setup.sh build/kit/asap7

``make kit`` runs the script once and leaves the stamp ``build/kit/.asap7.done``, and every level's
synthesis depends on that stamp, so ``make`` sets the kit up by itself. The script copies
``$FLOW_HOME/platforms/asap7`` (``/opt/orfs/flow/platforms/asap7`` by default) into a staging folder,
and ``flow/scripts/kit_prune.py`` removes both shapes by content: their MACRO blocks from LEF, their
cell groups from Liberty, their modules from Verilog, their structures and references from GDS, and
their names from any other text file, such as the platform's lists of macro views. A file that holds
only a withdrawn shape is deleted. The script stops when a binary file names a shape, and it searches
the whole copy once more at the end and stops if any name is left. The copy is then synced into
``build/kit/asap7`` by checksum, so that unchanged files keep their times and the flow redoes no stage.
What was removed is printed as the script runs and kept in ``build/kit/asap7/withdrawn.txt``. On the
installed platform, ``make kit`` deleted seven files, the LEF and Liberty views of both shapes and their
three Verilog models, and changed no other file::

   kit_prune: lef/fakeram7_256x256.lef: deleted (lef of fakeram7_256x256 only)
   kit_prune: lef/fakeram_256x128.lef: deleted (lef of fakeram_256x128 only)
   kit_prune: lib/NLDM/fakeram7_256x256.lib: deleted (liberty of fakeram7_256x256 only)
   kit_prune: lib/NLDM/fakeram_256x128.lib: deleted (liberty of fakeram_256x128 only)
   kit_prune: verilog/fakeram7_256x256.sv: deleted (verilog of fakeram7_256x256 only)
   kit_prune: verilog/fakeram7_256x256.v: deleted (verilog of fakeram7_256x256 only)
   kit_prune: verilog/fakeram_256x128.v: deleted (verilog of fakeram_256x128 only)
   kit_prune: 7 files changed, withdrawn: fakeram7_256x256 fakeram_256x128

``scripts/check_withdrawn.py`` confirms that neither shape is in a netlist or database. It reads
Verilog netlists and DEF files as text and ``.odb`` databases in an OpenROAD session of its own, where it
also checks every library master. It fails on any instance or master of either shape, and also when a
file is missing, empty or unreadable, or holds no modules, components or instances. A netlist that
instantiates ``fakeram_256x128`` fails with the line that names it. To check the final databases::

   python3 scripts/check_withdrawn.py build/lane/synth.v build/projector/synth.v \
     build/lane/results/asap7/lane/eco/6_final.odb build/projector/results/asap7/projector/base/6_final.odb

``make LEVEL-withdrawn`` runs it on a level's synthesized netlist and placed database, CI runs it on the
placed lane, and ``make signoff`` runs it on both levels' netlists and final databases.

Views
-----

``make`` builds both levels to GDS and writes each level's hand-off views into ``build/LEVEL/views``.
Both levels' views come from their timing ECO's database (flow variant ``eco``), the database
that sign-off reads. Each Liberty view is written by ``flow/scripts/write_views.tcl`` in an
OpenROAD session of its own, with only that corner's libraries loaded, from the level's functional SDC
read without ``set_driving_cell`` (``VIEW_NO_DRIVER``) and with the extracted SPEF, the clocks propagated
and source latency set to 0. The driving cell would otherwise be counted into every arc of the view, and
with several corners loaded the fast view would get the slow clock-to-output delays.

=====================  ============================  =================  =====  ========================
File                   View                          Corner             Mode   Written by
=====================  ============================  =================  =====  ========================
``LEVEL_slow.lib``     timing model                  SS, 0.63 V, 100 C  func   ``write_timing_model``
``LEVEL_typical.lib``  timing model                  TT, 0.7 V, 25 C    func   ``write_timing_model``
``LEVEL_fast.lib``     timing model                  FF, 0.77 V, 0 C    func   ``write_timing_model``
``LEVEL.lef``          abstract, occupied layers                               ``write_abstract_lef``,
                       turned into obstructions                                typical session
``LEVEL.v``            netlist without physical                                flow's final report
                       cells
``LEVEL.spef``         parasitics                    the kit's one             flow's final report
                                                     rule set                  (OpenRCX)
``LEVEL.sdc``          constraints as the flow held                     func   flow
                       them
``LEVEL_func.sdc``     sign-off constraints                             func   ``flow/LEVEL/func.sdc``
``LEVEL_shift.sdc``    sign-off constraints                             shift  ``flow/LEVEL/shift.sdc``
``LEVEL.gds``          layout                                                  flow's GDS merge
=====================  ============================  =================  =====  ========================

Note these limits of the views:

* ASAP7 has one extraction rule set, so one SPEF serves every corner, as it does in sign-off.
* ``LEVEL.sdc`` is the functional mode as the flow wrote it, with ``scan_en`` free under a 10 ns bound
  and the driving cell set. Sign-off's two modes are ``LEVEL_func.sdc`` (``scan_en`` held at 0) and
  ``LEVEL_shift.sdc``, copies of the committed ``flow/LEVEL/func.sdc`` and ``flow/LEVEL/shift.sdc``.
  They source ``/opt/signoff/sdc.tcl`` for the mean clock arrival, so you need that file to read them.
* The kit has no layout of ``fakeram_256x64`` or ``fakeregfile_128x64``, so their cells are empty in
  the GDS (``GDS_ALLOW_EMPTY``), and the memories' timing views are typical only.

Floorplan and keep-out
----------------------

The outline is fixed and is derived in the specification (Floorplan). The 50 x 40 um northeast corner
(x 419.584 to 469.584 um, y 198.68 to 238.68 um) is reserved for the chip's repair and trim fuse bank. The
floorplan puts a placement blockage and a routing obstruction on every routing layer there, the supply
grid included, and cuts back every row that reaches it, so no cell, tap or wire of the projector lies in
it. The chip may route its own fuse wiring there. ``scripts/check_floorplan.py`` found it empty on every
layer of the third route's routed top (README, Targets and results).

===========  =======================================  ==============================================
Edge         Ports                                    Place
===========  =======================================  ==============================================
west         ``s_axis_*``                             M4, y 106.1 to 133.4 um, in the gap of the slab
                                                      array at mid-height
east         ``m_axis_*``                             M4, y 40 to 150 um, south of the keep-out
south        clocks, resets and ``scan_en``           M5, x 255.4 to 263.8 um, in the gap between the
                                                      lane columns
south        ``scan_in[0:15]``, ``scan_out[0:15]``    M5, x 2 to 98 um, below the slab array
south        ``scan_in[16:23]``, ``scan_out[16:23]``  M5, x 417.6 to 467.6 um
===========  =======================================  ==============================================

Supply and bumps
----------------

The supply is VDD and VSS at 0.7 V. The top's grid is an M7, M8 and M9 mesh over the whole die, with
M8 and M9 straps 2.0 um wide on a 5.4 um pitch for each rail, and the M9 straps are the block's supply
pins. The grid assumes the chip's bumps on a 40 um square pitch for each rail, VDD bumps at
(9.632 + 40i, 9.880 + 40j) um and VSS bumps 20 um further on in x and y, each with a 16 um pad, so that
two or three straps of each rail lie under every pad. This phase puts each lane's centre 10 um off a
bump row and a bump column, equally far from a VDD and a VSS bump. The lanes draw most of the
current, and a lattice with one rail's bumps on the lane centres doubles the other rail's drop (run
record "Projector, drop 1: VSS against VDD"). The chip must place its bumps at this phase to the
projector. ``scripts/bump_sources.py`` derives the phase from the lane placement and places the feed
points of sign-off's drop analysis under those pads, five along each strap that a pad covers, from
the top's M9 straps (``make projector-sources``). The committed ``signoff/projector.sources.toml``
holds 1,065 feed points on VDD and 975 on VSS. If the chip's bumps differ, rerun it with ``--pitch``
and ``--pad`` and repeat the drop analysis.

The 3% static drop limit is shared out as 2% for the top and 1% inside each lane. On the signed-off
top, the ninth route's timing ECO database, sign-off read 1.56% on VDD and 1.41% on VSS, with the feed
points under the assumed bumps (run record "Projector, timing ECO on the ninth route"), and the lane
0.72% (run record "Lane, first route to GDS").

Power is estimated, because every macro view is typical only. Sign-off counted 522.5 mW for the top on
the same database (the same run record), with each lane at its own run's 100.8 mW.

Clocks and insertion delay
--------------------------

``clk_core`` (1.0 GHz) and ``clk_noc`` (800 MHz) are asynchronous to each other and enter on the south
edge. Each has its own tree inside the projector, built as a buffered trunk up the gap between the lane
columns with a tap for each register region (specification, Clock distribution). The stream port
budgets count from the mean arrival of ``clk_noc`` at the port registers, so the chip delivers each
clock to its pin and the projector's own insertion delay is part of the port timing. The figures below
are from ``scripts/clock_tree.sh`` at SS, without derates, on the signed-off top, the ninth route's timing
ECO database with its extracted SPEF (run record "Projector, timing ECO on the ninth route").

=============  ==============================================  ===========================================
Clock          Registers at SS                                 Run
=============  ==============================================  ===========================================
``clk_core``   499.9 to 661.0 ps, mean 533.7 ps, 27 levels;    run record "Projector, timing ECO on
               lanes' clock pins 227.9 to 237.6 ps             the ninth route"
``clk_noc``    383.7 to 465.6 ps, mean 407.4 ps, 18 levels     the same
lane clock     291.6 to 402.1 ps from the lane's clock pin,    run record "Lane, first route to GDS"
               skew 110.6 ps; 256.5 ps in its slow view
=============  ==============================================  ===========================================

Resets
------

Both resets are asynchronous, active low and may be asserted at any time. Each must stay low for at
least 24 ns, alone or together, and both must be asserted after power-up (interface specification,
Resets). Each is synchronized inside by three flip-flops of its own domain. After both end, ``s_axis``
accepts its first beat within 8 ``clk_noc`` cycles of the later release, and the first pass after a core
reset starts at least 128 ``clk_core`` cycles after the release, while the lanes clear their banks.
Inside, each lane's ``core_rst_n`` port is the top's core reset, registered, and the top holds it low for
the number of cycles that the interface specification gives (Resets).

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the ports, and every stream
port is registered next to its pin. Sign-off drives each input from ``BUFx2_ASAP7_75t_L`` and loads each
output with 10 fF.

======================  =====  ==============  =================  ==================
Ports                   Mode   Clock           Input delay (ps)   Output delay (ps)
======================  =====  ==============  =================  ==================
stream inputs           func   ``clk_noc``     0 to 500
stream outputs          func   ``clk_noc``                        0 to 625
chains 0 and 1          func   ``clk_noc``     0 to 125           0 to 125
chains 2 to 23          func   ``clk_core``    0 to 100           0 to 100
stream, chains 0, 1     shift  ``clk_noc``     0 to 3,000         0 to 3,000
chains 2 to 23          shift  ``clk_core``    0 to 3,000         0 to 3,000
resets                  both   asynchronous    see below
======================  =====  ==============  =================  ==================

The stream inputs are ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``, and
the stream outputs ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``. A chain's
ports are its ``scan_in`` and ``scan_out`` bits. In the shift mode each clock runs at 10 ns. The reset
pins have no clocked budget. Each path from a reset pin to the first stage of its synchronizers is
bounded by 1.0 ns, clock latency left out, and has no hold check.

``scan_en`` is 0 in the functional mode and 1 in the shift mode. The scan ports carry nothing in the
functional mode, so their budgets there only keep them constrained.

The lane's ports are all on ``clk_core`` and registered inside the lane at its pins. Each side of the
bus channel gets about half a cycle: 20 ps minimum and 500 ps maximum input delay and 0 to 500 ps
output delay in the functional mode, and 20 ps to 3,000 ps and 0 to 3,000 ps in the shift mode.

Scan
----

The projector has 24 chains on ``scan_in`` and ``scan_out``. Each chain stays in one clock domain and holds
at most 1,500 flip-flops. ``scan_en`` is 1 in shift, when each clock runs at 10 ns from its own pin.

===================  ==============================  ============  ==========================
Chains               Flip-flops                      Clock         Length
===================  ==============================  ============  ==========================
0 and 1              top, stream side                ``clk_noc``   8,166 in chains 0 to 7
2 to 7               top, ``clk_core`` logic         ``clk_core``  (the same)
8 + 4i to 11 + 4i    lane i, its own chains 0 to 3   ``clk_core``  1,198 each, 4,792 a lane
===================  ==============================  ============  ==========================

The lengths are from the scan shift simulation of the third route's routed top with the routed lane
(verification summary, Scan shift simulation), which passed on every chain and counted 27,334
flip-flops on the 24 chains, 806 to 1,198 a chain. Chains 0 to 7 hold what is left once the lanes'
4 x 4,792 are taken off. The record gives no length for each chain alone.

No chain inverts. ASAP7's scan flip-flop has only an inverted output, so the stitching puts an inverter
at the end of every chain of odd length, and ``scan_out`` repeats ``scan_in`` after the chain's length in
shift cycles. The trace
found every chain non-inverting on the placed netlists. ``flow/scripts/scan_stitch.tcl`` writes each
chain's clock, length and end inverter into the flow's scan report, and ``scripts/scan_shift.sh`` checks
the chains of the signed-off databases.
