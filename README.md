# Truro-PRJ

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator,
implemented on ASAP7 at 1.0 GHz. It takes voxel planes and configuration packets on a 128-bit
AXI4-Stream input, projects each 32 x 32 voxel tile through 16 planes for four views at once, and returns
each view's window of 16 detector rows by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output.
The design is one top level (`projector`) with a 16-macro slab buffer, rebanked on `fakeram_256x64`
after the 256x256 and 256x128 shapes were withdrawn, and four copies of one hardened partition (`lane`)
with eight `fakeregfile_128x64` window banks each: 48 macros in all.

![routed lane](runs/lane_routed_1.png)

The picture is the routed lane (`runs/lane_route_1.rst`): eight banks along the south edge in mirrored
pairs, cells above them, pins along the north edge towards the top's bus channel.

## Status

The design is **not signed off**. The RTL was frozen at commit 333d1e5 (specification, RTL freeze);
five later changes, each from a report or a failing check, are recorded in the design review (P1 to
P5). The lane is signed off: a scripted timing ECO (`make lane-eco`) on its routed database gives
SIGNOFF PASS in the full `signoff run` (`runs/lane_eco_1.rst`). Rebuilt from a clean build folder
on this commit's flow, its recorded run passed again with 27 checks, setup +3.6 ps at SS and hold +4.5 ps at FF
(`runs/signoff.csv`).

The top was routed to GDS once (`runs/projector_route_1.rst`), with 1,344 router violations at the east
end of the bus channel and 5,049 edges of global-route overflow there. The second flow
(`runs/projector_route_2.rst`) merges the west lanes' drain beat into the east merge at the lanes' pins
(P3), holds the drain merge registers and the shadow set's read word at the channel's ends through
global placement, caps the channels at 10% and holds back fewer tracks. Its global route after the
tree ends with 831 edges of overflow. Setup after repair on the global route misses by 384.0 ps on 39
endpoints. The worst path runs from the core reset's `clk_noc` synchronizer in the lane column gap,
through the noc-side flush gate, to the input FIFO's read-pointer synchronizer at the west edge, and
needs registered copies of the flush beside its users, as P2 did for the core reset (not yet made). Its detailed route had not finished at this commit,
so the top has no routed database, GDS or sign-off run on this flow; the rows in `signoff/pending` give
the figures of the first route's sign-off run and say what has changed since. The supply grid was
rebuilt for the drop limit, which the first route missed (7.47%); OpenROAD's own solver estimates 1.93%
on VSS with the new grid and feed points, a figure that sign-off has not confirmed. The whole design is
about twice the planned 112,000 instances (`runs/sizing.rst`).

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup | slack at least 0 | lane +3.6 ps, routed, after the timing ECO; projector -149.1 ps routed in the first route (142 endpoints); second flow -384.0 ps after repair on the global route (39 endpoints, worst on the noc-side flush to the input FIFO) | `runs/lane_eco_1.rst`, `runs/projector_route_1.rst`, `runs/projector_route_2.rst` |
| Flat timing, top and lanes | slack at least 0 | SS setup -430.7 ps, FF hold -230.8 ps, on the earlier top's tree database (before P1 and P2) with estimated wires; not run on a routed top since its annotation count was mended (1,592 unannotated drivers on the first route, most of them clock-tree dummy loads on no net) | verification summary, flat timing |
| Scan shift, every chain | every chain shifts | lane 4 chains, top 24 chains with its lanes, both routed: pass | verification summary, scan shift |
| Hold at every corner | slack at least 0 | lane +4.5 ps at FF, routed, after the timing ECO (rebuilt lane); projector -53.0 ps at FF on the first route (364 endpoints) | `runs/lane_eco_1.rst`, sign-off run of the first route |
| Pass of 16 planes, four views (at Z = 2) | at most 9,216 cycles | 8,223 cycles | projector bench, workload run |
| Slab read to lane input | 6 cycles | 6 cycles at every lane | `scripts/slab_latency.py` |
| SLVT share | at most 28% a level | lane 12.1% routed, projector 20.7% placed | `scripts/slvt_share.py`, `runs/projector_place_3.rst` |
| Lane starting utilization | 52% | 52.0% at 149.0 x 111.8 um | `scripts/check_floorplan.py` |
| Lane static drop | at most 1% | 0.72% | `runs/lane_route_1.rst` |
| Lane DRC and router violations | none | 0 and 0 | `runs/lane_route_1.rst` |
| Size | about 112,000 placed instances | lane 49,920 routed (x 4), top 36,014 routed | `runs/sizing.rst`, run records |
| Withdrawn shapes | none in any netlist or database | none in either level's netlist or routed database (`scripts/own_checks.sh` on the routed top) | `scripts/check_withdrawn.py` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30, 18 of 20; projector 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 99.5%, 98.7%; projector 99.4%, 98.1% | `signoff run` |
| Channels, keep-out | at most 12 um; keep-out empty | channels 5.7 to 11.9 um; keep-out empty on every layer of the routed top (47,609 routed nets, no signal above M7) | `scripts/check_floorplan.py` |

