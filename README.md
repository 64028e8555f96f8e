# Truro-PRJ

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator,
implemented on ASAP7 at 1.0 GHz. It takes voxel planes and configuration packets on a 128-bit
AXI4-Stream input, projects each 32 x 32 voxel tile through 16 planes for four views at once, and returns
each view's window of 16 detector rows by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output.
The design is one top level (`projector`) with a 16-macro slab buffer, rebanked on `fakeram_256x64`
after the 256x256 and 256x128 shapes were withdrawn, and four copies of one hardened partition (`lane`)
with eight `fakeregfile_128x64` window banks each: 48 macros in all.

![routed top after its timing ECO](runs/projector_eco_3.png)

The picture is the top of the mended RTL after its timing ECO, on the rebuilt eleventh route
(`runs/projector_eco_3.rst`): the slab array west, the four lanes in two columns with the bus channel
between their rows, the east strip and the empty keep-out in the northeast corner; the cells are
blue, the lanes and slab macros orange, and the top's wiring and straps green. The routed lane is in
`runs/lane_routed_1.png`.

## Status

Both levels give SIGNOFF PASS in the full `signoff run` on the mended RTL: the lane on its timing ECO
database, and the top on the timing ECO database of the rebuilt eleventh route
(`runs/projector_eco_3.rst`), with setup +1.3 ps at SS and hold +5.0 ps at FF; `runs/signoff.csv`
holds both levels' figures. No release has been made. The
RTL was frozen at commit 333d1e5 (specification, RTL freeze); ten later changes, each from a report,
a failing check or a directed case, are recorded in the design review (P1 to P10).

The lane is signed off. A scripted timing ECO (`make lane-eco`) on its routed database gives SIGNOFF
PASS in the full `signoff run` (`runs/lane_eco_1.rst`), with setup +3.6 ps at SS and hold +4.5 ps at
FF (`runs/signoff.csv`). The last two mends do not reach the lane, whose stages and views are up to
date at this commit.

The last two mends (P9, P10) are in the top: a pass starts once group 0 may go, whether it is read or
skipped, and the drain arbiter's lane count wraps and counts the passes whose windows are due. Each
has a bench run that fails on the RTL before it (`skip_start`, `drain_overlap`), and the bench,
coverage and mutants pass on the mended RTL (16 of 16 items, 99.3% of lines and 98.4% of branches,
30 of 30 and 20 of 20 mutants). The slot protocol model now starts a pass by group 0's own rule and
passes.

The tenth route (`runs/projector_route_10.rst`) found the mended RTL's placement: the drain merge's
multiplexers held beside their registers through global placement and the cell density capped where
the bus channel crosses the gap between the lane columns. Global routing of it still took 34 nets
round the lanes, and setup read -428.8 ps after the repair on the global route. The eleventh route
(`runs/projector_route_11.rst`) moves the resizer's repeaters that stand in that gap into the channel
and gives global routing all of M4 to M7's tracks: global routing ended without overflow and without
nets round the lanes, setup read +4.1 ps after its repair, and the detailed router ended clean after
round 16. On the routed database the flow's report reads setup -46.1 ps and hold -29.4 ps at SS.
With no track to spare in the channel after detailed routing, new nets of the timing ECO do not fit
there: with `repair_design`'s repeaters, its incremental global route sent 29 changed nets round
the lanes, and held to their pins' box they left the router at about 270 violations. The ECO
(`make projector-eco`, three rounds) therefore repairs slew by stronger drivers and setup by
threshold swaps and larger sizes, adding only the repeaters that a driver without a larger size
needs and the hold cells, and a net whose global route leaves its pins' box by more than 20 um is
routed inside that box. Each round routes clean; after the third the flow's report reads setup
+1.3 ps and hold +2.6 ps at SS with no pin over the slew limit.

The ninth route (`runs/projector_route_9.rst`) and its timing ECO (`runs/projector_eco_2.rst`) are of
the RTL before P9 and P10 (commit 1a0d75a), which has both faults; they gave SIGNOFF PASS then and are
no longer the top's result.

