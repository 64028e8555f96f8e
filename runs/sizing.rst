Sizing at the first synthesis
=============================

``VOXELS_PER_CYCLE`` (Z) was to be set at the first synthesis, within 1 to 3, to bring the design nearest
112,000 placed instances (lane about 24,000, top about 16,000 of its own). The lane was synthesized at
Z = 2 by the flow and, for comparison, at Z = 1 and Z = 2 with one plain Yosys script (flat, ``abc -D
1000`` on the LVT SS libraries, macros as black boxes).

=====================================  ======  ===========  ===========  ===============================
Run                                    Z       Cells        Area (um2)   Note
=====================================  ======  ===========  ===========  ===============================
flow synthesis of the lane             2       48,453       5,953        hierarchical, ``-noabc``, LVT
                                                                         and SLVT, 8 banks excluded from
                                                                         the area
plain Yosys, lane                      2       40,665       4,979
plain Yosys, lane                      1       33,949       4,194
plain Yosys, top's own logic           2       about        about        stream side 13,607 and pass
                                               32,500       6,000        engine 18,855, measured apart
=====================================  ======  ===========  ===========  ===============================

At Z = 2 the design comes to about 4 x 48,500 + 32,500, roughly 226,000 cells before placement buffers,
about twice the planned 112,000. Z = 1 saves about 17% of a lane and would give roughly 200,000. Neither
value comes near the plan, because the arithmetic widths that the interface specification fixes (a
24-bit reciprocal with one Newton step, 23 x 20-bit and 25 x 20-bit projection products, eight 16 x 11
tap products) dominate the lane, and the two FIFOs, the output buffer and the limiter dominate the top.

Z stays at the planned 2. At Z = 1 the footprint merge and the row-span rule have nothing to do, so the
design-review cases R3 and R5 would test nothing, and the pass time doubles. No logic was added or cut to
approach the planned size. The difference is open against the plan and is stated in the README.
