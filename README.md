# Truro-PRJ

Truro-PRJ is the region-of-interest forward projector of a helical-CT reconstruction accelerator,
implemented on ASAP7 at 1.0 GHz. It takes voxel planes and configuration packets on a 128-bit
AXI4-Stream input, projects each 32 x 32 voxel tile through 16 planes for four views at once, and returns
each view's window of 16 detector rows by 128 channels of 32-bit sums on a 128-bit AXI4-Stream output.
The design is one top level (`projector`) with a 16-macro slab buffer, rebanked on `fakeram_256x64`
after the 256x256 and 256x128 shapes were withdrawn, and four copies of one hardened partition (`lane`)
with eight `fakeregfile_128x64` window banks each: 48 macros in all.

![placed lane](runs/lane_placed_1.png)

The picture is the lane after its first placement (`runs/lane_placed_1.rst`): eight banks along the
south edge in mirrored pairs, pins along the north edge towards the top's bus channel.

## Status

The design is **not signed off**. The RTL of both levels, the reference model, both testbenches, the
protocol models and the flow through placement of each level are in place. Clock tree, routing, the
hand-off views and a full `signoff run` are not done yet, and the placed lane still misses setup.

## Targets and results

| Target | Specified | Measured | Run |
|---|---|---|---|
| `clk_core` at SS, setup | 1.0 GHz, slack within 5% of the period after placement | lane WNS -218.7 ps | `runs/lane_place_1.rst` |
| Pass of 16 planes, four views (at Z = 2) | at most 9,216 cycles | 8,220 cycles | projector bench, workload run |
| Slab read to lane input | 6 cycles | 6 cycles at every lane | `scripts/slab_latency.py` |
| SLVT share | at most 28% a level | lane 6.5% placed, projector 20.5% synthesized | `scripts/slvt_share.py` |
| Lane starting utilization | 52% | 52.2% | lane floorplan check |
| Size | about 112,000 placed instances | lane 48,378 placed; about 226,000 in all (estimate) | `runs/sizing.rst` |
| Withdrawn shapes | none in any netlist or database | none in the lane's netlist and placed database | `scripts/check_withdrawn.py` |
| Mutants (lane) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Coverage (lane) | 90% lines and branches | 99.4%, 98.8% | `signoff run --only coverage` |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout and Python 3.11. `make model` installs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs (see below) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make model` | Runs the two Murphi models, outside CI |
| `make lane-place`, `make projector-place` | Runs a level through placement, a database kept after each stage |
| `make lane-check`, `make lane-early` | Floorplan and scan check, and `signoff run --early`, on the placed lane |
| `scripts/x_check.sh [lane]` | Four-state run: no control output unknown after reset |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the lane and
`--only lock,design,bench` on the projector, the lane flow through global and detailed placement,
`signoff run --early` on the placed lane and on the synthesized projector, and the floorplan, scan and
withdrawn-shape checks. Make `build/` a link to a folder outside the checkout before a long run.

## Documents

The specification (`doc/specification.rst`) and the interface (`doc/interface.rst`) define the design.
`doc/design_review.rst` holds the review findings and their tests, `doc/cases.rst` the test cases,
`doc/models.rst` the protocol models, and `runs/` the run records.