The earlier routes, the eighth route's five timing ECO runs and their faults are in `runs/runs.rst`.
The whole design is about twice the planned 112,000 instances (`runs/sizing.rst`).

## Targets and results

The top's layout figures are from the timing ECO database of the rebuilt eleventh route, built from the
mended RTL (`runs/projector_eco_3.rst`, flow inputs of commit cee037b).

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup | slack at least 0 | lane +3.6 ps, routed, after the timing ECO; projector +1.3 ps after the three rounds of its timing ECO (rebuilt eleventh route; -46.1 ps on its routed database, flow report) | `runs/lane_eco_1.rst`, `runs/projector_eco_3.rst`, `runs/signoff.csv` |
| Flat timing, top and lanes | slack at least 0 | the top's timing ECO database with the lanes' ECO databases: SS setup +1.3 ps, SS hold +7.1 ps, FF hold +5.0 ps in the functional mode; shift met (hold +5.1 ps at FF); every net annotated | `runs/projector_eco_3.rst`; `scripts/own_checks.sh` |
| Pin sides and order | `s_axis` west, `m_axis` east south of the keep-out, clocks, resets and scan south | 315 top pins and 266 lane pins on their edges; both pages from the final databases (the top's from its timing ECO database) | `doc/pin_order_projector.rst`, `doc/pin_order_lane.rst` (`make pin-orders`) |
| Clock slew at TT, port register skew | at most 60 ps, at most 50 ps | 53.7 ps and 16.2 ps (`clk_core`, SS; `clk_noc` 28.5 ps against 62.5 ps), sign-off's clock check on the top's timing ECO database | `runs/projector_eco_3.rst` |
| Gray pointer crossings | each bit within 0.5 ns, launch minus capture clock spread over one pointer's bits below the other 0.5 ns | clock spread over one pointer's bits at most 163.8 ps, arrival spread at most 295.1 ps (timing ECO database, both modes); sign-off's crossings check passes | `runs/projector_eco_3.rst`; `make projector-crossings` |
| Scan shift, every chain | every chain shifts | lane 4 chains (routed lane); top 24 chains of 810 to 1,198 flops with its lanes, 27,344 flops, on the timing ECO database: pass | verification summary, scan shift; `scripts/scan_shift.sh`; `runs/projector_eco_3.rst` |
| Hold at every corner | slack at least 0 | lane +4.5 ps at FF, routed, after the timing ECO (rebuilt lane); projector +5.0 ps at FF, +7.2 ps at SS, +8.6 ps at TT after its timing ECO | `runs/lane_eco_1.rst`, `runs/projector_eco_3.rst` |
| Pass of 16 planes, four views (at Z = 2) | at most 9,216 cycles | 8,223 cycles in every pass of the sustained workload (8 passes in CI, 36 in `make sustained`) | projector bench, workload run; verification summary, sustained workload |
| Slab read to lane input | 6 cycles | 6 cycles at every lane (commit 6ea4c41) | `scripts/slab_latency.py` |
| Power | none set; 4 mW a slab macro and 5 mW a bank assumed | 523.0 mW on the top's timing ECO database, 512.1 mW of it in the macros; an estimate, since every macro view is typical only | `runs/projector_eco_3.rst` |
| SLVT share | at most 28% a level | lane 12.1% routed; projector 17.7% (7,713 of 43,496 standard cells), timing ECO database | `scripts/slvt_share.py` |
| Lane starting utilization | 52% | 52.0% at 149.0 x 111.8 um | `scripts/check_floorplan.py` |
| Lane static drop | at most 1% | 0.72% | `runs/lane_route_1.rst` |
| Top static drop | at most 2% | 1.56% on VDD (10.9 mV), 1.41% on VSS; sign-off, the top's timing ECO database, feed points under the assumed bumps, sustained workload's activity | `runs/projector_eco_3.rst` |
| Top DRC and router violations | none | router 0 after round 16, and 0 in each of the three rounds of the timing ECO; DRC, LVS and routing pass on the timing ECO database | `runs/projector_route_11.rst`, `runs/projector_eco_3.rst` |
| Lane DRC and router violations | none | 0 and 0 | `runs/lane_route_1.rst` |
| Size | about 112,000 placed instances | lane 49,920 routed (x 4), top 43,496 standard cells on its timing ECO database (52,683 instances before fill in the flow's report) | `runs/sizing.rst`, run records |
| Withdrawn shapes | none in any netlist or database | none in either level's netlist or final database (`scripts/own_checks.sh` on the top's timing ECO database) | `scripts/check_withdrawn.py` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30, 18 of 20; projector 30 of 30, 20 of 20 | `signoff run` of each level (lane rebuilt for the ninth route; top on the mended RTL, `runs/projector_eco_3.rst`) |
| Coverage | 90% of lines and branches | lane 99.5%, 98.7%; projector 99.3%, 98.4% | `signoff run` of each level, as for mutants |
| Channels, keep-out | at most 12 um; keep-out empty | channels 5.7 to 11.9 um; keep-out empty on every layer of the top's timing ECO database (44,691 routed nets) | `scripts/check_floorplan.py` |

Each figure comes from the run named beside it, and each run record names the commit it ran on.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout and Python 3.11. `make model` installs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (see below) |
| `make kit` | Sets up the run-time kit in `build/kit/asap7` without the withdrawn shapes (every flow target runs it first) |
| `make` | Builds both levels to GDS and writes their hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) to `build/LEVEL/views` |
| `make signoff` | `make`, then `signoff run` on both levels and the project's own checks (`scripts/own_checks.sh`) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models, outside CI |
| `make sustained` | Runs the 36-pass sustained workload on RTL, outside CI, and prints the pass time of every pass |
| `make sustained-activity` | The same with toggle counters, printing the activity every four passes |
| `make lane-place`, `make projector-place` | Runs a level through placement, a database kept after each stage |
| `make lane-eco` | The scripted timing ECO on the routed lane, written as the flow variant `eco`, from which the lane's views come |
| `make projector-eco` | The scripted timing ECO on the routed top (slew, setup and hold repair on the extracted wires), written as the flow variant `eco` beside the routed database |
| `make lane-check`, `make lane-early` | Floorplan and scan check, and `signoff run --early`, on the placed lane |
| `make projector-sources` | Rewrites the top's supply feed points under the assumed bumps |
| `make stamps-record` | Stamps the stages of a build folder kept from before stage stamps, once (see below) |
| `make pin-orders` | Checks each level's pins against its floorplan rules and writes its pin order page in `doc/` |

