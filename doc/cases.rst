Test cases
==========

The test cases in ``tests/cases`` are written by the reference model ``model/projector_model.py``
through the case generator ``model/gen_cases.py``. The model follows the interface specification at
transaction level. It takes the input stream packet by packet, keeps the shadow and active geometry, the
limiter's z-limits, the slot table, the passes with their skipped groups and retirement, the registers
and the four lanes' windows, and writes the output packets in the order in which the projector must send
them, with every window sum bit-exact. The lane cases drive the same lane model cycle by cycle.

You regenerate the cases with ``make cases``, which runs ``python3 model/gen_cases.py`` with Python 3.11
and its standard library. The seeds are fixed, so the files must come out identical to the committed
ones. The generator prints, for each case, the figures that show what the case covers.

Each case checks its own claim, for example that a view's footprint lands in its window or that a skipped
group frees the slots that the next load needs, and the generator stops with an error when a claim fails.
The model also stops on a stimulus whose outcome would depend on timing, such as a register read that may
meet a window or a plane load that may meet the retirement of its plane, and on a stimulus that would
stall the projector for good.

Geometry
--------

Unless a case says otherwise, the source is 1,000 voxels from the axis, the channel scale KU is 1,800
(1.8 channels a voxel at the isocentre) and the row scale KV is 850 (0.85 rows a plane). The top cases
take four views of a helical scan with a pitch of 24 planes a turn, whose sources lie within 9 planes of
the slab centre. For every view the window is placed on the tile's footprint (UC and VC), so that in the
workload every tap of every view lands in the window.

Cases
-----

==================  ====================================================================================  =======
Case                Covers                                                                                Finding
==================  ====================================================================================  =======
``top_workload``    Sixteen plane loads, then a steady helical sequence of eight passes over two tiles.   none
                    Each tile steps up the axis four times, two planes a pass, each pass retiring the
                    two planes that it leaves while the next two load. The last pass on a tile retires
                    all 16 planes while the next tile's slab loads into the freed slots. Every pass has
                    its own four views, and PASS_MAX and PASS_COUNT are read at the end.
``top_sustained``   The same sequence over six tiles, 36 passes, for the run outside CI whose activity    none
                    gives power.
``top_r1``          A pass whose four views have limits [2, 15] and which retires planes 0 and 1, a load  R1
                    of plane 16 that only the commit of the skipped group 0 makes room for, a pass that
                    reads planes 16 and 17, and a pass whose four limits are empty.
``top_r2``          Geometry G0 and pass P0 (its command right after its last record), then G1, P1, G2    R2
                    and P2 back to back while P0 runs. P1 on G2 would differ in 5,120 window words.
``top_r3``          A tile 170 voxels nearer the source in view 0 (1.82 rows a plane at the isocentre,    R3
                    2.24 at the nearest corner), so that view's limits are empty and its window is zero
                    and flagged. A second pass adds a view whose channel scale gives a geometry error.
``top_packets``     Unknown types, wrong length fields, early and late ``tlast``, a duplicate plane       none
                    load, ignored header bits, reads of each register kind, geometry written by register
                    writes, BAD_PACKETS before and after a CONTROL clear, and a short pass.
``top_skip_start``  Three passes at base plane 7,656 whose four views have limits [5, 15], so that        none
                    groups 0 and 1 are skipped. Passes 0 and 2 find planes B+4 to B+15 loaded and take
                    planes B to B+3 after their commands. Pass 1 takes planes B and B+1, then a write of
                    view 0's row centre that it holds until it starts, then the rest of its planes.
                    Pass 2 runs on the written centre (view 0 limits [6, 15]). The write would change
                    all 1,150 words of pass 1's lane 0 window if it reached pass 1.
``lane_basic``      One pass of all eight groups and 1,024 columns for a view at 30 degrees, with random   none
                    idle cycles between columns.
``lane_r4``         A channel step of exactly 2 a column, so that 3,072 pairs of consecutive updates      R4
                    reach both halves of one bank word.
``lane_r5``         Full-scale voxels with fu = fv = 0 (weights of 1,024) at 0.5 and 0.3 rows a plane,    R5
                    giving merged contributions of up to 100,661,760 and 114,096,435.
``lane_saturate``   A pass that puts many columns on a few window words, so that sums saturate and set    R5
                    ``sts_overflow``, then a light pass on the cleared window.
``lane_clip``       Taps outside the window rows and channels, planes outside limits [3, 12], columns     none
                    with geometry errors, rows four below the first voxel's row, and a pass whose
                    dropped taps saturate ``sts_clip`` at 65,535.
``lane_skip``       Skip markers on the first and last cycles of a pass, a pass of markers only, markers  R1
                    between read groups, and geometry written during a pass that takes effect at the
                    next ``vox_start``.
==================  ====================================================================================  =======

File formats
------------

Every file is read with ``$readmemh``. Its first line is a comment naming the generator, and its last line
is an end marker.

A top-level line holds 36 hex digits: a control byte in bits 143:136, a spare byte of zero, and
``tdata`` in bits 127:0. Bit 0 of the control byte is ``tlast`` and bits 7:4 are an opcode.

======  ===================================================================================================
Opcode  Meaning
======  ===================================================================================================
0       In ``.in.hex``, a beat to send on ``s_axis``. In ``.out.hex``, an expected ``m_axis`` beat, compared
        in all 128 bits and ``tlast``.
1       In ``.in.hex`` only, wait for quiet: send nothing more until every output packet expected so far
        has arrived.
3       In ``.out.hex`` only, the data beat of a PASS_CYCLES, PASS_MAX or STATUS reply. Only ``tlast`` is
        compared. The data holds the model's value: the pass's read and marker cycles, without the
        pipeline fill, for PASS_CYCLES and PASS_MAX, and the value at quiet for STATUS.
F       End of file.
======  ===================================================================================================

The expected output is in the exact order of ``m_axis``. A register read whose reply might meet a window
follows a wait for quiet.

A lane stimulus line (``lane_*.in.hex``) holds 16 hex digits and is applied in one clock cycle. Bits
63:60 are the opcode: 0 an idle cycle, 1 a configuration write (address in bits 39:32, data in 31:0), 2 a
voxel cycle (skip in bit 59, start 58, end 57, plane 56:53, y 52:48, x 47:43, voxel k in bits
16k+15:16k), 3 new z-limits from this cycle on (high in bits 7:4, low in 3:0), 4 a drain of 512 beats,
and F the end. Skip markers carry random column and voxel values, which the lane must ignore. A drain
line follows the last voxel cycle of its pass at once, so the testbench waits for that pass's last
commit before it asserts ``drn_start``.

A lane result line (``lane_*.out.hex``) holds 32 hex digits. Each drain gives its 512 window beats in
order and then a status line (``sts_clip`` in bits 15:0, ``sts_overflow`` in bit 16,
``sts_geom_error`` in bit 17). The end marker is a line of all ones. ``lane_*.cmt.hex`` gives the
``cmt_plane`` of every expected commit in order, one byte a line, and ends with ``ff``.
