#!/bin/bash
# ---------------------------------------------------------------------------
#  eco.sh            scripted ECO on the routed database
# ---------------------------------------------------------------------------
# usage: scripts/eco.sh [FROM_VARIANT [ECO_VARIANT]]
# Reads FROM_VARIANT's 6_final.odb (default base) and writes the variant
# ECO_VARIANT (default eco) with the flow's names: 6_1_fill.odb, then the
# flow's final report and GDS (6_final.*), then the project's fill and
# seal ring. Sessions, in order:
#   func_setup  eco_repair.tcl, functional constraints, slow corner:
#               edits (eco_func.tcl: the SPI reset copy, the message
#               outputs' budget, clock gate feeds, buffers at slow clock
#               sink pins, strong drivers), setup repair
#   shift_setup shift constraints, slow corner: the scan enable's feed
#               to the falling-edge registers (eco_shift.tcl), setup
#               repair of the tester's paths
#   func_hold   functional constraints, fast corner: surplus delay cells
#               taken off slow setup paths (eco_func.tcl), hold repair,
#               with a second copy of the constraints at the slow corner
#               guarding setup
#   shift_hold  shift constraints, fast corner: hold repair, with the
#               functional constraints at the slow corner guarding setup
#   route       eco_route.tcl: global route again, the unchanged nets'
#               global route put back, detailed route of the whole chip
#               along it, antenna repair, the electrical limits judged
#               on the routed wires with strong buffers and one more
#               detailed route for what they flag (eco_routed.tcl),
#               decap and fill
set -euo pipefail
cd "$(dirname "$0")/.."

from=${1:-base}
variant=${2:-eco}
work=$PWD/build/flow
src=$work/results/ihp-sg13g2/bdm_chip/$from
results=$work/results/ihp-sg13g2/bdm_chip/$variant
logs=$work/logs/ihp-sg13g2/bdm_chip/$variant
mkdir -p "$results" "$logs"
export TMPDIR=/tmp

# Thread counts are fixed, so that a run repeats exactly: 6 for the
# repair sessions and the flow's report, 12 (ROUTE_CORES) for routing.
orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/bdm_chip/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="${cores:-6}" "$@"
}

# A session runs through the flow's 'make run', which pipes through tee:
# success is read from the log's last line.
session() {
  local name=$1 script=$2 marker=$3
  orfs run CORNERS="${CORNERS-slow fast}" RUN_SCRIPT="$PWD/flow/bdm_chip/$script" RUN_LOG_NAME_STEM="7_eco_$name"
  grep -q "^$marker" "$logs/7_eco_$name.log" || {
    echo "eco: session $name failed, see $logs/7_eco_$name.log"; exit 1; }
}

# The netlist and files that sign-off and the scan simulation read
for f in 1_2_yosys.v 1_2_yosys.sdc scan_chains.txt mem.json; do
  [[ -f $src/$f ]] && cp "$src/$f" "$results/$f"
done

# The routing session lays every wire anew after the hold repair, which
# moved fast-corner hold by up to 0.09 ns in the first ECO's sign-off:
# the repair keeps 0.1 ns.
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-0.1}
# Steps of the functional setup session (eco_repair.tcl, eco_func.tcl).
# The resizer's repair_design is left out: it judged the nets by wire
# load models, counted antenna diodes as fanout and added buf_1 fanout
# buffers that the new route gave long wires (the first ECO's recovery
# and capacitance misses). Strong buffers go beside every driver whose
# extracted slew exceeds 1.2 ns or its Liberty limit instead.
func_steps=${ECO_FUNC_STEPS:-reset outputs gatefeeds clockpins drivers setup}
export ECO_DRIVER_SLEW=${ECO_DRIVER_SLEW:-1.2}
export ECO_SETUP_MARGIN=${ECO_SETUP_MARGIN:-0.1}
# The shift session's scanen step takes every scan enable pin within
# 1.5 ns of late: only the falling-edge registers are within half a
# period of the tester's scan_en (eco_shift.tcl).
export ECO_SCANEN_MARGIN=${ECO_SCANEN_MARGIN:-1.5}

# Results of an earlier ECO run would be read as this run's. With
# ECO_RESUME=route the four repair sessions' results are kept and the
# stage starts at the routing session.
if [[ ${ECO_RESUME:-} == route ]]; then
  for f in 7_4_eco_shift_hold.odb 7_1_eco_func_setup.nets 7_2_eco_shift_setup.nets 7_3_eco_func_hold.nets 7_4_eco_shift_hold.nets; do
    [[ -f $results/$f ]] || { echo "eco: no $f to resume from"; exit 1; }
  done
  rm -f "$results"/6_*
else
rm -f "$results"/7_*_eco_* "$results"/6_*

ECO_MODE=func ECO_STEPS="$func_steps" ECO_INPUT=$src/6_final.odb \
  ECO_OUTPUT=$results/7_1_eco_func_setup.odb CORNERS=slow session func_setup eco_repair.tcl "ECO session"
ECO_MODE=shift ECO_STEPS="${ECO_SHIFT_STEPS:-scanen setup}" ECO_INPUT=$results/7_1_eco_func_setup.odb \
  ECO_OUTPUT=$results/7_2_eco_shift_setup.odb CORNERS=slow session shift_setup eco_repair.tcl "ECO session"
ECO_MODE=func ECO_STEPS="trim hold" ECO_GUARD=func ECO_INPUT=$results/7_2_eco_shift_setup.odb \
  ECO_OUTPUT=$results/7_3_eco_func_hold.odb CORNERS= session func_hold eco_repair.tcl "ECO session"
ECO_MODE=shift ECO_STEPS="hold" ECO_GUARD=func ECO_INPUT=$results/7_3_eco_func_hold.odb \
  ECO_OUTPUT=$results/7_4_eco_shift_hold.odb CORNERS= session shift_hold eco_repair.tcl "ECO session"
fi
cores=${ROUTE_CORES:-12} ECO_INPUT=$results/7_4_eco_shift_hold.odb ECO_OUTPUT=$results/6_1_fill.odb \
  session route eco_route.tcl "ECO route written"

cp "$src/6_final.sdc" "$results/6_1_fill.sdc"
cp "$src/6_final.sdc" "$results/6_final.sdc"
orfs do-6_report
orfs do-gds
scripts/finish_gds.sh "$variant"