The project's own checks cover what `signoff` does not measure: flat timing across the hierarchy
(`scripts/flat_timing.sh`), scan shift through every chain (`scripts/scan_shift.sh`), the clock trees
(`scripts/clock_tree.sh`), the four-state reset check (`scripts/x_check.sh`), SLVT share, utilization,
channels, keep-out, pins and macros (`scripts/check_floorplan.py`), withdrawn macros and the slab read
latency. Each fails when it cannot run.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane flow
to its floorplan, the lane's views from that floorplan, the top's flow through global placement
against them, `signoff run --early` on the lane's floorplan and on the globally placed top, the
lane's floorplan and scan check, the withdrawn-shape check of both levels and a test of the stage
stamps (`tests/stage_stamp_test.sh`). It took 15 to 22 minutes on this machine (15 min 0 s on commit 20bcbed). The lane's placement (half an
hour) is left to `make`. Make `build/` a link to a folder outside the checkout before a long run.

Every stage (the kit copy, synthesis to final, the ECOs and the views) is redone only when the content of
its inputs has changed, whatever the file dates. `scripts/stage_stamp.py` keeps a stamp for each stage
in `build/LEVEL/stamps`, which lists the digests of the stage's inputs and outputs. The inputs are the
RTL, the SDC, `config.mk` and the settings passed to the flow (without the thread count), the kit copy
and, for the top, the lane views, all counted at synthesis, then the hook scripts of each stage with the
Tcl that they source, and the stamp of the stage before. A stage whose stamp matches and whose outputs
are unchanged prints `up to date` and calls no flow step. Otherwise its results and logs, and those of
every later stage, are removed, the flow's own step runs, and the stamp is written after it succeeds.
A change therefore redoes its stage and every stage after it. A build folder made before stamps existed
has none, so you run `make stamps-record` once on it, from a checkout of the inputs it was built from.

