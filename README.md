# Truro-PRJ

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator,
implemented on ASAP7 at 1.0 GHz. It takes voxel planes and configuration packets on a 128-bit
AXI4-Stream input, projects each 32 x 32 voxel tile through 16 planes for four views at once, and returns
each view's window of 16 detector rows by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output.
The design is one top level (`projector`) with a 16-macro slab buffer, rebanked on `fakeram_256x64`
after the 256x256 and 256x128 shapes were withdrawn, and four copies of one hardened partition (`lane`)
with eight `fakeregfile_128x64` window banks each: 48 macros in all.

![routed top, third route](runs/projector_routed_3.png)

The picture is the top as last routed to GDS (third route, `runs/projector_route_3.rst`): the slab
array west, the four lanes in two columns with the bus channel between their rows, the east strip, the empty keep-out in the northeast corner and the router's
violations in magenta. The routed lane is in `runs/lane_routed_1.png`.

## Status

The design is **not signed off**, and no release has been made. The RTL was frozen at commit 333d1e5
(specification, RTL freeze); six later changes, each from a report or a failing check, are recorded in
the design review (P1 to P6).

The lane is signed off. A scripted timing ECO (`make lane-eco`) on its routed database gives SIGNOFF
PASS in the full `signoff run` (`runs/lane_eco_1.rst`). It was rebuilt on this commit's flow from its
clock-tree stage and passed again with 28 checks, setup +3.6 ps at SS and hold +4.5 ps at FF, with
figures equal to the earlier run's (`runs/signoff.csv`).

The top is not signed off. Its last run through sign-off is the third route
(`runs/projector_route_3.rst`), which ends in SIGNOFF OPEN with setup -57.3 ps at SS (51 endpoints),
hold -27.5 ps at FF (543 endpoints), 2,459 router violations, 353 DRC markers in the sampled windows
and 36 shorts, all listed in `signoff/pending`. Its static drop passes (1.94% on VSS, 0.96% on VDD,
against 2%), and so do the RTL comparison, equivalence, crossings and the gate-level benches.

