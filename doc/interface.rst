Interface
=========

The projector is seen through two AXI4-Stream ports of 128 bits on ``clk_noc``, two asynchronous
resets, and the scan ports. Every input packet begins with a header beat that gives its type and length.
Output packets carry projection windows and register-read replies. The lane partition, which is
instantiated four times, has its own port list at the end of this page, for the testbench of the lane.

The build value of ``VOXELS_PER_CYCLE`` (Z in the formulas below) is 2, set in ``proj_pkg``.

Top-level ports
---------------

============================  =====  =========  ===========  ==============================================
Port                          Dir    Width      Clock        Function
============================  =====  =========  ===========  ==============================================
``clk_core``                  in     1                       compute clock, 1.0 GHz
``clk_noc``                   in     1                       stream clock, 800 MHz, asynchronous to ``clk_core``
``core_rst_n``                in     1          async        reset of the ``clk_core`` domain, active low
``noc_rst_n``                 in     1          async        reset of the ``clk_noc`` domain, active low
``s_axis_tdata``              in     128        ``clk_noc``  input beat
``s_axis_tvalid``             in     1          ``clk_noc``
``s_axis_tlast``              in     1          ``clk_noc``  last beat of a packet
``s_axis_tready``             out    1          ``clk_noc``
``m_axis_tdata``              out    128        ``clk_noc``  output beat
``m_axis_tvalid``             out    1          ``clk_noc``
``m_axis_tlast``              out    1          ``clk_noc``  set on the trailer beat only
``m_axis_tready``             in     1          ``clk_noc``
``scan_en``                   in     1                       scan shift enable, 0 in functional mode
``scan_in``                   in     24                      one bit a chain
``scan_out``                  out    24                      one bit a chain
============================  =====  =========  ===========  ==============================================

Both stream ports follow AXI4-Stream: a beat moves on a rising ``clk_noc`` edge with ``tvalid`` and
``tready`` both high, and a beat once presented is held unchanged until it moves. The ``tkeep``,
``tstrb``, ``tid``, ``tdest`` and ``tuser`` signals are not used. Scan chains 0 and 1 are in the
``clk_noc`` domain, chains 2 to 7 in the ``clk_core`` domain of the top, and chains 8 + 4i to 11 + 4i
belong to lane i. In RTL simulation ``scan_out`` is 0 and ``scan_in`` is ignored, because the chains
are stitched in the layout.

Input packets
-------------

The header beat has the same fields for every type. Bits not listed are ignored.

=========  ========  ============================================================
Bits       Field     Meaning
=========  ========  ============================================================
7:0        type      packet type (table below)
9:8        lane      lane (view) of a geometry record
31:16      length    number of beats after the header
47:32      arg0      register address, or plane number of a plane load, or tile X0
63:48      arg1      tile Y0 of a pass command
79:64      arg2      base plane of a pass command
84:80      arg3      planes to retire after a pass (0 to 16)
127:96     data      register write data
=========  ========  ============================================================

========  ================  ======  =====================================================================
Type      Name              Length  Action
========  ================  ======  =====================================================================
``0x01``  register write    0       writes ``data`` to the register at ``arg0``
``0x02``  register read     0       sends a register-read reply with the value at ``arg0``
``0x03``  geometry record   2       writes the eight geometry fields of view ``lane`` to its shadow set
``0x04``  plane load        128     writes the 1,024 voxels of plane ``arg0`` into a free slot
``0x05``  pass command      0       projects the tile at (``arg0``, ``arg1``) through planes ``arg2`` to ``arg2`` + 15
========  ================  ======  =====================================================================

A packet is bad when its type is not in this table, when its length field differs from the table, or when
``tlast`` is not set on exactly its last beat (early or late). A bad packet is dropped whole: the beats up to
and including its ``tlast`` are taken and discarded, it has no effect, and ``BAD_PACKETS`` counts it once.
A plane load that turns out bad leaves its slot free. A geometry record is buffered and written to the shadow
set only once its ``tlast`` has arrived in the right place. A plane load of a plane that is already in the slot
table is also dropped whole and counted as bad. The header of a plane load is checked for type, length
and duplicate, in that order. A duplicate is dropped without waiting for a slot. A load with a good header
takes the lowest-numbered free slot, waiting for one if need be, even if a misplaced ``tlast`` later makes
it bad.