## Kit set-up

Every flow step reads a copy of the ASAP7 platform in `build/kit/asap7` instead of the installed one.
`make kit` (or `bash flow/kit_setup.sh build/kit/asap7`) copies `$FLOW_HOME/platforms/asap7` there and
removes the two withdrawn memory shapes, `fakeram7_256x256` and `fakeram_256x128`, from every LEF,
Liberty, Verilog and GDS file and from the platform's lists, deleting the files that hold nothing else.
On the installed platform that deletes seven files (both shapes' LEF and Liberty views and three Verilog
models). `scripts/check_withdrawn.py FILE...` then confirms that neither shape is in a netlist, DEF or
database, and fails on a file that it cannot read. The integration notes give the details.

## Known weaknesses

- Stage stamps see the project's files and the settings on make's command line, not the installed
  tools, the flow's own scripts or variables set in the environment. After a tool update, remove the
  level's `stamps` folder (or its build folder). A change to `config.mk` or a flow setting redoes the
  level from synthesis, even when only a later stage reads it.
- The top's placement decides whether the bus channel routes. The tenth route's first placement put
  the drain merge's multiplexers in the east strip, and its global routing overflowed along the
  channel; held beside their registers, they stay at the lane pins, and a density cap on the
  channel's crossing of the gap between the lane columns took the overflow there from 93 tracks to 0.
  The channel is then full: its global route fits only with all of M4 to M7's tracks and with the
  resizer's repeaters moved out of the gap into the channel, and a trial that held the slab read
  pipeline's stages at the lane pins overflowed it beside lanes 2 and 3's pins (588 tracks after
  five rounds). After detailed routing no track is left in the channel, so a timing ECO cannot add
  wire there: the incremental global route sends new nets round the lanes along the die's edges, and
  the router cannot fit them inside their pins' box either (`runs/projector_route_11.rst`,
  `runs/projector_eco_3.rst`). The ECO therefore repairs without `repair_design` and without new
  buffers for setup, and long paths through the resizer's long-wire repeaters cannot get more
  repeaters after routing. The global placer also puts the slab read pipeline's repeated stages for
  lanes 2 and 3 in the east strip, 130 um past the lane pins that they drive.
- The top's global placement diverges on this floorplan once its overflow falls to about 0.25 whenever
  the lane channels are capped or blocked; the flow stops it at 0.3 and legalizes the rest, and fences
  did not work (`runs/projector_place_3.rst`). Probes to an overflow of 0.1 diverged with the drain
  registers or the register file left free and with coarser bins, so neither is the cause, which is
  still not known (`runs/projector_hold_1.rst`).
