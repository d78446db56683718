#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_sgb_bins.sh   the timing run with another Doppler bin count
# ---------------------------------------------------------------------------
# usage: scripts/probe_sgb_bins.sh OUTDIR BINS
#
# Builds the RTL bench with Verilator (--binary --timing, as sign-off's
# bench check builds it) and runs +test=timing once on a copy of
# tests/cases whose timing.cfg sets DOPPLER_BINS (register 0x18) to BINS.
# The case's records, samples and other registers are unchanged: the
# specification's "Reports" section asks for the same SGB start, within a
# quarter chip, for any bin count, so the expected records still hold.
#
# With BINS 36 (the committed case) the run must pass, which shows that
# the probe's own build and copy are sound. With BINS 17 each group is
# swept twice, and the candidate that the group before opens half a chip
# early must wait for the burst's own group. The script's exit status is
# the run's: it
# passes when the last line other than Verilator's own report is BENCH
# PASS and no line says BENCH FAIL.
set -euo pipefail
out=${1:?usage: probe_sgb_bins.sh OUTDIR BINS}
bins=${2:?usage: probe_sgb_bins.sh OUTDIR BINS}
mkdir -p "$out/tests"
out=$(cd "$out" && pwd)
rm -rf "$out/tests/cases"
cp -r tests/cases "$out/tests/cases"

# Register 0x18 is DOPPLER_BINS: the line is the address byte, then 32 bits.
line=$(printf '18%08X' "$bins")
grep -q '^1800000024$' "$out/tests/cases/timing.cfg" || {
  echo "PROBE ERROR: timing.cfg has no DOPPLER_BINS line of 36"; exit 2; }
sed -i "s/^1800000024\$/$line/" "$out/tests/cases/timing.cfg"
grep -q "^$line\$" "$out/tests/cases/timing.cfg"

scripts/bench_build.sh "$out/obj"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
cd "$out"
rc=0
"$out/obj/Vbdm_tb" +test=timing +period_ns="$period" > "timing_$bins.log" 2>&1 || rc=$?
grep -v '^- ' "timing_$bins.log" | tail -3
if [ $rc -eq 0 ] && [ "$(grep -v '^- ' "timing_$bins.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "timing_$bins.log"; then
  echo "PROBE PASS DOPPLER_BINS $bins"
  exit 0
fi
echo "PROBE FAIL DOPPLER_BINS $bins"
exit 1
