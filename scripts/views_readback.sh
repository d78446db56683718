#!/bin/bash
# ---------------------------------------------------------------------------
#  views_readback.sh every hand-off view read back once
# ---------------------------------------------------------------------------
# usage: scripts/views_readback.sh VIEWS_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

export VIEWS=$1
export TMPDIR=/tmp
log=$VIEWS/readback.log
: > "$log"

# Kit views at the typical corner
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
export LIBS="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
for macro in $(grep -o 'RM_IHPSG13_\w*' flow/bdm_chip/config.mk | sort -u); do
  LEFS+=" $srams/lef/$macro.lef"
  LIBS+=" $srams/lib/${macro}_typ_1p20V_25C.lib"
done

failed=""
for part in timing abstract; do
  start=$SECONDS
  nice -n 10 openroad -exit -no_init -no_splash -threads 1 "scripts/views_read_$part.tcl" >> "$log" 2>&1 ||
    failed+=" $part"
  echo "readback: $part $((SECONDS - start)) s" | tee -a "$log"
done

start=$SECONDS
$PYTHON_EXE scripts/views_read_gds.py "$VIEWS/bdm_chip.gds" >> "$log" 2>&1 || failed+=" gds"
echo "readback: gds $((SECONDS - start)) s" | tee -a "$log"

# Any warning is a bad read, except that bond pads have no Liberty cell.
warnings=$(grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' "$log" |
  grep -v 'ORD-2011\] LEF master bondpad_70x70 has no liberty cell' || true)

grep -v '^\[INFO' "$log" | grep -v '^readback: '
if [[ -n $failed || -n $warnings ]]; then
  echo "$warnings"
  echo "readback: FAIL${failed:- warnings}" | tee -a "$log"
  exit 1
fi
echo "readback: PASS" | tee -a "$log"
