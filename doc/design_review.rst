Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it, from the
requirements and the plan alone. They worked concrete cases through it, recomputed its budgets, and
reported ten faults, each with a failing case. The plan was fixed for every one. These budgets were
recomputed and found to hold: the E0 to E6 slab read pipeline, the read-modify-write loop (about 620 ps of
970 ps with LVT at SS), the 500 ps and 625 ps stream budgets, the bus-channel tracks (about 384 needed
against about 577) and the lane pin counts.

The last column gives the state of each finding's test or run at the commit that changes this table.
"Passes" means that the named bench run, model or check ran and passed there. R1 to R5 and R7 also have
bench cases in the model-generated set (``top_r1``, ``top_r2``, ``top_r3``, ``lane_r4``, ``lane_r5``), the
slot and bank models cover R1 and R4, and the four-state check (``scripts/x_check.sh``) covers the first
window of R7. R6 rests on the back-pressure run and on assertions in the FIFOs and the output buffer. R9
was checked on the placed lane only, by the floorplan check (52.2% at the floorplan) and ``signoff run
--early``. R10 was checked on the routed database of the top's ninth route, before its timing ECO
(run record "Projector, ninth route"), and again on the signed-off timing ECO database (run record
"Projector, timing ECO on the ninth route").

Six faults were found after the RTL freeze, in the top's placement, global and detailed route
reports and in the top's checks, and were fixed in the RTL with the report or the failing check as
their reason (P1 to P6). Two more were found by directed cases against the interface specification
(P7 and P8), and two more by directed and random traffic that keeps every host rule (P9 and P10).

A second review of the plan worked five more cases through it (S1 to S5). S1 to S3 were already handled
by the design and now have the tests named here. S4 was a fault and was fixed. S5 narrows the sizing
parameter to the values that can meet the pass bound.

A third review took one proposed floorplan change: the slab rows moved 8.64 um apart, each away from
the bus channel, to widen the gap between them from 28.32 to 45.60 um, because the gap's west end was
91% full after the clock tree stage. The reviewer found the rows, halos and channels still inside the
outline and the slab read pipeline still at six stages, and reported the two faults G1 and G2. The
change was then judged at the tree stage. The placer filled the wider gap to the same density (56%
placed, 65% after the tree), so the change was not adopted and the rows stay where they were (run
record "Projector, hold buffers and density in the slab gap").

====  ========  ==========================================  ==========================================  ==========================================  ===========
ID    Severity  Failing case                                Fix                                         Test or run                                 State
====  ========  ==========================================  ==========================================  ==========================================  ===========
R1    high      A pass retires planes 0 and 1 while every   A skipped group is sent as one marker       Slot model deadlock check. Bench cases      passes
                view's limits are [2, 15]. Group 0 is       cycle, every lane commits every group, and  top_r1 (skip with retirement, then a load
                skipped, never committed, its slots never   ``vox_end`` always arrives.                 of plane 16) and a pass with all limits
                freed, and the next load waits for good.                                                empty. PASS_CYCLES within 9,216.
R2    high      Geometry G1, pass P1, G2, P2 back to back:  One pass may wait. While it waits the       Bench case top_r2, windows against the      passes
                G2 overwrites the shadow set before P1      decoder holds the stream at the next        model.
                starts. The first pass after reset runs     geometry record or pass command. The
                on stale z-limits.                          limiter's completion is part of the
                                                            pass-start condition.
R3    high      Rows per plane checked at the isocentre     The limiter checks the rule at the corner   Bench case top_r3, window flagged and       passes
                (1.82) but 2.19 nearer the source: rows 0   nearest the source and gives a breaking     empty.
                and 4 share a bank and updates are lost.    view empty limits and a flagged window.
R4    high      Consecutive updates to both halves of one   Forwarding compares {word, half} and        Bank model in Murphi. Lane case lane_r4.    passes
                bank word take each other's sum when        forwards per half.
                forwarding compares the word alone.
R5    high      A weight of 1,024 wraps to 0 in 10 bits,    Weights of 11 bits, products of 26 bits,    Lane case lane_r5, bit-exact against the    passes
                and two full-scale voxels exceed a 26-bit   merged contributions of 26 + ceil(log2 Z)   model.
                contribution.                               bits, saturating 32-bit sums.
R6    medium    The output FIFO fills and a registered      The drain is credit based, with exactly     Top bench with random ``m_axis_tready``,    passes
                ready reaches the lane a cycle late, so     512 credits a window.                       every window word checked, no FIFO written
                cleared words are lost.                                                                 while full.
R7    high      The banks have no reset, so a pass after a  After a core reset each lane writes zero    Lane bench: core reset in mid-pass, then    passes
                core reset or power-up adds onto stale      to every bank word before ``drn_idle``.     the same pass. Four-state run with no
                sums.                                                                                   unknown in the first window.
R8    high      A core reset withdraws a presented output   The ``clk_noc`` port registers are reset    Top bench: ``m_axis_tready`` low across a   passes
                beat, and a window cut after its last       by ``noc_rst_n`` alone, and every packet    core reset, cut packets seen as aborted.
                data beat looks complete.                   ends with a trailer coded complete or
                                                            aborted.
