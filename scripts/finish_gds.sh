#!/bin/bash
# ---------------------------------------------------------------------------
#  finish_gds.sh     seal ring and fill of the final GDS
# ---------------------------------------------------------------------------
# usage: scripts/finish_gds.sh [VARIANT]
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base}
results=$PWD/build/flow/results/ihp-sg13g2/bdm_chip/$variant
logs=$PWD/build/flow/logs/ihp-sg13g2/bdm_chip/$variant
mkdir -p "$logs"
exec > >(tee "$logs/6_finish_gds.log") 2>&1

# Die and kept-out corner from the final database
boxes=$(ODB=$results/6_final.odb openroad -no_init -no_splash -exit scripts/keepout_box.tcl)
keepout=$(sed -n 's/^keepout //p' <<< "$boxes")
read -r width height < <(sed -n 's/^die //p' <<< "$boxes")
if [[ -z $keepout || -z $width ]]; then
  echo "finish_gds: no die or kept-out corner in $results/6_final.odb"
  exit 1
fi
echo "finish_gds: die $width x $height um, kept-out corner $keepout"

# The kit's seal ring script runs only inside KLayout with the kit's
# technology and PCell library loaded.
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd output="$results/sealring.gds"

# Fill and seal ring go onto the merged stream, never onto a GDS that
# was finished before.
$PYTHON_EXE scripts/finish_gds.py "$results/6_1_merged.gds" "$results/sealring.gds" \
  "$results/6_final.gds" --keepout $keepout
