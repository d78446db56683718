#!/bin/bash
# ---------------------------------------------------------------------------
#  bench_build.sh    Verilator build of the RTL bench for probes
# ---------------------------------------------------------------------------
# usage: scripts/bench_build.sh OBJDIR [TOP FILE...]
#
# Builds tb/bdm_tb.sv with the RTL as sign-off's bench check does
# (Verilator --binary --timing) into OBJDIR/Vbdm_tb, and only when a
# source is newer than the binary. A probe with a testbench of its own
# gives its top and files, and gets OBJDIR/VTOP. BENCH_JOBS sets the
# compile jobs.
set -euo pipefail
obj=${1:?usage: bench_build.sh OBJDIR [TOP FILE...]}
top=${2:-bdm_tb}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$obj"
obj=$(cd "$obj" && pwd)

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The kit's pad models drive their pad as an inout, which Verilator
# refuses on an input port: the probes use these function-only pads.
cat > "$obj/pads.v" <<'PADS'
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
models="$obj/pads.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  models="$models $srams/$macro.v"
done

if [ $# -gt 0 ]; then
  files="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $*"
else
  files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
fi
if [ ! -x "$obj/V$top" ] || [ -n "$(find $files -newer "$obj/V$top" 2>/dev/null)" ]; then
  verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$obj" $files $models > "$obj/verilator.log" 2>&1 || {
    tail -20 "$obj/verilator.log"; exit 2; }
fi
