#!/bin/bash
# usage: checks/accumulators.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL accumulators: no RTL folder ${1:-rtl}"; exit 1; }
work=${CHECKS_WORK:-$root/build/checks}/accumulators
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
sources=("$rtl_dir/ske_pkg.sv" "$rtl_dir/ske_clock_gate.sv" "$rtl_dir/ske_hypothesis.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "FAIL accumulators: no $(basename "$file") in $rtl_dir"; exit 1; }
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL accumulators: no cell model $stdcell/$model"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  echo "$root/checks/accumulators_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-600}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=accumulators_tb \
  SIM_LOG="$work/sim.log"
status=$?

# VERDICT
pattern='^accumulators_tb: [0-9]+ seeds from [0-9]+, [0-9]+ edges, a [0-9]+ of [0-9]+ and b [0-9]+ of [0-9]+ large terms '
pattern+='wrapped from the middle, high gates a [0-9]+ and b [0-9]+ of [0-9]+ edges, [0-9]+ mismatches$'
summary=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL accumulators: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r seeds first_seed edges wraps_a large_a wraps_b large_b high_a high_b _ mismatches \
  < <(echo "$summary" | sed -E 's/^accumulators_tb//; s/[^0-9]+/ /g')
figure="$mismatches mismatches in $edges edges ($seeds seeds from $first_seed), large terms wrapped from the middle"
figure+=" a $wraps_a of $large_a and b $wraps_b of $large_b, high gates a $high_a and b $high_b of $edges edges"
if [ "$status" -ne 0 ] || [ "$edges" -eq 0 ] || [ "$wraps_a" -eq 0 ] || [ "$wraps_b" -eq 0 ] || [ "$mismatches" -ne 0 ]; then
  echo "FAIL accumulators: $figure (simulator exit $status)"
  grep -m 3 '^accumulators_tb: mismatch' "$work/sim.log"
  exit 1
fi
echo "PASS accumulators: $figure"
