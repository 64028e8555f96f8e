Slab buffer rebank
==================

The slab buffer holds the 16 z-planes of the current voxel tile, each plane 32 x 32 voxels of 16 bits,
so 262,144 bits in all. The architecture put it in four ``fakeram7_256x256`` macros. The memory release
withdrew that shape and ``fakeram_256x128``, because both failed qualification, so the buffer was
rebanked on 16 ``fakeram_256x64`` macros, one plane each. The read latency from the slab macros to each
lane's input register stays at the architecture's six cycles.

Withdrawn shapes
----------------

=====================  ============  ======================================================================
Shape                  Status        Use
=====================  ============  ======================================================================
``fakeram7_256x256``   withdrawn     the architecture's slab buffer, four macros
``fakeram_256x128``    withdrawn     not used; it would have given eight macros
``fakeram_256x64``     listed        the slab buffer after the rebank, 16 macros
=====================  ============  ======================================================================

Neither withdrawn shape may appear in any netlist or placed database. The kit set-up
(``make kit``, integration notes, Kit set-up) removes both from the run-time copy of the platform that
every flow step reads, so synthesis and placement cannot pick them up, and
``scripts/check_withdrawn.py`` confirms their absence in each netlist and database. The requirements
also allowed ``fakeram7_64x256`` behind a bank select. The kit ships only an empty simulation model of
that shape, its outline (33.25 x 46.80 um) is more than twice that of a ``fakeram_256x64`` for the same
16,384 bits, and a plane of 1,024 voxels fills exactly one ``fakeram_256x64``, so the 256x64 shape was
chosen.

Organisation
------------

================================  =====================================  ==================================
Item                              Before the rebank                      After the rebank
================================  =====================================  ==================================
macros                            four ``fakeram7_256x256``              16 ``fakeram_256x64``
bits a macro                      65,536                                 16,384
planes a macro                    four                                   one
word                              256 bits, 16 voxels                    64 bits, four voxels, address
                                                                         ``{y[4:0], x[4:2]}``
================================  =====================================  ==================================

A plane load writes one slot, one 64-bit word a cycle through the write-data register beside the array.
A read cycle enables only the Z macros that hold the group's planes, and each captures its addressed
voxel at E1 in its own pin channel. The slot table maps each plane of the pass to its slot, and the E2
select picks, for each member of the group, the one voxel of the 16 that belongs to it. The macros
stand in four columns of four west of the lanes, with columns 0 and 2 mirrored so that each pair of
columns faces one shared pin channel (specification, Floorplan).

Read pipeline and latency
-------------------------

``scripts/slab_latency.py`` builds the projector with Verilator, loads the first planes and starts a pass,
and counts the ``clk_core`` edges from the first slab read (E0) to the edge at which each lane's input
register captures that group (E6). It also checks that exactly Z macros are read at E0 and that every lane
captures the expected voxels. On commit 6ea4c41 it gave::

   slab_latency: E0 at core edge 4055, 2 slab macros read
   slab_latency: lane 0 captured at edge 4061, latency 6 cycles, data 10010001 (matches)
   slab_latency: lane 1 captured at edge 4061, latency 6 cycles, data 10010001 (matches)
   slab_latency: lane 2 captured at edge 4061, latency 6 cycles, data 10010001 (matches)
   slab_latency: lane 3 captured at edge 4061, latency 6 cycles, data 10010001 (matches)
   slab_latency: PASS, 6 cycles at every lane

====  =========================================================  ==================================
Edge  Registers that capture at the edge                         Place
====  =========================================================  ==================================
E0    slab macros (address, chip enable), and the pipeline's     slab array
      flags, place, slot and member registers
E1    4:1 voxel select of each macro, flags, one-hot select      pin channel of the macro
E2    one-hot 16:1 slot select, payload of Z voxels with x, y    east side of the slab array
      and plane
E3    two copies of the payload and flags                        west end of the bus channel
E4    repeater                                                   bus channel, at lanes 0 and 1
E5    repeater                                                   bus channel, at lanes 2 and 3
E6    lane input registers (``vox_*_q``)                         inside each lane at its pins
====  =========================================================  ==================================

The E1 stage holds the macro's 218 ps access, 240 ps with the 10% derate on its typical-only view, and
the 4:1 select, so its slack is an estimate. A skipped group travels the same pipeline as a marker
cycle.

The routed slack of each stage must come from the signed-off top database, which has not been built
yet, so no figure is given here. ``scripts/stage_slack.sh`` gives it. It reads the top's database and
SPEF with the slow corner's Liberty (slab macros and lane view included) and the functional SDC, as
sign-off does, and prints for each edge the number of timed endpoints, the worst setup slack, the
number failing and the worst endpoint, and it keeps each stage's worst path in full in
``build/stage_slack/worst_paths.txt``::

   scripts/stage_slack.sh build/projector/results/asap7/projector/base/6_final.odb \
     build/projector/results/asap7/projector/base/6_final.spef

``make signoff`` runs it among the project's own checks. At the top, E6 is timed at each lane's
``vox_*`` pins against the lane's timing view, whose setup constraints contain the path inside the lane
to its input register. The script fails when a stage has no timed endpoint, when a net has no
parasitics, or when a file cannot be read. It was tried on a small placed stand-in of the slab array, the
read pipeline and four lane views (placement estimates, not a result of this design), where it found
every stage.

Area and power
--------------

The sizes are the LEF outlines and the power is each macro's Liberty view at 1 GHz, the clock pin's
energy on every edge (the slab macros' clock pins are not gated) plus leakage. The views are typical
only, so every power figure here is an estimate. ``scripts/macro_figures.py`` prints this table from the
installed platform, which still holds the withdrawn shapes:

.. Generated by scripts/macro_figures.py from the installed platform's LEF and Liberty views

=============================  ====================  =====  ===============  ==========  ============  ==========
Arrangement                    Macro                 Count  Size (um)        Area (um2)  mW a macro    mW in all
=============================  ====================  =====  ===============  ==========  ============  ==========
before the rebank (withdrawn)  ``fakeram7_256x256``      4  33.25 x 84.00        11,172          2.82        11.3
256x128 (withdrawn)            ``fakeram_256x128``       8  16.72 x 84.00        11,236          2.82        22.6
after the rebank               ``fakeram_256x64``       16  16.72 x 42.00        11,236          2.82        45.1
=============================  ====================  =====  ===============  ==========  ============  ==========

Each shape's view gives the same clock energy (1.345 pJ an edge) and leakage (128.9 uW), so the
buffer's power from the views grows with the number of macros, fourfold after the rebank. OpenSTA's
``report_power`` on one ``fakeram_256x64`` with a 1 GHz clock gives the same 2.82 mW. The energy of the
address, enable and data pins (0.013 pJ a transition) is left out. The macro area is almost unchanged,
but the array with its two 11.36 um pin channels now spans x = 2.16 to 94.05 um of the die.

Sign-off adds the requirements' 4 mW to each ``fakeram_256x64`` on top of its view, so it counts
6.82 mW a macro, 109.1 mW for the buffer. The requirements give no figure for the withdrawn shapes, so
no such total can be given for the buffer before the rebank. On the third route's sign-off run
(run record "Projector, third route: clk_noc reset stages", Sign-off) the top's power was 522.2 mW,
of which 512.1 mW in the macros. That is the four lanes at their own run's 100.8 mW each (403.0 mW) and the 16 slab macros at
6.82 mW each (109.1 mW), both estimates resting on typical-only views.