Geometry record payload: beat 0 holds fields 0 to 3, beat 1 fields 4 to 7, field k of a beat at bits
``32*k+31 : 32*k``.

Plane load payload: beat j (0 to 127) holds the voxels of row y = j / 4 and columns x = 8 * (j mod 4) + k,
for k = 0 to 7, voxel k at bits ``16*k+15 : 16*k``. Voxels are unsigned 16-bit values.

Flow control
~~~~~~~~~~~~

The decoder holds the stream (``s_axis_tready`` low) in these cases only, and it never reorders packets:

* A plane load is at the head and no slot is free. It waits until the retirement controller frees one.
* During a plane load, every second cycle, because a slot takes one 64-bit word a cycle.
* A pass command is waiting to start and the next packet is a geometry record, a pass command, or a
  register write to a geometry address. It waits until the waiting pass starts, so that the shadow set of
  a pass is never changed before the pass has copied it. The hold is decided by the header alone, so a
  packet that later proves bad is held too.
* A register-read reply is waiting to be sent and the next packet is another register read.
* ``clk_core`` logic is in reset, or the input FIFO is full.

Registers
---------

Registers are 32 bits wide at byte addresses. Reads of unmapped addresses return 0, and writes to them or
to read-only registers have no effect. An address whose bits 1:0 are not zero is unmapped. All registers
are reset to 0 by ``core_rst_n``, except ID, SLOTS and STATUS bits 3:0, which show the present state (after
a reset SLOTS reads 0xFFFF_0000, and STATUS 0x0000_0004 once the lanes are idle). GEOMETRY_i registers store and return all 32 bits that
were written. STATUS bits 15:12 are the lane's ``sts_geom_error`` or ZLIMIT_i bit 10, as in the window
header. ZLIMIT_i shows the running or last started pass, so a waiting pass's limits appear when it starts.

==================  ===========  ====  ===================================================================
Address             Name         Acc.  Contents
==================  ===========  ====  ===================================================================
``0x0000``          ``ID``       RO    ``0x5052_4A31``
``0x0004``          ``STATUS``   RO    bit 0 pass running, 1 pass waiting, 2 all lanes idle, 3 drain active,
                                       4 drain aborted (sticky), 11:8 overflow of lanes 0 to 3,
                                       15:12 geometry error of lanes 0 to 3, 19:16 row-span flag of lanes 0 to 3
                                       (bits 11:8 to 19:16 are those of the last finished pass)
``0x0008``          BAD_PACKETS  RO    bad packets, 16 bits, saturating
``0x000C``          PASS_CYCLES  RO    core cycles of the last finished pass
``0x0010``          PASS_MAX     RO    longest PASS_CYCLES since reset or clear
``0x0014``          PASS_COUNT   RO    finished passes, 16 bits, wrapping
``0x0018``          CONTROL      WO    write 1 to bit 0 to clear BAD_PACKETS, PASS_MAX, PASS_COUNT and
                                       STATUS bit 4. Reads return 0.
``0x001C``          SLOTS        RO    15:0 slots that hold a complete plane, 31:16 free slots. A plane
                                       load shows here a few cycles after its last beat, so a read right
                                       behind it may show its slot as neither.
``0x0020 + 4i``     ZLIMIT_i     RO    z-limits of lane i for the current or last pass: 3:0 low plane,
                                       7:4 high plane, 8 empty, 9 row-span rule broken (0 when bit 10 is
                                       set), 10 geometry error
``0x0030 + 4i``     CLIP_i       RO    ``sts_clip`` of lane i at the end of the last finished pass
``0x0100 + 0x20i``  GEOMETRY_i   RW    eight words, field f at ``0x0100 + 0x20*i + 4*f``: the shadow
                                       geometry of view i
==================  ===========  ====  ===================================================================

A register read that meets a write to the same address is answered in packet order: the read sees the value
of every packet that came before it.

Geometry fields
~~~~~~~~~~~~~~~

