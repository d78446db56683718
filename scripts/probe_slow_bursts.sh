#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_slow_bursts.sh   whole FGB messages at 512 and 768-sample bits
# ---------------------------------------------------------------------------
# usage: scripts/probe_slow_bursts.sh OUTDIR
#
# Builds the RTL bench as sign-off's bench check builds it and runs each
# case of whole messages at the standard 768-sample bits, and one at
# 512, as its own +test= run, PROBE_JOBS runs at a time (default 4). A
# case is 65,000 to 96,000 samples and takes minutes, too long for the
# bench's own runs.
# The stamp_slow cases hold one lone burst each, whose time stamp must lie
# within 2 + FGB_BIT / 32 samples. The weak_record_slow and
# faint_burst_slow cases hold a weak burst 10.5 dB and 20 dB under a
# modulated one 16 channels away, and weak_under_768 another draw of the
# first. In weak_under_512 the weak burst is 15 dB under, at 512-sample
# bits. In each of them both bursts must hold a context 560 samples after
# the weak burst's first sample, and both records must be exact.
# The script passes when every run's last line other than Verilator's own
# report is BENCH PASS and no line says BENCH FAIL.
set -euo pipefail
out=${1:?usage: probe_slow_bursts.sh OUTDIR}
mkdir -p "$out"
out=$(cd "$out" && pwd)

scripts/bench_build.sh "$out/obj"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

tests="stamp_slow_1 stamp_slow_2 stamp_slow_3
       weak_record_slow_1 weak_record_slow_2 weak_record_slow_3 weak_record_slow_4
       faint_burst_slow_1 faint_burst_slow_2 faint_burst_slow_3
       weak_under_512 weak_under_768"

started=$(date +%s)
printf '%s\n' $tests | xargs -P "${PROBE_JOBS:-4}" -I{} \
  sh -c '"$1/obj/Vbdm_tb" +test={} +period_ns="$2" > "$1/{}.log" 2>&1; echo $? > "$1/{}.rc"' _ "$out" "$period"

passed=0
count=0
for test in $tests; do
  count=$((count + 1))
  log="$out/$test.log"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$(cat "$out/$test.rc")" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass  $test"
  else
    echo "FAIL  $test  $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done

echo "$passed of $count runs pass in $(( $(date +%s) - started )) s"
if [ "$passed" -eq "$count" ]; then
  echo "PROBE PASS whole messages at FGB_BIT 512 and 768"
  exit 0
fi
echo "PROBE FAIL whole messages at FGB_BIT 512 and 768"
exit 1
