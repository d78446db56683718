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

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# The kit's pad models drive their pad as an inout, which Verilator
# refuses on an input port: the probe uses these function-only pads.
cat > "$out/pads.v" <<'PADS'
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
PADS
models="$out/pads.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  models="$models $srams/$macro.v"
done
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
if [ ! -x "$out/obj/Vbdm_tb" ] || [ -n "$(find $files -newer "$out/obj/Vbdm_tb" 2>/dev/null)" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bdm_tb -Mdir "$out/obj" $files $models > "$out/verilator.log" 2>&1 || {
    tail -20 "$out/verilator.log"; exit 2; }
fi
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