All lengths are in voxel units, and the window is 16 rows by 128 channels. Unused high bits of a field are
ignored (a signed field is taken from its low bits and sign-extended).

=====  ======  ===========  ====================================================================
Field  Name    Format       Meaning
=====  ======  ===========  ====================================================================
0      COS     s1.14 (16)   cosine of the view angle
1      SIN     s1.14 (16)   sine of the view angle
2      SOD     u16.8 (24)   source to rotation axis distance
3      KU      u16.8 (24)   source to detector distance over channel pitch, in channels
4      KV      u16.8 (24)   source to detector distance over row pitch, in rows
5      UC      s13.10 (24)  channel of the central ray, relative to window channel 0
6      VC      s13.10 (24)  row of the central ray, relative to window row 0
7      ZS      s15.8 (24)   source position along the axis, in planes
=====  ======  ===========  ====================================================================

Projection arithmetic
---------------------

The lane and the limiter use exactly this integer arithmetic. ``>>`` is an arithmetic shift (floor) and
every product is exact. For a column (x, y) of the tile at (X0, Y0):

.. code-block:: text

   X  = X0 + x                      Y = Y0 + y           (X0, Y0 signed 16-bit, |X|, |Y| < 2048)
   t  = (X*COS + Y*SIN) >> 6                             (s.8, across the ray)
   s  = (Y*COS - X*SIN) >> 6                             (s.8, along the central ray)
   d  = SOD + s                                          (u.8, distance from the source)

   geometry error if d < 256 or d >= 2^24
   n  = index of the leading one of d                    (8 to 23)
   m  = d << (23 - n)                                    (24 bits, m[23] = 1)
   y0 = SEED[m[22:17]]    SEED[i] = floor(2^40 / (2^23 + (2i+1) * 2^16))
   p  = (m * y0) >> 23
   y1 = (y0 * (2^18 - p)) >> 17                          (about 2^17 * 2^23 / m)
   A  = min((KU * y1) >> (n + 1), 2^20 - 1)              (channels a voxel, u.16)
   B  = min((KV * y1) >> (n + 1), 2^20 - 1)              (rows a plane, u.16)
   geometry error also if either min() clips

   u  = UC + ((t * A) >> 14)                             (s.10)
   ui = u >> 10          fu = u mod 1024

For voxel k (0 to Z-1) of a group whose first plane is p, in the pass with base plane ZB:

.. code-block:: text

   dz  = (ZB + p + k) * 256 - ZS                         (s.8)
   v_k = VC + ((dz * B) >> 14)                           (s.10)
   vi_k = v_k >> 10      fv_k = v_k mod 1024
   q   = (fu * fv_k) >> 10
   w00 = 1024 - fu - fv_k + q       (row vi_k,     channel ui)
   w01 = fu - q                     (row vi_k,     channel ui + 1)
   w10 = fv_k - q                   (row vi_k + 1, channel ui)
   w11 = q                          (row vi_k + 1, channel ui + 1)
   c_k,rc = voxel_k * w_rc          (at most 26 bits)

The intermediate values need these widths to stay exact: d 26 bits signed, u 29 bits signed and v_k
33 bits signed. Lane registers 8 and 9 (tile X0 and Y0) are the low 16 bits of the written word, signed,
and register 10 (base plane) the low 16 bits, unsigned.

Each voxel has four taps. A tap is dropped, and counted in ``sts_clip``, when its row is outside 0 to 15,
its channel is outside 0 to 127, its plane (p + k) is outside the lane's z-limits, its column has a
geometry error, or its row lies four or more rows below row vi_0 (row vi_0 + 4 or higher). Taps that are
not dropped are merged by window position: the column's footprint has rows vi_0 to vi_0 + 3 and channels
ui and ui + 1, which fall in eight different banks, and each bank gets one update that is the sum of the
taps at its position (26 + ceil(log2 Z) bits). Every bank word half holds a 32-bit sum that saturates at
2^32 - 1. A sum sets ``sts_overflow`` only when the old value plus the update exceeds 2^32 - 1, so reaching
exactly 2^32 - 1 is not an overflow.

