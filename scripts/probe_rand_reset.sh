#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_rand_reset.sh   register run from random power-up values
# ---------------------------------------------------------------------------
# usage: scripts/probe_rand_reset.sh OUTDIR [SEEDS]
#
# Runs +test=regs on the Verilator bench from all zeros, from all ones and
# from random values in every register and memory (+verilator+rand+reset+2)
# at seeds 1 to SEEDS (default 8). On the chip an asynchronous clear acts
# on its level, so the run must pass from any start. The script passes
# when every run's last line other than Verilator's own report is BENCH
# PASS and no line says BENCH FAIL.
set -euo pipefail
out=${1:?usage: probe_rand_reset.sh OUTDIR [SEEDS]}
seeds=${2:-8}
mkdir -p "$out"
out=$(cd "$out" && pwd)
scripts/bench_build.sh "$out/obj"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

starts=("+verilator+rand+reset+0" "+verilator+rand+reset+1")
for seed in $(seq 1 "$seeds"); do
  starts+=("+verilator+rand+reset+2 +verilator+seed+$seed")
done

passed=0
for start in "${starts[@]}"; do
  name=$(echo "$start" | sed 's/+verilator+//g; s/ /_/g; s/+/-/g')
  log="$out/regs_$name.log"
  rc=0
  "$out/obj/Vbdm_tb" +test=regs $start +period_ns="$period" > "$log" 2>&1 || rc=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $start"
  else
    echo "FAIL  $start: $last"
  fi
done

echo "$passed of ${#starts[@]} starts pass"
if [ "$passed" -eq "${#starts[@]}" ]; then
  echo "PROBE PASS random start"
  exit 0
fi
echo "PROBE FAIL random start"
exit 1
