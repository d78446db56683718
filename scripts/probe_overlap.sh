#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_overlap.sh   overlapping FGB bursts outside the bench's runs
# ---------------------------------------------------------------------------
# usage: scripts/probe_overlap.sh OUTDIR
#
# Runs each case as its own +test= run on the RTL bench. The cases hold
# overlapping FGB bursts 16,384 NCO units apart that the bench's own runs
# leave out because the present RTL misses them; each must give an exact
# record of every burst. A run fails unless its last line other than
# Verilator's report is BENCH PASS and no line says BENCH FAIL.
set -euo pipefail
out=${1:?usage: probe_overlap.sh OUTDIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)

scripts/bench_build.sh "$out/obj"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

tests="overlap_fgb8_draw_2"

passed=0
count=0
for test in $tests; do
  count=$((count + 1))
  "$out/obj/Vbdm_tb" +test="$test" +period_ns="$period" > "$out/$test.log" 2>&1 && rc=0 || rc=$?
  last=$(grep -v '^- ' "$out/$test.log" | tail -1)
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$test.log"; then
    passed=$((passed + 1))
    echo "pass  $test"
  else
    echo "FAIL  $test  $(grep -m1 'BENCH FAIL' "$out/$test.log" || echo "$last")"
  fi
done

echo "$passed of $count runs pass"
if [ "$passed" -eq "$count" ]; then
  echo "PROBE PASS overlapping FGB bursts"
  exit 0
fi
echo "PROBE FAIL overlapping FGB bursts"
exit 1