Each figure comes from the run named beside it, and each run record names the commit it ran on.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout and Python 3.11. `make model` installs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (see below) |
| `make` | Builds both levels to GDS and writes their hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) to `build/LEVEL/views` |
| `make signoff` | `make`, then `signoff run` on both levels and the project's own checks (`scripts/own_checks.sh`) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models, outside CI |
| `make lane-place`, `make projector-place` | Runs a level through placement, a database kept after each stage |
| `make lane-eco` | The scripted timing ECO on the routed lane, written as the flow variant `eco`, from which the lane's views come |
| `make lane-check`, `make lane-early` | Floorplan and scan check, and `signoff run --early`, on the placed lane |
| `make projector-sources` | Rewrites the top's supply feed points under the assumed bumps |

The project's own checks cover what `signoff` does not measure: flat timing across the hierarchy
(`scripts/flat_timing.sh`), scan shift through every chain (`scripts/scan_shift.sh`), the clock trees
(`scripts/clock_tree.sh`), the four-state reset check (`scripts/x_check.sh`), SLVT share, utilization,
channels, keep-out, pins and macros (`scripts/check_floorplan.py`), withdrawn macros and the slab read
latency. Each fails when it cannot run.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane flow
through global and detailed placement, `signoff run --early` on the placed lane and on the synthesized
projector, and the floorplan, scan and withdrawn-shape checks. Make `build/` a link to a folder outside
the checkout before a long run.

## Known weaknesses

- OpenROAD-flow-scripts redoes a stage when its inputs are newer, not when their content changes. After
  a change to a level's settings, remove that level's results from the changed stage on (or the level's
  build folder) before running it again.
- The top's global placement diverges on this floorplan once its overflow falls to about 0.25 whenever
  the lane channels are capped or blocked; the flow stops it at 0.3 and legalizes the rest, and fences
  did not work (`runs/projector_place_3.rst`).
- The clock tree builder balances gated branches coarsely: the lane's skew is 110.6 ps, and the top's
  registers spread over 216 ps at SS after its tree (585.3 to 801.7 ps, 27 levels, from
  `scripts/clock_tree.sh` on the clock-tree database of `runs/projector_place_3.rst`), which costs hold
  buffers (959 in the lane, 6,508 in the top).
- The top's route is not clean and not finished on the current flow. The first route ended with
  1,344 violations where the bus channel's east end meets the lanes. The second flow cut the global
  route's overflow to 831 edges, but its detailed router's violations fell no faster in the first five
  rounds (35,174 to 3,909, against 36,103 to 2,870 in the first route), mostly end-of-line and spacing
  misses on M2 to M4 (`runs/projector_route_2.rst`).
- The core reset's `clk_noc` synchronizer sits in the lane column gap and drives the noc-side flush
  of the input FIFO at the west edge, about 360 um away, in one 1.25 ns cycle. That path misses setup
  by 384 ps after repair on the global route.
- Hold repair on the top's global route reached a floor (TNS -1.8 ns at FF) and ran on without gain,
  so it was stopped; repair there fixes setup only, and hold rests on the tree's repair.
- The floorplan check's chain trace stopped on chain 1 of the first route's database. It now follows
  up to 64 repeaters; on the second flow's tree database the old and the new trace both pass, so the
  change has not been shown to mend that case.
- The flat timing check counts driver pins on no net apart and allows no unannotated net. That was
  tested on the placed top with four routed lanes, not yet on a routed top.
- The supply drop on the second flow's grid rests on OpenROAD's own solver with a flat activity of
  0.15 (an estimate), and the lanes' abstract loads each M6 pin at its midpoint, as sign-off does.
- Macro timing views are typical only, so every path through a bank or slab macro is an estimate.

## Documents

The documents in `doc/` are the specification, which gives the structure, clocking, memories, floorplan
and budgets, and the interface specification, which defines ports, packets, registers, the arithmetic
and the resets. Beside them are the design review with each finding's test, the test cases, the
protocol models, the verification summary and the integration notes. `runs/` holds the run records.
