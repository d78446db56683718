#!/bin/bash
# ---------------------------------------------------------------------------
#  probe_spi_reset.sh   SPI frame held open across the reset release
# ---------------------------------------------------------------------------
# usage: scripts/probe_spi_reset.sh OUTDIR [EDGES...]
#
# The frame must be discarded from every start at each count of EDGES
# (default 1 2 3) clk_core rising edges during rst_n. The runs without an
# edge are printed as the limit and do not decide the outcome, unless the
# testbench finds its own start or read path broken.
set -euo pipefail
out=${1:?usage: probe_spi_reset.sh OUTDIR [EDGES...]}
shift
edge_counts=${*:-1 2 3}
limit_counts=0
if [[ " $edge_counts " == *" 0 "* ]]; then
  limit_counts=
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
scripts/bench_build.sh "$out/obj" bdm_spi_reset_tb tb/bdm_tb_pkg.sv tests/spi_reset/bdm_spi_reset_tb.sv

# Starts, as name, power-up value of stage1, stage2 and spi_armed, and
# plusargs
names=("all ones" "stage1 alone" "stage2 alone" "spi_armed alone" "all zeros")
values=(111 100 010 001 000)
starts=("+verilator+rand+reset+1"
        "+verilator+rand+reset+0 +power_up=100"
        "+verilator+rand+reset+0 +power_up=010"
        "+verilator+rand+reset+0 +power_up=001"
        "+verilator+rand+reset+0")

failed=0
checked=0
for index in "${!starts[@]}"; do
  for edges in $limit_counts $edge_counts; do
    log="$out/start${index}_edges${edges}.log"
    "$out/obj/Vbdm_spi_reset_tb" +edges="$edges" ${starts[$index]} > "$log" 2>&1 || true
    result=$(sed -n 's/^SPI-RESET //p' "$log" | tail -1)
    result=${result:-no result}
    case="$edges edges, ${names[$index]}"

    if [ "$result" != "discarded" ] && [ "$result" != "accepted" ]; then
      echo "FAIL     $case: $result"
      failed=$((failed + 1))
    elif ! grep -q "power-up ${values[$index]} " "$log"; then
      echo "FAIL     $case: power-up value not ${values[$index]}"
      failed=$((failed + 1))
    elif [[ " $limit_counts " == *" $edges "* ]]; then
      echo "limit    $case: $result"
    elif [ "$result" = "discarded" ]; then
      echo "pass     $case: discarded"
      checked=$((checked + 1))
    else
      echo "FAIL     $case: accepted"
      failed=$((failed + 1))
    fi
  done
done

echo "$checked runs discard the frame, $failed fail"
if [ "$failed" -eq 0 ]; then
  echo "PROBE PASS spi reset release"
  exit 0
fi
echo "PROBE FAIL spi reset release"
exit 1
