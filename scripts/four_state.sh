#!/usr/bin/env bash
# ==============================================================
# four_state.sh
# Four-state reset simulation of a netlist or the RTL
# ==============================================================

# scripts/four_state.sh NETLIST WORK_DIR, or scripts/four_state.sh --rtl WORK_DIR
# PLATFORM_DIR defaults to the ORFS ASAP7 platform.

set -u -o pipefail

fail() {
  echo "$*"
  echo "FOUR STATE FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/four_state.sh NETLIST|--rtl WORK_DIR"
design=$1
work_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work_dir" || fail "cannot create $work_dir"
rm -f "$work_dir"/*.log

# ==============================================================
# Sources
# ==============================================================

if [ "$design" = --rtl ]; then
  design_json=${DESIGN_JSON:-$root/design.json}
  rtl_files=$(python3 -c '
import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(os.path.join(sys.argv[2], name) for name in files))' "$design_json" "$root") \
    || fail "cannot read the file list in $design_json"
  [ -n "$rtl_files" ] || fail "no design files in $design_json"
  sources=($rtl_files)
  label=RTL
else
  [ -f "$design" ] || fail "no netlist $design"
  command -v yosys > /dev/null || fail "yosys not found"
  CELL_MODELS=$work_dir/cells.v yosys -q -l "$work_dir/cell_models.log" -c "$root/tb/gate/cell_models.tcl" \
    > /dev/null || fail "cell model generation failed, see $work_dir/cell_models.log"

  # Cells without pins (taps, fillers, decaps) get an empty module.
  : > "$work_dir/physical.v"
  for master in $(grep -o -E '^\s*(TAPCELL|FILLER\w*|DECAPx\w*)_ASAP7_75t_\w+' "$design" | sort -u); do
    echo "module $master; endmodule" >> "$work_dir/physical.v"
  done
  sources=("$work_dir/cells.v" "$work_dir/physical.v" "$design")
  label=$design
fi

# ==============================================================
# Build and run
# ==============================================================

# Icarus prints a "sorry" note for each constant part-select inside an
# always_comb block of the RTL, whose sensitivity it widens to the whole
# vector. The notes do not stop the build and change no result.
start=$(date +%s)
iverilog -g2012 -s four_state_tb -o "$work_dir/four_state.vvp" "${sources[@]}" "$root"/rtl/models/*.sv \
  "$root/tb/gate/four_state_tb.sv" > "$work_dir/build.log" 2>&1 \
  || fail "Icarus build failed, see $work_dir/build.log"
built=$(date +%s)

vvp -n "$work_dir/four_state.vvp" > "$work_dir/sim.log" 2>&1
status=$?
done_at=$(date +%s)

grep -v 'finish called' "$work_dir/sim.log"
echo "design $label, Icarus, build $((built - start)) s, run $((done_at - built)) s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^FOUR_STATE PASS 0 failures$' "$work_dir/sim.log" || fail "a control output was unknown"
echo "FOUR STATE PASS"