The fourth route (`runs/projector_route_4.rst`, commit 2fcce9b) runs the flow that answers the third
route's overflow and clock faults: the register file held west of the lanes, the top's own trunk clock
tree and global routing that stops on any overflow. Global routing after the tree ended with no
overflow, setup +0.7 ps and hold -3.3 ps after repair. The detailed router was stopped after round 4
with 6,576 violations. The slab gap's west end, where the input stream enters, was then 91% full in
10 um bins after the tree, and eight trials on it (`runs/projector_hold_1.rst`) led to the committed
flow: hold repair with the kit's HB4 delay cell, the west, slab and east clock taps at the ends of the
bus channel, and a density cap on the gap's west end during placement. A wider slab gap was reviewed
(design review, G1 and G2) and judged, and it was not adopted. At global route the corner now peaks at
78%, with 0 overflow, setup -0.5 ps, hold -4.9 ps and 2,532 hold cells against 4,577. The fifth route
(`runs/projector_route_5.rst`, commit 7206145) took that flow into the detailed router, which followed
the fourth route's course (7,789 violations after round 3 against 7,141) and had not ended when this
README was written. Its report after round 5 puts 7,118 of its 7,150 violations in the column
between the slab array and lane 0 (x 94 to 105 um, y 100 to 150 um), where the register file is held
at 45%, and only 15 in the gap's west end, so the corner was not the router's problem. The sixth
route (`runs/projector_route_6.rst`, commit 6fc1592) caps that column at 45% during global placement,
which takes it from 70.5% to 55.0% after the tree, and moves repeaters whose net would cross a lane
sideways into the bus channel before global routing (over a lane only the vertical M7 is free). Its
router fell to 82 violations after round 20, but eight of them, one at each pair of slab macros, sat
in every report: the two macros of each stack were abutted, and the macro's lowest pin lies within M4
spacing of its outline, so that route could never have finished. The seventh route
(`runs/projector_route_7.rst`, commit 20bcbed) stands the macros of each pair 4.32 um apart, splits
the clock nets that a probe found over 60 ps of slew at TT (51 pins, the slab macros at up to 393 ps)
and opens and closes each scan chain at its domain's mean clock arrival. Its global route has 0
overflow, setup +0.5 ps after repair and hold -16.6 ps at FF, and its router stood at 2,048 violations
after round 5 and 671 after round 12 (2,391 and 873 on the sixth route), 1,313 of the 2,048 at
the column's mouth and most of them on the register file's own nets; it was still running when this
README was written. The held register file is now laid out in the order of its connections rather
than of its names (commit 0a15daa), which in a trial at global route cut hold from -16.6 to -5.3 ps
and the mouth from 17.4 to 15.4 signal pins a um2, and whose router stood at 1,831 violations after
round 3 against 3,372; no detailed route of it has ended. No route of this flow has reached GDS or sign-off, and
`make signoff` has not been run from a clean checkout. The feed points of the drop analysis now follow
a bump array aligned to the lanes (`runs/projector_drop_1.rst`), which sign-off has not yet read. The whole design
is about twice the planned 112,000 instances (`runs/sizing.rst`).

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup | slack at least 0 | lane +3.6 ps, routed, after the timing ECO; projector -57.3 ps routed (third route, 51 endpoints; the first route had -149.1 ps) | `runs/lane_eco_1.rst`, `runs/projector_route_3.rst` |
| Flat timing, top and lanes | slack at least 0 | routed top (third route) with routed lanes: SS setup -57.3 ps, hold -11.8 ps; FF hold -27.5 ps (TNS -6.30 ns); across the lane pins, hold out of the lanes -17.0 ps and into them +8.9 ps at FF; 0 of 249,010 nets unannotated. The script now judges slack itself and fails this case; not yet run with parasitics on this build | verification summary, flat timing; `runs/flat_timing_1.rst`; `scripts/own_checks.sh` |
| Pin sides and order | `s_axis` west, `m_axis` east south of the keep-out, clocks, resets and scan south | 315 top pins and 266 lane pins on their edges; the lane's page from its routed database, the top's from its floorplan database (commit 6ea4c41), since neither the fourth nor the fifth route has a final database yet | `doc/pin_order_projector.rst`, `doc/pin_order_lane.rst` (`make pin-orders`) |
| Clock slew at TT, port register skew | at most 60 ps, at most 50 ps | third route: 104.3 ps on 31 of 8,166 clock pins, `clk_core` 65.0 ps (sign-off). Seventh route's global route, estimates on placement parasitics: 1 of 8,295 register, gate and macro clock pins over 60 ps at TT (60.1 ps, a clock gate) after the split, 51 before it; scan port registers -40.9 to +32.6 ps from the mean at SS. The trunk tree has not been measured by sign-off | `runs/projector_route_3.rst`, `runs/projector_route_7.rst` |
| Scan shift, every chain | every chain shifts | lane 4 chains, top 24 chains of 806 to 1,198 flops with its lanes, both routed (third route): pass | verification summary, scan shift |
| Hold at every corner | slack at least 0 | lane +4.5 ps at FF, routed, after the timing ECO (rebuilt lane); projector -27.5 ps at FF (543 endpoints), -12.5 ps at SS, third route | `runs/lane_eco_1.rst`, `runs/projector_route_3.rst` |
| Pass of 16 planes, four views (at Z = 2) | at most 9,216 cycles | 8,223 cycles in every pass of the sustained workload (8 passes in CI, 36 in `make sustained`) | projector bench, workload run; verification summary, sustained workload |
| Slab read to lane input | 6 cycles | 6 cycles at every lane (commit 6ea4c41) | `scripts/slab_latency.py` |
| Power | none set; 4 mW a slab macro and 5 mW a bank assumed | 522.2 mW on the third route, 512.1 mW of it in the macros; an estimate, since every macro view is typical only | `runs/projector_route_3.rst` |
| SLVT share | at most 28% a level | lane 12.1% routed, projector 16.6% routed (third route) | `scripts/slvt_share.py` |
| Lane starting utilization | 52% | 52.0% at 149.0 x 111.8 um | `scripts/check_floorplan.py` |
| Lane static drop | at most 1% | 0.72% | `runs/lane_route_1.rst` |
| Top static drop | at most 2% | VSS 1.94%, VDD 0.96% (sign-off, third route, on the activity of the earlier three-pass workload) | `runs/projector_route_3.rst` |
| Top DRC and router violations | none | 353 DRC markers in the sampled windows, 2,459 router violations, 36 shorts (third route) | `runs/projector_route_3.rst` |
| Lane DRC and router violations | none | 0 and 0 | `runs/lane_route_1.rst` |
| Size | about 112,000 placed instances | lane 49,920 routed (x 4), top 46,515 standard cells routed (third route) | `runs/sizing.rst`, run records |
| Withdrawn shapes | none in any netlist or database | none in either level's netlist or routed database (`scripts/own_checks.sh` on the routed top) | `scripts/check_withdrawn.py` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30, 18 of 20; projector 30 of 30, 20 of 20 | `signoff run` (third route) |
| Coverage | 90% of lines and branches | lane 99.5%, 98.7%; projector 99.3%, 98.3% | `signoff run` (third route) |
| Channels, keep-out | at most 12 um; keep-out empty | channels 5.7 to 11.9 um; keep-out empty on every layer of the routed top (third route, 47,802 routed nets) | `scripts/check_floorplan.py` |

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
- The top's global placement diverges on this floorplan once its overflow falls to about 0.25 whenever
  the lane channels are capped or blocked; the flow stops it at 0.3 and legalizes the rest, and fences
  did not work (`runs/projector_place_3.rst`). Probes to an overflow of 0.1 diverged with the drain
  registers or the register file left free and with coarser bins, so neither is the cause, which is
  still not known (`runs/projector_hold_1.rst`).
