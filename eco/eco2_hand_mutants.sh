#!/bin/bash
# ==============================================================
# eco2_hand_mutants.sh
# ECO 2 bench runs against its hand mutants
# ==============================================================

set -u

threads=${1:-6}
source_dir=build/eco2/src
work_dir=build/eco2/hand_mutants
config=signoff/dubline_hao_eco2.toml

if ! grep -qx eco/eco2_bench.patch $source_dir/patches.txt 2>/dev/null; then
  echo "eco2_hand_mutants: $source_dir does not carry eco/eco2_bench.patch, run make eco2-src"
  exit 1
fi
mutants=(eco/eco2_mutant_*.patch)
if [ ! -e "${mutants[0]}" ]; then
  echo "eco2_hand_mutants: no eco/eco2_mutant_*.patch"
  exit 1
fi
rm -rf $work_dir
mkdir -p $work_dir

# Verdict of one copy's bench runs: pass, caught (a run failed or hung),
# or a reason why the runs could not judge it
verdict() {
  python3 - "$1" <<'EOF'
import json
import sys

try:
    bench = json.load(open(sys.argv[1]))["checks"]["bench"]
except (OSError, ValueError, KeyError) as error:
    print("no bench result (%s)" % error)
    sys.exit()
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] != "pass"]
if not runs:
    print("no bench run: " + " / ".join(item["text"] for item in bench["items"])[:300])
elif failed:
    print("caught %s: %s" % (failed[0]["name"], failed[0]["text"][:160]))
elif bench["status"] == "pass":
    print("pass %d runs" % len(runs))
else:
    print("bench %s with every run passing" % bench["status"])
EOF
}

# Copy of the patched sources with one mutant, and its bench runs
bench_copy() {
  local name=$1
  local mutant=$2
  local folder=$work_dir/$name
  mkdir -p $folder
  cp -a $source_dir $folder/src
  if [ -n "$mutant" ] &&
     ! patch -d $folder/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
         -i $PWD/$mutant > $folder/patch.log 2>&1; then
    echo "patch failed, see $folder/patch.log"
    return
  fi
  if ! python3 eco/design_json.py $folder/src/design.json $folder/src $folder/design.json; then
    echo "no design.json"
    return
  fi
  signoff run $config -j $threads --only bench -D build=$folder --out $folder/signoff \
    > $folder/signoff.log 2>&1
  verdict $folder/signoff/report.json
}

# Unmutated copy first
failures=0
result=$(bench_copy unmutated "")
echo "unmutated: $result"
case $result in
  pass*) ;;
  *) failures=$((failures + 1)) ;;
esac

# Each mutant must make a run fail
for mutant in "${mutants[@]}"; do
  name=$(basename $mutant .patch)
  name=${name#eco2_mutant_}
  result=$(bench_copy $name $mutant)
  echo "$name: $result"
  case $result in
    caught*) ;;
    *) failures=$((failures + 1)) ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "eco2_hand_mutants: FAIL ($failures of $((${#mutants[@]} + 1)) copies not as required)"
  exit 1
fi
echo "eco2_hand_mutants: PASS (unmutated passes, ${#mutants[@]} of ${#mutants[@]} mutants caught)"