R9    high      A 112 x 88 um lane is at 58%, not 52%, as   Utilization is counted as ``signoff``       Floorplan check in CI and ``signoff run     passes
                ``signoff`` counts utilization.             counts it, and the outline is derived from  --early`` on the placed lane.
                                                            the first synthesis.
R10   medium    A bound of one ``clk_noc`` period on the    Pointer bits have ``set_max_delay 0.5``,    ``report_checks`` on each pointer bit and   passes
                FIFO pointers lets bits arrive a cycle      storage and reset paths ``1.0``, each with  storage path of the routed top, the
                apart, and the storage paths were timed as  ``-ignore_clock_latency`` and               pointer spread check, and the crossings
                synchronous.                                ``set_false_path -hold``. The crossing      check of ``signoff``.
                                                            check holds the launch minus capture clock
                                                            spread over a pointer's bits below 0.5 ns.
S1    high      A pass of skipped groups alone retires all  None needed. A skipped group waits until    Case top_r1 now ends with this pass, a      passes
                16 planes, and only planes 0 and 1 are      the planes that its pass retires are        SLOTS read (all free) and a pass over the
                loaded before its command. Markers sent     readable, so each marker follows the loads  next tile in all 16 slots. Slot model with
                ahead of the loads would free slots that    of its group.                               passes that retire all their planes and
                hold no plane, and 14 slots would stay                                                  the skip rule as built. Without the wait
                full for good.                                                                          both fail, and the next tile stalls.
S2    high      Pass N waits, and a one-beat write to lane  None needed. ``pass_waiting`` holds until   Case top_r2 puts the write right behind     passes
                0's geometry follows its command. Released  ``vox_start`` has left E5, and the write    each waiting pass (the model shows 1,280
                at E0, the write would reach the shadow     passes three more registers on its way to   words of lane 0 that would differ).
                set by E4, before ``vox_start`` reaches     the shadow set.                             Assertions in the decoder and the pass
                the lane at E6.                                                                         control. Released at launch, both fail.
S3    medium    Credits returned as beats enter the         None needed. A lane starts a window with    Back-pressure run: ``m_axis_tready`` low    passes
                buffer, or lanes that start with eight,     no credit, and a credit is issued only      for 400 cycles after data beat 507 of lane
                overflow the shared buffer while            while buffer, output FIFO and beats in      0, across the change to lane 1, windows
                ``m_axis_tready`` is low.                   flight hold fewer than 16.                  against the model. Assertions on the
                                                                                                        buffer write and the FIFO push, which fire
                                                                                                        with eight more credits.
S4    high      ``core_rst_n`` falls just before a          The ``clk_core`` logic's reset is held off  Reset sweep run: one-beat geometry writes   passes
                ``clk_core`` edge and just after a          four cycles after its synchronizer, to the  at every ``clk_noc`` edge across a core
                ``clk_noc`` edge. The decoder is in reset   eighth edge, and the minimum reset length   reset in this phase, none in effect after
                from 3 ns, while ``s_axis_tready`` is       is 24 ns. Beats taken in the cut are        it. Assertion at the top on every input
                still high at 3.75 ns and 5 ns.             discarded with the input FIFO.              transfer, which fails without the fix.
S5    medium    At Z = 3 a pass reads six groups of 1,024   Z is 1 or 2. The top stops elaboration for  Verilator and slang elaboration at Z = 3    passes
                columns, 6,144 cycles, which is the whole   any other value, and the model refuses it.  (error) and at Z = 2 (clean).
                proportional pass bound.
P1    high      Found after the RTL freeze, in the top's    The shadow set selects and registers the    Top bench (geometry and clip reads against  passes
                placed database and global route: the       addressed geometry word itself, from the    the model). Run record 'Projector,
                register file read all 1,024 shadow         decoder's read request. The lane status of  placement after the register-read and
                geometry bits and held the window trailer   a finished pass is kept in a unit of its    reset changes': global routing ends with
                fields, so the placer dragged it, the       own (window status) beside the drain        5,049 edges of overflow, and no logic path
                shadow set and the limiter into the bus     arbiter, which also selects the clip count  fails at placement.
                channel. 936 nets crossed between the lane  for a read. Register reads keep their
                columns, where about 500 tracks run, and    timing.
                global routing ended with 202,502 edges of
                overflow.
P2    high      Found the same way: with the top's logic    Three registered copies of the core reset,  Top bench, including the reset sweep,       passes
                in the west, the one core reset register    one beside each group of its users, kept    resets at their minimum length and the
                reached the pass engine 150 ps late at      apart in synthesis. Entry into reset stays  first access after each reset. Same run
                placement (1,043 endpoints), since it must  at the eighth edge; the end comes one edge  record: setup at SS +2.8 ps when placed.
                cross the die in a cycle.                   later, at the fourth edge after the pin
                                                            rises, when the lanes' reset port rises.
