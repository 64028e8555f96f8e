# Truro-PRJ

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator,
implemented on ASAP7 at 1.0 GHz. It takes voxel planes and configuration packets on a 128-bit
AXI4-Stream input, projects each 32 x 32 voxel tile through 16 planes for four views at once, and returns
each view's window of 16 detector rows by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output.
The design is one top level (`projector`) with a 16-macro slab buffer, rebanked on `fakeram_256x64`
after the 256x256 and 256x128 shapes were withdrawn, and four copies of one hardened partition (`lane`)
with eight `fakeregfile_128x64` window banks each: 48 macros in all.

![placed lane](runs/lane_placed_2.png)

The picture is the lane after its second placement (`runs/lane_place_2.rst`): eight banks along the
south edge in mirrored pairs, pins along the north edge towards the top's bus channel.

## Status

The design is **not signed off**. The RTL of both levels, the reference model, both testbenches, the
protocol models and the flow through placement of each level are in place. The placed lane is within 5%
of the period at SS. The top misses by 684 ps at placement, because its own logic came out at three
times the planned size and the floorplan leaves it only narrow channels. The whole design is about twice
the planned 112,000 instances (`runs/sizing.rst`). Clock tree, routing, the hand-off views and a full
`signoff run` are not done yet.

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup, after placement | slack within 5% of the period (-50 ps) | lane -47.2 ps; projector -683.7 ps | `runs/lane_place_2.rst`, `runs/projector_place_1.rst` |
| Pass of 16 planes, four views (at Z = 2) | at most 9,216 cycles | 8,223 cycles | projector bench, workload run |
| Slab read to lane input | 6 cycles | 6 cycles at every lane | `scripts/slab_latency.py` |
| SLVT share | at most 28% a level | lane 8.2% placed, projector 14.8% placed | flow placement reports |
| Lane starting utilization | 52% | 52.0% at 149.0 x 111.8 um | lane floorplan check |
| Size | about 112,000 placed instances | 232,577 placed cells (4 x 46,245 + 47,597), taps aside | `runs/sizing.rst` |
| Withdrawn shapes | none in any netlist or database | none in the lane's netlist and placed database | `scripts/check_withdrawn.py` |
| Mutants | 26 of 30, 14 of 20 | lane 29 of 30, 18 of 20; projector 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | lane 99.5%, 98.7%; projector passes | `signoff run --only coverage` |
| Keep-out, pin sides, channels | as the floorplan section | placed by the top's scripts; not yet checked on the top | `flow/projector` |

Each figure comes from the run named beside it, and each run record names the commit it ran on. The
lane was widened from 143.0 to 149.0 um after its second placement, so its placed figures are from the
narrower outline. Clock tree, routing, static IR drop, DRC, LVS and a full `signoff run` have not been run at
either level.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout and Python 3.11. `make model` installs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (see below) |
| `make` | Places the lane, writes its views and places the projector |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models, outside CI |
| `make lane-place`, `make projector-place` | Runs a level through placement, a database kept after each stage |
| `make lane-check`, `make lane-early` | Floorplan and scan check, and `signoff run --early`, on the placed lane |
| `scripts/x_check.sh [lane]` | Four-state run: no control output unknown after reset |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the lane and
`--only lock,design,bench` on the projector, the lane flow through global and detailed placement,
`signoff run --early` on the placed lane and on the synthesized projector, and the floorplan, scan and
withdrawn-shape checks. Make `build/` a link to a folder outside the checkout before a long run.

## Known weaknesses

- OpenROAD-flow-scripts redoes a stage when its inputs are newer, not when their content changes. After
  a change to a level's settings, remove that level's results from the changed stage on (or the level's
  build folder) before running it again.
- The lane views for the top are written from the placed lane, with ideal clocks and estimated
  parasitics, so the top's timing against them is an estimate.
- The projector's floorplan has not been run since the lane was widened to 149.0 um.

## Documents

The documents in `doc/` are the specification, which gives the structure, clocking, memories, floorplan
and budgets, and the interface specification, which defines ports, packets, registers, the arithmetic
and the resets. Beside them are the design review with each finding's test, the test cases, the
protocol models, the verification summary and the integration notes. `runs/` holds the run records.
