#!/bin/bash
# ---------------------------------------------------------------------------
#  flow_stage.sh     run flow stages whose inputs changed in content
# ---------------------------------------------------------------------------
# usage: scripts/flow_stage.sh LAST_STAGE [VARIANT]
# Stages run in order up to LAST_STAGE. A stage whose input files and
# previous stage hash to the value stored at its last run is kept, and its
# results are touched, so that the flow's own make, which compares dates,
# does not rebuild it after a fresh checkout.
set -euo pipefail
cd "$(dirname "$0")/.."

last=$1
variant=${2:-base}
work=$PWD/build/flow
results=$work/results/ihp-sg13g2/bdm_chip/$variant
logs=$work/logs/ihp-sg13g2/bdm_chip/$variant
reports=$work/reports/ihp-sg13g2/bdm_chip/$variant
stamps=$work/stamps/$variant
mkdir -p "$stamps"
export TMPDIR=/tmp

# Detailed routing runs on more threads than the other stages; each
# count is fixed, so that a run repeats exactly.
orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/bdm_chip/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="${cores:-${NUM_CORES:-8}}" "$@"
}

# Stages, their result files, inputs
stages=(synth floorplan gpl place cts grt route finish eco)
declare -A stale=([synth]="1_*" [floorplan]="2_*" [gpl]="3_1_* 3_2_* 3_3_*" [place]="3_4_* 3_5_* 3_place*" [cts]="4_*" [grt]="5_1_*" [route]="5_2_* 5_3_* 5_route*" [finish]="6_*" [eco]="")
# Each stage hashes its own inputs and the hash of the stage before, so
# a change reruns the flow from the first stage that reads it. The
# constraints count from synthesis, which copies them for the later
# stages, and the flow's own make also reruns from there by date.
# Synthesis reads only the file list of design.json, so a change to the
# bench's entries there reruns nothing.
declare -A inputs_of=(
  [synth]="rtl/*.sv constraints/* flow/bdm_chip/config.mk"
  [floorplan]="flow/bdm_chip/layer_rc.tcl flow/bdm_chip/floorplan.tcl flow/bdm_chip/pdn.tcl flow/bdm_chip/tracks.tcl flow/bdm_chip/routing.tcl flow/bdm_chip/pdn_stacks.tcl flow/bdm_chip/grid_stacks.tcl flow/bdm_chip/setup.tcl flow/lib/* scripts/scan_replace.tcl"
  [gpl]="flow/bdm_chip/band_fence.tcl flow/bdm_chip/place.tcl scripts/scan_stitch.tcl"
  [place]=""
  [cts]="flow/bdm_chip/backend.mk flow/bdm_chip/clock.tcl flow/bdm_chip/shift_hold.tcl"
  [grt]="flow/bdm_chip/global_route.tcl flow/bdm_chip/grt_antenna.tcl"
  [route]="flow/bdm_chip/detail_route.tcl"
  [finish]="scripts/finish_gds.sh scripts/finish_gds.py scripts/keepout_box.tcl"
  [eco]="scripts/eco.sh flow/bdm_chip/eco_*.tcl flow/bdm_chip/grid_stacks.tcl flow/bdm_chip/grt_antenna.tcl flow/bdm_chip/detail_route.tcl flow/bdm_chip/global_route.tcl"
)
# The ECO stage writes a variant of its own: eco for the base variant,
# VARIANT_eco for any other.
eco_variant=$([[ $variant == base ]] && echo eco || echo "${variant}_eco")

design_files() {
  python3 -c 'import json; print(json.load(open("design.json"))["files"])'
}

previous=""
for stage in "${stages[@]}"; do
  inputs=${inputs_of[$stage]}
  hash=$( { echo "$previous"; echo "$variant"; [[ $stage != synth ]] || design_files; [[ -z $inputs ]] || sha256sum $inputs; } | sha256sum | cut -d' ' -f1)
  stamp=$stamps/$stage.sha
  if [[ $stage == eco ]]; then
    eco_results=$work/results/ihp-sg13g2/bdm_chip/$eco_variant
    outputs=$(ls -d "$eco_results"/6_final.gds "$eco_results"/6_final.odb "$eco_results"/1_2_yosys.v 2>/dev/null || true)
    [[ $(wc -w <<< "$outputs") -eq 3 ]] || outputs=""
  else
    outputs=$(cd "$results" 2>/dev/null && ls -d ${stale[$stage]} 2>/dev/null | sed "s|^|$results/|" || true)
  fi
  if [[ -n $outputs && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
    echo "flow_stage: $stage is up to date"
    touch $outputs
  else
    echo "flow_stage: running $stage"
    rm -f "$stamp"
    [[ -z ${stale[$stage]} ]] || (cd "$results" 2>/dev/null && rm -f ${stale[$stage]}) || true
    if [[ $stage == eco ]]; then
      scripts/eco.sh "$variant" "$eco_variant"
    elif [[ $stage == gpl ]]; then
      orfs "$results/3_3_place_gp.odb"
    elif [[ $stage == route ]]; then
      cores=${ROUTE_CORES:-12} orfs "$stage"
    else
      orfs "$stage"
    fi
    if [[ $stage == cts ]]; then
      # The flow's run target pipes through tee, so success is read from the log.
      orfs run RUN_SCRIPT="$PWD/flow/bdm_chip/shift_hold.tcl" RUN_LOG_NAME_STEM=4_2_shift_hold
      grep -q "^Shift hold after repair" "$logs/4_2_shift_hold.log" || {
        echo "flow_stage: shift-mode hold repair failed, see $logs/4_2_shift_hold.log"; exit 1; }
    fi
    if [[ $stage == finish ]]; then
      scripts/finish_gds.sh "$variant"
    fi
    echo "$hash" > "$stamp"
  fi
  previous=$hash
  [[ $stage == "$last" ]] && exit 0
done
