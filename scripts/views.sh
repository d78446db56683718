#!/bin/bash
# ---------------------------------------------------------------------------
#  views.sh          hand-off views of bdm_chip from its final database
# ---------------------------------------------------------------------------
# usage: scripts/views.sh FINAL_DIR VIEWS_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

final=$1
views=$2
mkdir -p "$views/logs" "$views/work"
rm -f "$views"/bdm_chip* "$views/readback.log"
export FINAL_ODB=$final/6_final.odb
export VIEWS=$views
export TMPDIR=/tmp

if [[ ! -s $FINAL_ODB || ! -s $final/6_final.gds ]]; then
  echo "views: no final database and GDS in $final (make eco builds them)"
  exit 1
fi

# Sessions run one at a time on one thread, beside the flow and sign-off.
# A warning in a session's log fails it like an error.
session() {
  local name=$1 script=$2
  local start=$SECONDS
  nice -n 10 openroad -exit -no_init -no_splash -threads 1 "$script" > "$views/logs/$name.log" 2>&1 || {
    tail -20 "$views/logs/$name.log"
    echo "views: $name failed"
    exit 1
  }
  if grep -E '^\[(WARNING|ERROR)' "$views/logs/$name.log"; then
    echo "views: $name warned, see $views/logs/$name.log"
    exit 1
  fi
  echo "views: $name $((SECONDS - start)) s"
}

# ---------------------------------------------------------------------------
#  Liberty by corner
# ---------------------------------------------------------------------------

platform=$FLOW_HOME/platforms/ihp-sg13g2
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=$(grep -o 'RM_IHPSG13_\w*' flow/bdm_chip/config.mk | sort -u)
if [[ -z $macros ]]; then
  echo "views: no SRAM masters in flow/bdm_chip/config.mk"
  exit 1
fi

corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
declare -A libs
libs[slow_1p08V_125C]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $pads/sg13g2_io_slow_1p08V_3p0V_125C.lib"
libs[typ_1p20V_25C]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $pads/sg13g2_io_typ_1p2V_3p3V_25C.lib"
libs[fast_1p32V_m40C]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $pads/sg13g2_io_fast_1p32V_3p6V_m40C.lib"
for macro in $macros; do
  libs[slow_1p08V_125C]+=" $srams/${macro}_slow_1p08V_125C.lib"
  libs[typ_1p20V_25C]+=" $srams/${macro}_typ_1p20V_25C.lib"
  libs[fast_1p32V_m40C]+=" $srams/${macro}_fast_1p32V_m55C.lib"
done
for lib in ${libs[@]}; do
  if [[ ! -s $lib ]]; then
    echo "views: no Liberty $lib"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
#  Layout
# ---------------------------------------------------------------------------

start=$SECONDS
cp "$final/6_final.gds" "$views/bdm_chip.gds"
echo "views: gds $((SECONDS - start)) s"

session layout scripts/views_layout.tcl

# ---------------------------------------------------------------------------
#  Parasitics and constraints
# ---------------------------------------------------------------------------

rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if [[ ! -s $rules ]]; then
  echo "views: no extraction rules $rules"
  exit 1
fi
session parasitics scripts/views_rc.tcl

for mode in func shift mbist; do
  MODE=$mode LIBS=${libs[typ_1p20V_25C]} session "sdc_$mode" scripts/views_sdc.tcl
done

# ---------------------------------------------------------------------------
#  Timing models
# ---------------------------------------------------------------------------

# write_timing_model counts the board's driving cell into every input
# arc, so the models read the functional constraints without it. One
# session a corner: with several corners loaded, the fast model gets
# the slow delays.
drivers=$(grep -c '^set_driving_cell' "$views/bdm_chip_func.sdc" || true)
grep -v '^set_driving_cell' "$views/bdm_chip_func.sdc" > "$views/work/func_model.sdc"
echo "views: models read bdm_chip_func.sdc without its $drivers set_driving_cell lines"

for corner in $corners; do
  CORNER=$corner LIBS=${libs[$corner]} MODEL_SDC=$views/work/func_model.sdc SPEF=$views/bdm_chip_$corner.spef \
    session "model_$corner" scripts/views_model.tcl
done

# ---------------------------------------------------------------------------
#  Every view present
# ---------------------------------------------------------------------------

expected="bdm_chip.gds bdm_chip.lef bdm_chip.v bdm_chip.pg.v"
for mode in func shift mbist; do
  expected+=" bdm_chip_$mode.sdc"
done
for corner in $corners; do
  expected+=" bdm_chip_$corner.lib bdm_chip_$corner.spef"
done
for view in $expected; do
  if [[ ! -s $views/$view ]]; then
    echo "views: $view missing or empty"
    exit 1
  fi
done
(cd "$views" && ls -l $expected)
