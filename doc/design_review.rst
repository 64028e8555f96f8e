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
--early``. R10 stays open until the top is routed and its crossing paths are reported.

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
R10   medium    A bound of one ``clk_noc`` period on the    Every crossing has ``set_max_delay 1.0``    ``report_checks`` on each pointer bit and   open
                FIFO pointers lets bits arrive a cycle      with ``-ignore_clock_latency`` and          storage path of the routed top, and the
                apart, and the storage paths were timed as  ``set_false_path -hold``.                   crossings check of ``signoff``.
                synchronous.
====  ========  ==========================================  ==========================================  ==========================================  ===========