Every tap of a read column counts once in ``sts_clip`` when it is dropped, whatever its weight or voxel
value. A skip marker counts no taps, and its x, y and data are ignored. A read column with a geometry
error sets ``sts_geom_error`` even when all its planes are outside the z-limits, and its 4 x Z taps count.

Z-limits and the row-span rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a pass command is decoded, the limiter computes d and B for the four corner columns of the tile
(x and y each 0 or 31) of every view, from the shadow geometry. It finishes at most 3,530 core cycles
after the cycle in which the command is taken. For view i:

* If a corner has a geometry error, the limits are empty and ZLIMIT_i bit 10 is set.
* With Bmax the largest corner B, the row-span rule is ``(Z-1) * Bmax < 2^17``. If it is broken, the
  limits are empty and ZLIMIT_i bit 9 is set. The rule keeps every column's footprint within four rows.
* Otherwise plane p (0 to 15) is inside the limits when, with ``v_c = VC + ((dz * B_c) >> 14)`` for
  the plane's dz and each corner c, the largest v_c is at least -1024 and the smallest is below 16384.
  The low limit is the first such plane and the high limit the last. With no such plane the limits are
  empty.

A corner's geometry error includes A or B clipped by ``min()``. Empty limits are driven as low 15 and
high 0, and ZLIMIT_i bit 8 is set whenever the limits are empty, also beside bit 9 or 10. A plane p is inside the limits
when low <= p <= high.

Slab buffer and passes
----------------------

Sixteen slots each hold one plane. A plane load takes a free slot, and the slot becomes readable (a bit of
SLOTS 15:0) once the whole plane is written. A pass command waits, as the one waiting pass, until the
previous pass has ended, every lane has drained its window and reports ``drn_idle``, the limiter has
finished for this command, and the first group (group 0, whether it is read or skipped) may go by the
rule below. At the start of a pass the shadow geometry becomes the pass's active geometry.

The pass walks the plane groups g = 0 to 16/Z - 1, planes Z*g to Z*g + Z - 1, in order. A group is skipped
when none of its planes is inside any lane's z-limits: it is sent to the lanes as one marker cycle. Any
other group is read column by column in raster order (x fastest), one column of Z voxels a cycle. A read
group waits until all its planes are readable, and a skipped group waits until those of its planes that
the pass retires are readable. The sequencer stalls while they are not. A skipped group must wait for its
retired planes because its commit frees them, and a plane that is still loading must never be freed. Every lane commits every group in
order. When all four lanes have committed a group, the slots of its planes that lie among the first
``arg3`` planes of the pass (planes ``arg2`` to ``arg2 + arg3 - 1``) are freed and can take the next plane
loads while the pass goes on. An ``arg3`` of 17 to 31 retires all 16 planes. The base plane must be at
most 65,520, so that the pass's planes do not wrap.

The projector cannot reorder the host's stream, and a stream that breaks one of these rules can stop it
for good:

* Every plane that a pass reads or retires must be loaded, before or after its command, or the pass never
  ends.
* The planes of a pass's first group must come before any packet that the pass holds while it waits.
* The host sends every plane of a pass before any plane of a later pass, and every plane that a pass
  reads before the command of the following pass.
* A plane load that needs a slot freed by a pass is sent after that pass's command.

PASS_CYCLES counts core cycles from the cycle in which the first group is read or marked to the cycle in
which the last lane's commit of the last group arrives, both included. At Z = 2 a pass with no stalls
takes 8,192 cycles of reads plus the pipeline's fill, and the specified bound is 9,216.

A plane load that meets a read of the same slot cannot happen: a load only goes to a free slot, and a slot
is freed only after every lane has committed its plane. A geometry record during a pass changes only the
shadow set.

Output packets
--------------

Every output packet is a header beat, its data beats and a trailer beat. ``m_axis_tlast`` is set on the
trailer only.