- The clock tree builder balances gated branches coarsely: the lane's skew is 110.6 ps. The top's own
  trunk tree brought its `clk_core` registers to a spread of 103.6 ps at SS (504.8 to 608.4 ps, 22
  levels, on the fourth route's global-route database), against 216 ps for the stock tree. Clock slew
  at TT and port register skew of the trunk tree have not been measured by sign-off.
- The top's route is not clean. The third route's global routing ended with 854 edges of overflow,
  and its router left 2,420 violations in the bus channel and the west region
  (`runs/projector_route_3.rst`). The fourth to sixth routes route globally without overflow, but
  their routers left thousands of M2 to M4 end-of-line keep-outs and shorts in the held register-file
  column (`runs/projector_route_5.rst`), and after the column was capped, at its mouth onto the bus
  channel (`runs/projector_route_6.rst`). Eight of the sixth route's violations came from abutted slab
  macros and could not clear; the seventh route separates them, and its router's violations lie at
  the mouth again, mostly on the register file's own nets, which the connection order of the held
  layout (commit 0a15daa) is meant to shorten (`runs/projector_route_7.rst`). The
  detailed router of the top takes 10 to 25 minutes a round and keeps no database until it ends, so
  a route that is stopped leaves nothing behind.
- The move of repeaters off the lanes before global routing (`flow/projector/pre_global_route.tcl`)
  moves the net's driver, or else a repeater among its loads, into the bus channel, for up to three
  rounds. Nets without a repeater, such as a scan link from the input FIFO to the output FIFO, are
  left to global routing's detours.
- The committed tree spreads the `clk_core` registers over 227.8 ps at SS in the tree stage's own
  report (509.1 to 736.9 ps, seventh route), since the west tap sits at the bus channel's west end
  (`runs/projector_hold_1.rst`) and the tree follows the placement. The split of slow clock nets
  (`flow/projector/clock_split.tcl`) reaches a far group through repeaters, so one E2 payload
  register is now clocked through six buffers below its gate, and its hold path is the worst at
  global route (-16.6 ps at FF). Clock slew and the port registers are estimates on placement
  parasitics until sign-off reads the routed top (`runs/projector_route_7.rst`). A tap at the channel
  can still be fed from a trunk stop below it, and a stricter cap on the stream end gave two clock
  repeater nets across lane 2 whose cause is not known.
- On the third route one net (`net1771`) ran on M6 across lane 0, where global routing with
  `-allow_congestion` sent it over the lane's M6 obstruction. The flow no longer allows congestion, and
  the lane's final abstract covers M1 to M6 over the whole lane, but no detailed route of the top has
  shown that no top net crosses a lane below M7.
- The top's timing ECO (`make projector-eco`) now lets the router run up to 64 rounds and stops
  unless it ends clean. That form has not run yet. The earlier form, with two rounds, ran on the third
  route, where it met hold and added router violations.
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
  at 1.50% on VDD and 1.35% on VSS on the placed top (`runs/projector_drop_1.rst`). Sign-off has not
  yet read them.
- Macro timing views are typical only, so every path through a bank or slab macro is an estimate.
- The slack of each slab read stage on the signed-off top is not known yet. `scripts/stage_slack.sh`
  gives it and runs among the own checks, but it has run only on a small stand-in so far.

## Release

No release has been made and no commit is tagged `v1.0`. The release waits for one `make signoff` run
from a clean checkout that gives SIGNOFF PASS at both levels, or, failing that after the closure's
attempts, for a release from the best routed top that names its pending rows. None of the fourth to
sixth routes of the top has reached GDS, so neither has happened.

## Documents

The documents in `doc/` are the specification, which gives the structure, clocking, memories, floorplan
and budgets, and the interface specification, which defines ports, packets, registers, the arithmetic
and the resets. Beside them are the rebank note on the slab buffer, the design review with each
finding's test, the test cases, the protocol models, the verification summary and the integration
notes with the hand-off views, budgets and kit set-up. `runs/` holds the run records.
