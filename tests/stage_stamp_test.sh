#!/bin/bash
# Stage stamp decisions
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
root=$scratch/project
work=$root/build/lane
results=$work/results/asap7/lane/base
failed=0

# Build a small project with one hook that sources another
mkdir -p "$root/rtl" "$root/flow/lane" "$root/flow/scripts" "$root/build/kit/asap7" "$results"
echo "module lane; endmodule" > "$root/rtl/lane.sv"
echo "export DESIGN_NAME = lane" > "$root/flow/lane/config.mk"
printf 'source $scripts/pins.tcl\nplace_pins\n' > "$root/flow/lane/floorplan.tcl"
echo "proc place_pins {} {}" > "$root/flow/scripts/pins.tcl"
echo "tech" > "$root/build/kit/asap7/tech.lef"

# Answer the flow's print- targets as OpenROAD-flow-scripts does
cat > "$scratch/flow.sh" <<EOF
for target in "\$@"; do
  name=\${target#print-}
  case \$name in
    VERILOG_FILES) echo "\$name: $root/rtl/lane.sv" ;;
    FOOTPRINT_TCL) echo "\$name: $root/flow/lane/floorplan.tcl" ;;
    print-*|*=*) ;;
    *) echo "\$name: " ;;
  esac
done
EOF

stamp() {
  python3 scripts/stage_stamp.py --root "$root" --level lane --work "$work" --kit "$root/build/kit/asap7" \
    --config "$root/flow/lane/config.mk" --orfs "${flow_command:-bash $scratch/flow.sh} SETTING=1" "$@"
}

# Expect an exit status from one stamp action
expect() {
  local wanted=$1 what=$2
  shift 2
  local output status
  output=$(stamp "$@" 2>&1)
  status=$?
  echo "$output" | sed 's/^/stage_stamp_test:   /'
  if [ "$status" -eq "$wanted" ]; then
    echo "stage_stamp_test: pass $what"
  else
    echo "stage_stamp_test: FAIL $what (exit $status, expected $wanted)"
    failed=$((failed + 1))
  fi
}

# Run a stage the way flow.mk does, with made-up results and the copies kept beside them
run_stage() {
  local stage=$1
  stamp check "$stage" > /dev/null
  stamp clean "$stage" > /dev/null
  case $stage in
    synth)
      for name in 1_2_yosys.v 1_synth.odb 1_synth.sdc; do echo "$name $RANDOM" > "$results/$name"; done
      cp "$results/1_2_yosys.v" "$work/synth.v"
      cp "$results/1_synth.odb" "$work/synth.odb"
      ;;
    floorplan)
      for name in 2_floorplan.odb 2_floorplan.sdc; do echo "$name $RANDOM" > "$results/$name"; done
      cp "$results/2_floorplan.odb" "$work/floorplan.odb"
      ;;
  esac
  stamp write "$stage" > /dev/null
}

# First run of both stages
expect 1 "synth without a stamp runs" check synth
run_stage synth
run_stage floorplan
expect 2 "a write without a check before it is an error" write floorplan
expect 0 "synth is up to date" check synth
expect 0 "floorplan is up to date" check floorplan

# A file's date alone changes nothing
touch "$root/rtl/lane.sv" "$root/flow/lane/floorplan.tcl"
expect 0 "newer dates leave synth up to date" check synth

# Thread counts on make's command line change nothing, since make all pins them for each stage
MAKEFLAGS="-- FLOW_THREADS=12 GRT_THREADS=4" expect 0 "thread counts leave synth up to date" check synth
MAKEFLAGS="-- PLACE_DENSITY=0.5" expect 1 "a flow setting on make's command line reruns synth" check synth

# A sourced script changes the floorplan but not synthesis
echo "# pin order" >> "$root/flow/scripts/pins.tcl"
expect 0 "a floorplan script leaves synth up to date" check synth
expect 1 "a sourced script reruns the floorplan" check floorplan

# A setting or the RTL reruns synthesis, and the floorplan follows through the synth stamp
expect 1 "another setting reruns synth" check synth --orfs "bash $scratch/flow.sh SETTING=2"
echo "// comment" >> "$root/rtl/lane.sv"
expect 1 "an RTL change reruns synth" check synth
run_stage synth
if [ -e "$results/2_floorplan.odb" ] || [ -e "$work/stamps/floorplan" ]; then
  echo "stage_stamp_test: FAIL the rerun of synth left the floorplan's results or stamp"
  failed=$((failed + 1))
fi
expect 0 "synth is up to date after its run" check synth
expect 1 "the floorplan reruns after synth" check floorplan

# Bad inputs: a missing output, an altered output, a corrupted stamp, a flow that cannot answer
rm "$work/synth.v"
expect 1 "a missing output reruns synth" check synth
cp "$results/1_2_yosys.v" "$work/synth.v"
echo altered >> "$work/synth.odb"
expect 1 "an altered output reruns synth" check synth
cp "$results/1_synth.odb" "$work/synth.odb"
expect 0 "restored outputs are up to date" check synth
sed -i '1s/^input [0-9a-f]\{8\}/input zzzzzzzz/' "$work/stamps/synth"
expect 1 "a corrupted stamp reruns synth" check synth
flow_command=false expect 2 "a flow that cannot answer is an error" check floorplan

echo "stage_stamp_test: $failed failed"
[ "$failed" -eq 0 ]