==========  ==================  ===========================================================================
Bits        Field               Meaning
==========  ==================  ===========================================================================
7:0         type                ``0x81`` window, ``0x82`` register-read reply, ``0x8F`` trailer
9:8         lane                lane of a window
31:16       length              data beats: 512 for a window, 1 for a reply
47:32       sequence / address  PASS_COUNT after the pass ended (window), or the register address (reply)
63:48       clip                ``sts_clip`` of the lane (window)
64          overflow            ``sts_overflow`` of the lane (window)
65          geometry error      ``sts_geom_error`` of the lane or ZLIMIT bit 10 (window)
66          row-span flag       ZLIMIT bit 9 (window)
75:68       limits              high plane in 75:72, low plane in 71:68 (window)
==========  ==================  ===========================================================================

The reply's data beat holds the value in bits 31:0. A window's data beat b (0 to 511) holds row b / 32 and
channels 4 * (b mod 32) to 4 * (b mod 32) + 3, channel 4 * (b mod 32) + k at bits ``32*k+31 : 32*k``.
The trailer's bit 8 is 1 when the packet is complete and 0 when it was aborted, and bits 31:16 give the
number of data beats that were sent. Every other bit of a trailer is 0. Bits that the table does not list are 0 in every output beat, and
the reply header's lane field is 0.

After each pass the four windows leave in lane order 0 to 3, and each lane's window is cleared as it is
read. A register-read reply goes out between packets, never inside one, so a reply requested during a
window waits for that window's trailer.

Resets
------

``core_rst_n`` and ``noc_rst_n`` may change at any time. Each is sampled by three flip-flops of its own
domain and then used as a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
A reset therefore takes effect, in its own domain, at the third rising edge of that domain's clock after
the pin falls, and ends at the third edge after the pin rises. The other domain sees it three of its own
edges later. The one exception is the entry of the ``clk_core`` logic into a core reset, which is held off
by four more ``clk_core`` cycles: its registers take their reset values at the eighth ``clk_core`` edge
after ``core_rst_n`` falls, more than 7 ns after it. The last ``clk_noc`` edge at which ``s_axis_tready``
can still be high (below) comes at most 5.0 ns after the fall, or 6.25 ns if the synchronizer resolves an
edge late, so the port never takes a beat once the logic behind it is in reset. The release is not
held off, but the top's ``clk_core`` logic takes it one edge later, at the fourth ``clk_core`` edge after
``core_rst_n`` rises, and its lanes' ``core_rst_n`` port rises at that edge too. Its reset is
registered once more beside each group of its users, because one register does not reach the whole
die in a cycle.

Transfers in the cycles before a reset takes effect belong to the traffic that the reset cuts, and may or
may not have been acted on. A beat that ``s_axis`` takes in those cycles and that has not reached the
decoder is discarded with the contents of the input FIFO, and no such beat takes effect after the reset.
Each reset must stay low for at least 24 ns (24 ``clk_core`` and more than 19 ``clk_noc`` cycles), alone
or together, so that the other domain's synchronizer also sees it and the ``clk_core`` logic still spends
at least 19 cycles in reset after the four-cycle hold-off. After power-up both must be asserted. These
rules hold at the rated periods, and with ``clk_core`` up to 10% slower when each reset stays low for at
least 24 ``clk_core`` and 20 ``clk_noc`` cycles. Other clock periods are not supported.

In the clauses below, "while the logic is in reset" runs from the edge at which the reset takes effect in
the domain named. Both pins are also sampled by three ``clk_noc`` flip-flops, so ``s_axis_tready`` is low
from the fourth ``clk_noc`` edge after either reset pin falls at the latest, and stays low until the logic
behind the port is out of reset. After a ``noc_rst_n`` the same bound holds for ``m_axis_tvalid``. After
either reset, or both, ``s_axis_tready`` rises within 8 ``clk_noc`` cycles of the later release.

``core_rst_n`` alone
  Resets all ``clk_core`` logic: registers, geometry, slot table (every slot free), waiting and running
  passes. Both stream FIFOs are emptied. ``s_axis_tready`` stays low while the logic behind it is in
  reset, and an input packet that was cut is discarded by the ``clk_noc`` side up to its ``tlast``.
  An output beat already presented on ``m_axis`` is held until it is accepted, and an output packet that
  was cut is closed by an aborted trailer. After the reset each lane writes zero to every word of its
  banks (128 cycles) before it reports ``drn_idle``, so the first pass after a reset starts at least 128
  cycles after the release.

