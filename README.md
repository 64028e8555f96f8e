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
two later changes, each from the top's placement and global-route reports, are recorded in the design
review (P1, P2): the register file's geometry read and the window trailer fields moved beside the units
that hold them, and the core reset is registered once more beside each group of its users. The lane is
signed off: its routed database missed setup at SS by 6.8 ps on one endpoint, a scripted timing ECO
(`make lane-eco`) put one clock buffer at that endpoint's capture register, and the full `signoff run`
on the result ends in SIGNOFF PASS with 27 checks (`runs/lane_eco_1.rst`). The top has been routed to GDS
for the first time (`runs/projector_route_1.rst`): detailed routing ended after 13 rounds with 1,344
router violations, 1,154 of them at the east end of the bus channel, where every east-west wire of the
top runs and where the global route's overflow (5,049 edges) lies. Extracted, the routed top misses
setup at SS by 149.1 ps on 142 endpoints and hold at FF by 53.0 ps on 364 (sign-off's slack check; no
timing repair ran after global routing), and 501 pins exceed the slew limit. The first full sign-off
run on the routed top had not ended at this commit. Of its checks that had ended, lock, placement,
size, structure, design, equivalence, crossings, grid, bench, macros, coverage and gate simulation
pass, and so do mutants; slack, electrical, clocks, drop, LVS, routing and the RTL comparison are open, and the rows that they and the routing, drop, DRC and LVS
checks leave stand in `signoff/pending` with their figures. The whole design is about twice
the planned 112,000 instances (`runs/sizing.rst`).

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup | slack at least 0 | lane +3.6 ps, routed, after the timing ECO; projector -149.1 ps routed (142 endpoints; +2.8 ps placed) | `runs/lane_eco_1.rst`, `runs/projector_route_1.rst` |
| Flat timing, top and lanes | slack at least 0 | SS setup -430.7 ps, FF hold -230.8 ps, on the earlier top's tree database (before P1 and P2) with estimated wires; did not run on the routed top (1,592 nets without parasitics) | verification summary, flat timing |
| Scan shift, every chain | every chain shifts | lane 4 chains, top 24 chains with its lanes, both routed: pass | verification summary, scan shift |
| Hold at every corner | slack at least 0 | lane +4.1 ps at FF, routed, after the timing ECO; projector -53.0 ps at FF routed (364 endpoints) | `runs/lane_eco_1.rst`, sign-off run of the routed top (unfinished) |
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
- The routed top is not clean. Its detailed route ended with 1,344 violations, most of them shorts and
  spacing misses where the bus channel's east end meets the lanes. More router rounds gained under a
  sixth a round and took up to an hour each; the cause is the number of wires that must cross the
  channel's east end (`runs/projector_route_1.rst`).
- Two of the project's own checks fail on the routed top at this commit. The four-state reset check of
  the top (`scripts/x_check.sh projector`) stops in Icarus Verilog's elaboration: six enumeration
  assignments from a conditional in `rtl/top/cone_limiter.sv` want an explicit cast. The floorplan
  check's chain trace stops on chain 1 of the routed top at net `_0129_` and so counts 8,137 of 8,170
  scan flops on a chain, naming the input FIFO's `write_rst_delay` registers among those off the chains.
  The same trace stopped on 3 chains of the tree database, where the scan shift simulation shifted all
  24; the scan shift simulation (`scripts/scan_shift.sh`) shifts all 24 chains of the routed top, so the
  trace, not the chain, is at fault. The trace has not been mended.
- Flat timing (`scripts/flat_timing.sh`) did not run on the routed top: 1,592 of its 248,817 nets had no
  parasitics after reading the top's and the lanes' SPEF, against the 20 that it allows, so all four
  sessions failed. The cause has not been found.
- Macro timing views are typical only, so every path through a bank or slab macro is an estimate.

## Documents

The documents in `doc/` are the specification, which gives the structure, clocking, memories, floorplan
and budgets, and the interface specification, which defines ports, packets, registers, the arithmetic
and the resets. Beside them are the design review with each finding's test, the test cases, the
protocol models, the verification summary and the integration notes. `runs/` holds the run records.
