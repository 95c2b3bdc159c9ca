#!/usr/bin/env bash
# ==============================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ==============================================================

# scripts/scan_shift.sh NETLIST CHAINS WORK_DIR
# SCAN_SIMULATOR is verilator (default) or icarus. THREADS caps the
# Verilator build, PLATFORM_DIR defaults to the ORFS ASAP7 platform.

set -u -o pipefail

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/scan_shift.sh NETLIST CHAINS WORK_DIR"
netlist=$1
chains=$2
work_dir=$3
simulator=${SCAN_SIMULATOR:-verilator}
threads=${THREADS:-2}
root=$(cd "$(dirname "$0")/.." && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
case $simulator in
  verilator) tools="yosys verilator" ;;
  icarus)    tools="yosys iverilog vvp" ;;
  *)         fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work_dir" || fail "cannot create $work_dir"
rm -f "$work_dir"/*.log "$work_dir/chains.txt"

# ==============================================================
# Chain list
# ==============================================================

# Reduce the flow's list to one line per chain: number, length, domain.
# Positions must run from 0 without a gap, and a chain keeps one domain.
awk -F'\t' -v out="$work_dir/chains.txt" '
  NR == 1 {
    if ($0 != "chain\tdomain\tposition\tinstance") { error = "header not understood"; exit }
    next
  }
  NF != 4 || $1 !~ /^[0-9]+$/ || $1 > 15 || $2 !~ /^clk_(core|lrx|ltx)$/ || $3 !~ /^[0-9]+$/ || $4 == "" {
    error = "line " NR " not understood"; exit
  }
  {
    if (($1, $3) in used) { error = "position " $3 " of chain " $1 " repeated"; exit }
    used[$1, $3] = 1
    if ($1 in domain && domain[$1] != $2) { error = "chain " $1 " spans two domains"; exit }
    domain[$1] = $2
    count[$1]++
    if ($3 + 1 > top[$1]) top[$1] = $3 + 1
  }
  END {
    if (error == "") {
      for (c = 0; c < 16; c++) {
        if (!(c in count)) { error = "chain " c " missing"; break }
        if (top[c] != count[c]) { error = "chain " c " has a gap in its positions"; break }
      }
    }
    if (error != "") { print "chain list: " error; exit 1 }
    for (c = 0; c < 16; c++) print c, count[c], domain[c] > out
  }' "$chains" || fail "chain list $chains rejected"

# ==============================================================
# Cell models
# ==============================================================

CELL_MODELS=$work_dir/cells.v yosys -q -l "$work_dir/cell_models.log" -c "$root/tb/gate/cell_models.tcl" \
  > /dev/null || fail "cell model generation failed, see $work_dir/cell_models.log"

# Cells without pins (taps, fillers, decaps) get an empty module. Any
# other master without a model stops the build.
: > "$work_dir/physical.v"
for master in $(grep -o -E '^\s*(TAPCELL|FILLER\w*|DECAPx\w*)_ASAP7_75t_\w+' "$netlist" | sort -u); do
  echo "module $master; endmodule" >> "$work_dir/physical.v"
done

# ==============================================================
# Build and run
# ==============================================================

sources=("$work_dir/cells.v" "$work_dir/physical.v" "$root"/rtl/models/*.sv "$netlist" "$root/tb/gate/scan_shift_tb.sv")
start=$(date +%s)
case $simulator in
  verilator)
    # The model is compiled at -O1, which takes about a third off the
    # build, since the run itself is over in under a second.
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_shift_tb -j "$threads" --Mdir "$work_dir/obj" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" "${sources[@]}" > "$work_dir/build.log" 2>&1 \
      || fail "Verilator build failed, see $work_dir/build.log"
    run=("$work_dir/obj/Vscan_shift_tb") ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -o "$work_dir/scan_shift.vvp" "${sources[@]}" > "$work_dir/build.log" 2>&1 \
      || fail "Icarus build failed, see $work_dir/build.log"
    run=(vvp -n "$work_dir/scan_shift.vvp") ;;
esac
built=$(date +%s)

"${run[@]}" +chains="$work_dir/chains.txt" > "$work_dir/sim.log" 2>&1
status=$?
done_at=$(date +%s)

grep -v -e '^- ' -e 'finish' "$work_dir/sim.log"
echo "netlist $netlist, $simulator, build $((built - start)) s, run $((done_at - built)) s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN_SHIFT PASS 0 of 16 chains failed$' "$work_dir/sim.log" || fail "not every chain shifted"
echo "SCAN SHIFT PASS"
