#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_weak_burst.sh   weak burst report beside a strong one, 768-sample bits
# ---------------------------------------------------------------------------
# usage: scripts/probe_weak_burst.sh OUTDIR
#
# Builds the RTL bench as sign-off's bench check builds it and runs
# +test=weak_burst_slow once. The case holds a strong FGB burst and one
# 10.5 dB under it, 16 channels away, which starts while the strong one is
# modulated. Its samples end 624 samples after the weak burst's first
# sample, since whole messages at 768 samples a bit would take minutes,
# and the run checks that both bursts hold a context 560 samples after
# that first sample. The script's exit status is the run's: it passes when
# the last line other than Verilator's own report is BENCH PASS and no
# line says BENCH FAIL.
set -euo pipefail
out=${1:?usage: probe_weak_burst.sh OUTDIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)

scripts/bench_build.sh "$out/obj"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
rc=0
"$out/obj/Vbdm_tb" +test=weak_burst_slow +period_ns="$period" > "$out/weak_burst_slow.log" 2>&1 || rc=$?
grep -v '^- ' "$out/weak_burst_slow.log" | tail -3
if [ $rc -eq 0 ] && [ "$(grep -v '^- ' "$out/weak_burst_slow.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/weak_burst_slow.log"; then
  echo "PROBE PASS weak burst at FGB_BIT 768"
  exit 0
fi
echo "FAIL  weak_burst_slow  $(grep -m1 'BENCH FAIL' "$out/weak_burst_slow.log" || grep -v '^- ' "$out/weak_burst_slow.log" | tail -1)"
echo "PROBE FAIL weak burst at FGB_BIT 768"
exit 1
