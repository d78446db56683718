#!/bin/bash
# ---------------------------------------------------------------------------
#  scan_shift.sh     shift simulation of every scan chain on a netlist
# ---------------------------------------------------------------------------
# usage: scripts/scan_shift.sh DATABASE CHAINS OUTDIR [extra plusargs]
# DATABASE is an .odb of the flow, CHAINS its scan_chains.txt.
set -euo pipefail
database=$1
chains=$2
out=$3
shift 3
mkdir -p "$out"
export TMPDIR=/tmp

# Netlist of the database, without the pad ring's bond pads, corners and fillers
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $out/netlist.v
TCL
openroad -exit -no_init -threads 2 "$out/write_netlist.tcl" > "$out/write_netlist.log"

# Cell and pad models from their Liberty; SRAMs from the kit's models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
yosys -q -p "read_liberty -ignore_miss_func $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -ignore_miss_func $pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $out/cell_models.v"
# Register outputs change 50 ps after their clock, so that a register
# behind a longer branch of the zero-delay clock tree still takes the old
# value of the one before it.
sed -i 's/^  assign Q = IQ;/  assign #0.05 Q = IQ;/' "$out/cell_models.v"
models="$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
  models="$models $srams/verilog/$macro.v"
done

# Shift cycles of each chain: a bit set a quarter cycle after a rising edge
# is taken by each flop at its next active edge, and is seen at the scan
# output 5 ns after the first rising edge at or after the last flop's edge.
lengths=$(awk '
  function report() { if (chain != "") printf "+delay%d=%d ", chain, int(time + 0.5) }
  /^chain/ { report(); chain = $2; time = 0.25 }
  /^  / && $4 == "rise" { time = int(time) + 1 }
  /^  / && $4 == "fall" { time = (time - int(time) < 0.5) ? int(time) + 0.5 : int(time) + 1.5 }
  END { report() }' "$chains")
echo "chain lengths: $lengths"

jobs=${SCAN_JOBS:-2}
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module bdm_scan_tb -Mdir "$out/obj" -o bdm_scan_tb -j "$jobs" \
  tests/scan/bdm_scan_tb.sv "$out/netlist.v" "$out/cell_models.v" $models > "$out/verilator.log" 2>&1 || {
  tail -20 "$out/verilator.log"; exit 1; }
"$out/obj/bdm_scan_tb" $lengths "$@" | tee "$out/scan.log"
grep -q "^SCAN PASS$" "$out/scan.log"
