#!/bin/bash
# Four-state reset run
# Usage: run_xprop.sh OUT_DIR "SEEDS" SIMULATOR_COMMAND...
# The word SEED in the command is replaced by each seed in turn, and the clock periods of
# design.json are added to it as plusargs. Run it from the repository root.
set -u

out_dir=$1
seeds=$2
shift 2
list=scripts/xprop/xprop.f

if [ $# -eq 0 ] || [ -z "$seeds" ]; then
  echo "XPROP FAIL: no simulator command or no seed given"
  exit 2
fi
mkdir -p "$out_dir" || exit 2

# check the file list against the design's sources
missing=$(python3 -c '
import json, sys
listed = {line.strip() for line in open(sys.argv[2]) if line.strip()}
print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f not in listed))
' design.json "$list") || { echo "XPROP FAIL: cannot read design.json or $list"; exit 2; }
if [ -n "$missing" ]; then
  echo "XPROP FAIL: $list lacks $missing"
  exit 1
fi

# take the clock periods from the design's description
periods=$(python3 -c '
import json, sys
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}
print("+clk_period_ns=%s +ring_period_ns=%s" % (clocks["clk"], clocks["ring_clk"]))
' design.json) || { echo "XPROP FAIL: no clk or ring_clk period in design.json"; exit 2; }
echo "xprop: clock periods $periods"

# run each seed and judge its log
failed=0
for seed in $seeds; do
  log=$out_dir/xprop_seed$seed.log
  command=()
  for word in "$@"; do
    command+=("${word//SEED/$seed}")
  done
  command+=($periods)
  echo "xprop: seed $seed, log $log"
  "${command[@]}" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  verdict=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "XPROP PASS" ]; then
    echo "xprop: seed $seed failed (exit $status, ${verdict:-no verdict line})"
    failed=$((failed + 1))
  else
    echo "xprop: seed $seed passed"
  fi
done

count=$(echo $seeds | wc -w)
if [ $failed -ne 0 ]; then
  echo "XPROP FAIL: $failed of $count runs failed"
  exit 1
fi
echo "XPROP PASS: $count of $count runs"
