Runs
====

Each row is one flow run that decided something. Slack is at SS for setup and at FF for hold, on the
placed database before the clock tree unless the stage says otherwise. Each run has a record beside this
table.

.. csv-table::
   :header: Level, Run, Stage reached, WNS (ps), TNS (ns), Hold WNS (ps), Overflow, DRC, Cell area / core (um2), Record

   lane, place 1, placement, -218.7, -115.7, -10.5, not run, not run, "8,477 / 15,486", lane_place_1.rst
   lane, place 2, placement, -47.2, -1.6, -9.6, not run, not run, "8,526 / 15,486", lane_place_2.rst
   projector, place 1, global placement, -683.7, -9.8, -17.4, "99,442 edges", not run, "82,426 at 77%", projector_place_1.rst
   projector, place 2, placement, -470.5, -36.1, -16.8, not run, not run, "40,030 cells", projector_place_2.rst
   lane, route 1, GDS and sign-off, -6.8, -0.007, +4.1, 0 router violations, 0, "6,591 / 16,148", lane_route_1.rst
   projector, cts 1, clock tree and repair, -409.3, -34.0, "met (10 ps margin, 9,815 buffers)", "global route not finished", not run, "clock spread 458 ps", projector_cts_1.rst
   projector, place 3, "placement, clock tree, global route", +2.8, 0.0, "-17.5 placed; met after the tree (10 ps margin, 6,508 buffers)", "5,049 edges", not run, "36,014 cells", projector_place_3.rst
   lane, eco 1, "timing ECO on the routed lane, sign-off", +3.6, 0.0, +4.1, 0 router violations, 0, "49,920 cells", lane_eco_1.rst
   projector, route 1, "detailed route, fill, GDS", -149.1 (flow report), -7.74, -53.8 (flow report), "5,049 edges", "1,344 router violations", "36,014 cells", projector_route_1.rst
   projector, route 2, "placement, tree, global route, detailed route unfinished", -384.0 (after repair on the global route), -2.38, "not repaired on the global route", "101 placed, 831 after the tree", "3,909 after router round 4 (unfinished)", "84,406 at 76%", projector_route_2.rst
   projector, route 3, "synthesis to GDS, sign-off (P6)", -57.3 (sign-off), -0.864, -27.5 (sign-off), "854 after the tree", "2,420 router violations, 353 DRC markers", "46,515 cells at 77%", projector_route_3.rst
   lane, stamps 1, "placement, stages rerun by content", not measured, not measured, not measured, not run, not run, not measured, stamps_1.rst
   projector, flat timing 1, "synthesis and floorplan, flat timing only (no wires, ideal clocks)", +17.4 (flat), 0.0, -32.3 (flat), not run, not run, not measured, flat_timing_1.rst
   projector, clock 1, "clock tree on one placement, stock against own structure", "-0.9 stock (own: not measured)", not measured, "+4.9 stock at FF, 8,926 hold buffers (own: not measured)", not run, not run, "clk_core spread 212.0 to 60.2 ps", projector_clock_1.rst
   projector, census 1, "synthesis to global route, early lane views, baseline and register file held", -26.0 baseline / +0.6 held (after repair), not measured, "8,926 / 8,929 hold buffers", "841 / 0 edges", not run, not measured, projector_census_1.rst
   projector, clock 2, "placement to global route, trunk tree against stock (census 1)", "+0.1 trunk / +0.6 stock (after repair)", 0.0, "+1.4 trunk (4,291 hold buffers) / -35.1 stock (8,929)", "0 / 0 edges", not run, "52,361 / 56,109 instances", projector_clock_2.rst
   projector, drop 1, "placed database, static drop only (OpenROAD solver), feed points aligned to the lanes", not measured, not measured, not measured, not run, not run, "drop VDD 0.96 to 1.50%, VSS 1.79 to 1.35%", projector_drop_1.rst
   projector, route 4, "synthesis to detailed route (unfinished), trunk tree, final lane views", "+0.7 (after repair on the global route)", 0.0, "-3.3 (global route, 6 endpoints; 4,577 hold buffers)", "0 edges", "6,576 router violations after round 4 (stopped)", "53,052 cells", projector_route_4.rst
   projector, hold 1, "tree stage and global route of eight trials on the slab gap's hotspot (delay cells, wider gap, lower density, capped west end)", "-0.5 (G, after repair on the global route)", -0.001, "-4.9 (G, 7 endpoints; 2,532 hold cells)", "0 (G); 516 to 2,027 in the lower-density trials", not run, "51,004 cells (G)", projector_hold_1.rst
   projector, route 5, "placement to detailed route (unfinished), delay cells, capped stream end (hold 1, G)", "-0.5 (after repair on the global route)", -0.001, "-4.9 (global route, 7 endpoints; 2,532 hold cells)", "0 edges", "7,150 router violations after round 5 (unfinished), 7,118 in the register-file column", "51,004 cells", projector_route_5.rst
   projector, route 6, "placement to detailed route (unfinished), register-file column capped, repeaters moved off the lanes; trials on the column and its mouth", "-4.5 (after repair on the global route)", -0.004, "-33.5 (global route, before routing; 2,932 hold delay cells)", "0 edges (trials: 6 to 12,006)", "139 router violations after round 18 (unfinished); 1,297 of 1,310 in the register-file column after round 10", "51,880 standard cells and taps", projector_route_6.rst
   projector, route 7, "floorplan to detailed route (unfinished), slab macro pairs apart, slow clock nets split, scan chain ends at the mean", "+0.5 (after repair on the global route)", 0.0, "-16.6 (global route, before routing; 2,469 hold delay cells)", "0 edges", "671 router violations after round 12 (unfinished; sixth route 873); 1,313 of 2,048 at the column's mouth after round 5; trial Q (connection order) 1,831 after round 3 against 3,372", "84,705 at 77%", projector_route_7.rst
   projector, route 8, "placement to GDS, sign-off of the routed database and of the timing ECO's (made without the dont-use list)", "-49.5 routed / -344.3 ECO (sign-off)", "-2.802 / -0.692", "-8.2 at FF routed / -3.1 at SS ECO (sign-off); 2,654 hold delay cells", "0 edges (12 before global routing's extra rounds were raised)", "0 router violations (27 rounds; ECO 6); DRC, LVS, routing and clocks pass", "42,235 standard cells (routed)", projector_route_8.rst
   projector, eco 1, "timing ECO on the eighth route's routed database, five runs; sign-off of slack and electrical only", "-12.5 (second run), -19.0 (third), -16.0 (fourth, two rounds)", "-0.076 / -0.191 / -0.137", "-2.8 / -3.9 at SS; met (fourth)", not run, "0 router violations in every run; DRC and LVS not run; slew over the limit on 12 pins / 1 / none", not measured, projector_eco_1.rst
   projector, route 9, "synthesis to GDS with the decoder and drain-abort mends and the 500 ps pointer bound, sign-off, flat timing and scan shift of the routed database, routed crossing report; timing ECO stopped in its router (DRT-1231)", "-54.4 (sign-off, routed; 118 endpoints at the drain merge)", -2.55, "-41.0 at SS, -19.4 at FF (sign-off, routed; scan links of the geometry shadow); 2,460 hold delay cells", "0 edges (15 extra rounds)", "0 router violations (21 rounds); DRC, LVS, routing and clocks pass", "52,293 standard cells and taps (flow report)", projector_route_9.rst
   projector, eco 2, "timing ECO on the ninth route's routed database, router sessions of their own, two rounds; full sign-off (SIGNOFF PASS) and own checks", "+5.1 (sign-off; -17.4 after the first round)", 0.0, "+3.1 at FF, +6.2 at SS (sign-off); flat timing -9.2 at SS, -2.9 at FF on lane 0's drain outputs", not run, "0 router violations (rounds 9 and 7); DRC, LVS and routing pass", "cell area 6,715.5 um2 (sign-off)", projector_eco_2.rst
   projector, flat timing 2, "scratch sessions on the ninth route's timing ECO database: lane outputs timed flat and through the lane views, early against late inside the lane", "+5.07 (view session)", not measured, "-9.17 flat / +6.22 view at SS; -2.93 / +3.08 at FF; -11.4 / -5.6 with the views' early delays derated to 0.90", not run, not run, not measured, flat_timing_2.rst
   projector, route 10, "synthesis to global route with the P9 and P10 mends, two placements (merge multiplexers free, then held); stopped in the repair after global routing", "+0.9 after the tree; -628.7 on the global route, -413.4 after its repair (601 endpoints, west synchronous resets)", -10.34, "met after the tree (2,438 hold delay cells)", "15,822 edges after 20 rounds (first placement); 93 tracks on 23 edges after 35 rounds (second)", not run, not measured, projector_route_10.rst
   projector, route 10 capped, "placement with the channel crossing capped at 30%, tree stage and global route in a build folder of their own; detailed route started", "+0.8 after the tree; -574.3 on the global route, -428.8 after its repair (44 endpoints, east-to-west repeater chains)", -9.19, "met after the tree (2,443 hold delay cells)", "0 (35 extra rounds)", "not finished at this commit", not measured, projector_route_10.rst
   projector, route 11, "global route with the gap's repeaters moved into the channel and no margin on M4 to M7, detailed route, GDS, two timing ECO runs", "+4.1 after repair on the global route; -46.1 routed (flow report); -780.6 and -928.6 after the ECO's first round (changed nets round the lanes)", -0.676, "-7.7 on the global route (63 endpoints); -29.4 at SS routed (flow report)", "0 (under 5 extra rounds)", "0 router violations (16 rounds; ECO first rounds 7 and 7)", "52,329 standard cells, 6,953.3 um2 (flow report)", projector_route_11.rst
   projector, eco 3, "both levels rebuilt from committed inputs (eleventh route repeated); timing ECO in three rounds without repair_design, box guides for changed nets that leave their pins' box; sign-off and own checks", "-46.1 routed (flow report); -20.0 and -25.0 after rounds 1 and 2; +1.3 after round 3 (sign-off)", 0.0, "+5.0 at FF, +7.2 at SS (sign-off)", "0 (route stage)", "0 router violations (16 rounds; ECO rounds 5, 6 and 6); DRC, LVS and routing pass; SIGNOFF PASS", "43,496 standard cells (sign-off)", projector_eco_3.rst