- The clock tree builder balances gated branches coarsely: the lane's skew is 110.6 ps. The top's own
  trunk tree brought its `clk_core` registers to a spread of 103.6 ps at SS (504.8 to 608.4 ps, 22
  levels, on the fourth route's global-route database), against 216 ps for the stock tree. Clock slew
  at TT and port register skew of the trunk tree have not been measured by sign-off.
- The top's detailed router reached 0 violations on the eighth route (27 rounds, 1 h 42 min) and
  the ninth (21 rounds, 1 h 14 min) at 12 threads, and the eleventh (16 rounds, 1 h 8 min; 49 min when rebuilt) at 14,
  after five routes that did not end
  (`runs/runs.rst`). It keeps no database until it ends, so a stop before then leaves nothing behind.
- The timing ECO's router stops with DRT-1231 (no access point) on the scan-enable pin of
  `u_packet_decoder/record_low[116]` in the first round on the ninth route, a register that the
  repair does not touch, on a net that keeps its wiring. The ECO routes in sessions of its own
  (`flow/projector/eco_route.tcl`): the next session starts from the placed database with that
  register moved 3.24 um south and its nets' wiring removed, which routed clean. Moving the nearest
  hold cell instead did not help. On the eleventh route both ECO runs stopped the same way after the
  router's round 1, on the scan enable of `u_output_fifo.u_storage/g_entry[1].value[100]`, and the
  second session, with that register moved 0.81 um south, ended clean. That pin is now listed in
  `flow/projector/eco_blocked_pins.txt`, so its register moves before the first session. The cause
  inside the router is not known, and another pin may stop a later run the same way (four sessions at
  most).
- Each lane's timing view holds one arc a pin pair, taken from the lane's late timing:
  `write_timing_model` times the lane once, with the libraries' upper pin capacitances, so the view
  cannot give the shorter early clock path through the lane's tree. On the ninth route's timing ECO
  database the lane's early path to `drn_data` was 19.1 ps shorter than the view's arc at SS (9.0 ps
  at FF), so flat timing read hold -9.2 ps at SS and -2.9 ps at FF at the drain arbiter where
  sign-off, timing the lane by its view, read +6.2 ps (`runs/flat_timing_2.rst`). The top's timing
  ECO therefore derates the lane views' early delays by a further 5% for its hold repair, which read
  those paths 2 to 3 ps worse than flat timing did on that database. Sign-off times the views without
  it, so flat timing stays the check of paths out of the lanes.
- On the ninth route's routed database, flat timing read hold in the shift mode as met at SS
  (+15.5 ps), where sign-off read -41.0 ps on a scan link of the geometry shadow in the same mode; the
  difference has not been traced. On the timing ECO database both read it met (+20.1 ps and +6.2 ps).
- The move of repeaters off the lanes before global routing (`flow/projector/pre_global_route.tcl`)
  moves the net's driver, or else a repeater among its loads, into the bus channel, for up to three
  rounds. Nets without a repeater, such as a scan link from the input FIFO to the output FIFO, are
  left to global routing's detours.
- The committed tree spreads the `clk_core` registers over 184.8 ps at SS in the tree stage's own
  report (513.8 to 698.6 ps, eighth route), since the west tap sits at the bus channel's west end
  (`runs/projector_hold_1.rst`) and the tree follows the placement. A probe on the eighth route's
  global route (placement parasitics, FF) found the west tap's first-level buffer driving ten leaf
  buffers over wires that put one leaf 163.7 ps behind it, so that paths from the channel's west tap
  into the geometry shadow and the cone limiter missed hold by up to 100.9 ps there; the routed
  database missed by 8.2 ps at FF after the flow's repair. Sign-off's clock check passes on the routed
  eighth route. A tap at the channel can still be fed from a trunk stop below it, and a stricter cap
  on the stream end gave two clock repeater nets across lane 2 whose cause is not known.
- On the third route one net (`net1771`) ran on M6 across lane 0, where global routing with
  `-allow_congestion` sent it over the lane's M6 obstruction. The flow no longer allows congestion, and
  sign-off's routing and LVS checks pass on the eighth route, which they would not with a short to a
  lane's obstruction or straps; no separate census of top wires over the lanes has been made.
- The top's timing ECO (`make projector-eco`) repairs on the routed database's own extraction, and
  its router, which re-checks the whole die (49 and 40 minutes for the two rounds on the ninth route, at 14 threads), also reroutes parts of the
  clock trunks wherever new wiring goes. That moved most `clk_core` register arrivals by up to 12 ps
  after its first round and the drain merge's slack by about 20 ps against the session's figure
  (`runs/projector_eco_1.rst`). The second round therefore repairs setup by threshold-voltage swaps
  alone, which move no wire; its slew and hold repair still insert cells and route them, so a shift of
  the same kind can follow. On the ninth route the first round's session read setup +5.1 ps after
  repair and sign-off read -17.4 ps on its database; the second round's ended at +5.1 ps in sign-off
  against +17.9 ps in its session (`runs/projector_eco_2.rst`). On the rebuilt eleventh route the
  rounds' sessions read +6.0, -10.0 and +17.4 ps and their routed databases -20.0, -25.0 and +1.3 ps
  (`runs/projector_eco_3.rst`), so the third round, which sizes cells up again with a 15 ps margin,
  was added after the second's result and has been run on this route alone. No way to hold the clock
  wiring through the router has been built.
- The top meets setup at SS by 1.3 ps in sign-off (retirement controller to slot table). The register
  file to window status path, which limited the ECO's rounds, runs through two chains of the
  channel's long-wire repeaters; a change that reroutes the bus channel can take the margin away.
- The ECO's box guides (a changed net that leaves its pins' box by more than 20 um is routed inside
  that box) served one net on this route. With box edges off the global routing grid the router
  stopped in its guide-tile round (`vector<bool>::_M_fill_insert`); the edges now lie on the grid, and
  the cause inside the router was not traced further.