``noc_rst_n`` alone
  Resets the ``clk_noc`` port registers and packet state, so ``m_axis_tvalid`` falls. Both stream FIFOs
  are emptied. The decoder drops a partly received packet without counting it in BAD_PACKETS (a plane
  load leaves its slot free), and a waiting register-read reply is dropped. A noc reset loses each window
  whose drain has begun and that has not fully left ``m_axis``, at most two, and sets STATUS bit 4 when it
  loses one. A window whose drain has begun is read to its end, discarded and cleared. Windows that had
  not started are sent after the reset as usual.

Both together
  Everything above. When the two resets overlap, STATUS bit 4 is 0 after them.

Lane partition
--------------

Every lane port is registered inside the lane at its pins, and all are on ``clk_core``.

=====================  =====  =======  =================================================================
Port                   Dir    Width    Function
=====================  =====  =======  =================================================================
``clk_core``           in     1
``core_rst_n``         in     1        synchronous reset, active low, the top's core reset registered
``cfg_valid``          in     1        writes ``cfg_data`` to lane register ``cfg_addr``
``cfg_addr``           in     8        0 to 7 geometry fields, 8 tile X0, 9 tile Y0, 10 base plane
``cfg_data``           in     32
``vox_valid``          in     1        a column of Z voxels, or a skip marker
``vox_skip``           in     1        marker cycle of a skipped group (with ``vox_valid``)
``vox_data``           in     16*Z     voxel k (plane ``vox_plane`` + k) at bits ``16*k+15 : 16*k``
``vox_x``, ``vox_y``   in     5 each   column within the tile
``vox_plane``          in     4        first plane of the group
``vox_start``          in     1        first cycle of a pass (with ``vox_valid``)
``vox_end``            in     1        last cycle of a pass (with ``vox_valid``)
``zlim_lo``            in     4        z-limits, stable from before ``vox_start`` to the end of the pass
``zlim_hi``            in     4
``cmt_valid``          out    1        one cycle a group, after its last update is written
``cmt_plane``          out    4        first plane of the committed group
``drn_start``          in     1        starts the drain of the finished window
``drn_credit``         in     1        one credit: the lane may send one more beat
``drn_valid``          out    1        a window beat, laid out as in the output packet
``drn_data``           out    128
``drn_last``           out    1        with beat 511
``drn_idle``           out    1        no pass, no window to drain and banks clear
``sts_clip``           out    16       dropped taps of the pass, saturating, cleared at ``vox_start``
``sts_overflow``       out    1        a sum saturated in this pass
``sts_geom_error``     out    1        a column of this pass had a geometry error
``scan_en``            in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  =======  =================================================================

The lane registers ``core_rst_n`` once at its pin, so its outputs take their reset values at the second
``clk_core`` edge after the port falls, and a transfer in the first cycle after the port rises is kept.
The port carries the top's synchronized core reset, so it stays low for as long as the top's ``clk_core``
logic is in reset after its hold-off (Resets).

Lane registers 0 to 10 form the shadow set, which is copied to the active set on the ``vox_start``
cycle, together with ``zlim_lo`` and ``zlim_hi``. Writes to other addresses are ignored. A group is
marked finished by the column x = 31, y = 31 or by its skip marker, and its ``cmt_valid`` follows once
the last update from it is written. A pass starts (``vox_start``) only while ``drn_idle`` is high, and every
voxel cycle lies between ``vox_start`` and ``vox_end``. ``drn_idle`` falls on ``vox_start``. After the commit of the
``vox_end`` cycle the lane waits for ``drn_start``, then sends one beat for each credit, in order, and
writes zero to each bank word that it has read. The top sends exactly 512 credits a window, at most one
a cycle. ``drn_idle`` rises after beat 511 has been sent and its words cleared. ``sts_*`` are valid from
the last commit of a pass until the next ``vox_start``.

Two updates to one bank word in consecutive cycles each see the other's effect: the second reads the
first's new sum when they address the same half, and the untouched half keeps its value either way.