P3    high      Found in the top's first detailed route:    The west lanes' merged beat joins the east  Top bench, all windows against the model.   passes
                1,154 of the router's 1,344 violations lay  merge at the pins of lanes 2 and 3, so one  Run record 'Projector, second route':
                at the east end of the bus channel, where   beat of 128 wires leaves the channel. The   global route overflow and router
                the west and east lanes' merged drain       west lanes' beats arrive one cycle later,   violations before and after.
                beats (two times 128 wires) left the        which the credit count covers; only one
                channel side by side, with the register     lane drains at a time.
                file's inputs beside them.
P4    low       Sign-off's RTL comparison with random       Bit 0 of the plane is set to 0 at the lane  Top bench. Sign-off's rtl check on the      bench passes
                initial state found 4 differences at cycle  pins when Z is even, since a group of Z     next full run.
                0 on the lanes' plane bit 0: synthesis      planes starts at a multiple of Z.
                makes it constant for Z = 2, while the
                unreset read pipeline starts at random.
P5    low       The four-state check of the top stopped in  The assignments are written as if/else      Four-state check of the top: no control     passes
                Icarus 13 on six enumerated state           branches, with the same behaviour.          output unknown after reset.
                assignments in the cone limiter that were
                written as conditional expressions.
P6    high      Found in the top's second global route:     Each clk_noc reset synchronizer's third     Top bench, including the reset sweep and    passes
                setup at SS missed by 384.0 ps on 39        stage is a copy beside each group of its    the resets at their minimum length (same
                endpoints after repair. The worst path ran  users: in the west for the input stream     8,223-cycle pass). Global route of the
                from the core reset's clk_noc synchronizer  and the input FIFO's write side, in the     same flow: setup at SS +0.2 ps after
                beside the reset pins, between the lane     east for the output stream and the output   repair, no failing endpoint (the flow's
                columns, through the noc-side flush gate    FIFO's read side. Both copies sample the    log).
                to the input FIFO's read-pointer            same second stage, so every user leaves
                synchronizer at the west edge, about 360    reset on the same edge as before. The
                um in one 1.25 ns cycle.                    copies are kept apart in synthesis.
P7    high      A geometry record is written one field a    The record's lane is loaded only when a     Top bench, packets run: records of all      passes
                cycle for eight cycles after its last       good geometry record header is taken. No    four views, each followed at once by a
                beat, with the lane of the decoder's        other field of the decoder is taken from    packet naming another view, then every
                latest header, so any register write or     another packet's header.                    GEOMETRY word read. Case runs: a write
                bad packet whose bits 9:8 differ from the                                               after each record, random ignored bits.
                record's redirects the remaining fields to
                another view.
P8    high      A noc reset that cut a window after its     The output port flips a toggle as each      Top bench, drain reset run: a trailer of    passes
                trailer had left the drain arbiter (in the  window's trailer is taken, which crosses    each lane held on ``m_axis`` across a noc
                output buffer, the FIFO or at the port)     into the drain arbiter through its own      reset, and a reset after every window has
                did not set STATUS bit 4.                   synchronizer. The arbiter counts windows    left, each followed by a STATUS read.
                                                            from their header's write to that flip and
                                                            sets bit 4 at the end of a noc reset that
                                                            finds the count above zero.
P9    high      A pass whose group 0 is skipped waited for  A pass starts once group 0 may go: all its  Top bench, skip_start run: a write held     passes
                the planes of its first read group, which   planes readable when it is read, and those  behind group 0's planes, then the rest of
                the host may send after packets that the    that the pass retires when it is skipped.   the planes, and STATUS 0x0000_0006 while
                pass holds, so the stream stopped for                                                   group 0's planes are missing.
                good.
P10   high      A pass that ended while the previous        The lane count wraps from 3 to 0, and the   Top bench, drain_overlap run: m_axis held   passes
                pass's last trailer waited on ``m_axis``    arbiter counts the passes whose windows     low at stop points around the end of a
                reloaded the drain arbiter's lane count,    are due instead of reloading the count at   pass's lane 3 window while the next pass
                which the trailer then stepped past lane    ``pass_done``.                              ends, then a third pass.
                0, so lane 0's window was never sent.
G1    medium    The plan gives the stream inputs 500 ps of  None to the design. The specification now   Tree stage of the hold and density run:     passes
                input delay but no minimum. With sign-      gives the 0 ps minimum and the hold delay   the stream input chains of eight BUFx2
                off's 0 ps minimum, 25 ps of hold           that it costs, which the tree stage pays    become about three delay cells.
                uncertainty and the late clock of the       with delay cells.
                input registers, every s_axis input needs
                about 75 ps of hold delay, which the plan
                does not show.
G2    low       The plan puts the slab macros on a 4.32 um  The specification states the rule as        Floorplan check of the placed top (macro    passes
                grid, but the upper macro of each stack     built: each stack's base on 4.32 um, the    count, orientation and channels).
                stands 42.0 um above the lower one, which   upper macro one macro height above it.
                is not a multiple of 4.32 um.
====  ========  ==========================================  ==========================================  ==========================================  ===========