- Until the fifth ECO run, the ECO rerouted only the nets of new or resized cells, so the inputs that
  repair swapped on five `AO221x2` cells of the drain arbiter kept wiring that ended on the other pin
  (found by a census of connections, `runs/projector_eco_1.rst`). The third and fourth runs'
  databases carry that fault, and the first two were not checked for it; none of them was signed off.
- A stage is redone when any hook it sources changes, comments included. An edit of the shared
  `flow/scripts/pre_cts.tcl` that changed nothing for the lane (a setting the top leaves unset became
  optional) redid the lane from its tree to its views in about two hours, and the lane came out with
  the same sign-off figures.
- In one CI run on commit 20bcbed, `signoff`'s mutant check on the lane failed because a bench
  script could not be started ("Text file busy"); the next run on the same commit passed. The cause
  lies in how the command starts its benches, and it has not been seen again.
- CI takes the lane only to its floorplan, so the placed lane's floorplan, scan and early sign-off checks
  run in `make signoff` and not on every landing.
- The floorplan check's chain trace stopped on chain 1 of the first route's database. It now follows
  up to 64 repeaters and passes all 24 chains of the third route's routed database; the first route's
  database is no longer at hand, so the change has not been shown to mend that case.
- Flat timing counts driver pins on no net apart (1,505 on the third route, the clock trees' dummy
  loads) and allows no unannotated net. It needs a database for the top, because the synthesis netlist
  is hierarchical and the crossing constraints then match nothing (`runs/flat_timing_1.rst`).
- The top's static drop (1.94% on VSS against 2% on the third route) rests on feed points at assumed
  bump positions (integration notes) and on the lanes' abstract, which loads each M6 pin at its
  midpoint. The feed points now follow a bump array aligned to the lanes, which OpenROAD's solver put
  at 1.50% on VDD and 1.35% on VSS on the placed top (`runs/projector_drop_1.rst`). Sign-off reads
  them (1,065 VDD and 975 VSS points) and gave 1.56% on the ninth route's routed and timing ECO
  databases.
- Macro timing views are typical only, so every path through a bank or slab macro is an estimate.
- The slab read stages meet setup at SS on the top's timing ECO database by 33.5 ps at the least (E0
  pipeline registers; `scripts/stage_slack.sh`). That script times the netlist that it writes from the
  database: read onto the database, the flow's SPEF misses the nets of one cloned clock gate, whose
  name it spells otherwise, and the ECO's own sessions read it that way (`runs/projector_eco_2.rst`).

## Release

No release has been made and no commit is tagged `v1.0`. The release waits for one `make signoff` run
from a clean checkout that gives SIGNOFF PASS at both levels, with `signoff run --release` and the own
checks. `signoff run --release` has not been run on the top's timing ECO database of the mended RTL,
and `make signoff` has not been run from a clean checkout at this commit.

## Documents

The documents in `doc/` are the specification, which gives the structure, clocking, memories, floorplan
and budgets, and the interface specification, which defines ports, packets, registers, the arithmetic
and the resets. Beside them are the rebank note on the slab buffer, the design review with each
finding's test, the test cases, the protocol models, the verification summary and the integration
notes with the hand-off views, budgets and kit set-up. `runs/` holds the run records.
