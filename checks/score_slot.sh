#!/bin/bash
# usage: checks/score_slot.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL score_slot: no RTL folder ${1:-rtl}"; exit 1; }
work=${CHECKS_WORK:-$root/build/checks}/score_slot
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
sources=()
for name in ske_pkg ske_clock_gate ske_hypothesis ske_magnitude ske_tile_front ske_tile_report ske_tile; do
  [ -f "$rtl_dir/$name.sv" ] || { echo "FAIL score_slot: no $name.sv in $rtl_dir"; exit 1; }
  sources+=("$rtl_dir/$name.sv")
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL score_slot: no cell model $stdcell/$model"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  echo "$root/checks/score_slot_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-600}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=score_slot_tb \
  SIM_LOG="$work/sim.log"
status=$?

# VERDICT
pattern='^score_slot_tb: [0-9]+ tiles of tile_id 0 to 7 and 2 to 5 hypotheses, [0-9]+ passes, [0-9]+ scores, '
pattern+='[0-9]+ changed from the previous pass, [0-9]+ at the limit, [0-9]+ disabled, [0-9]+ slots, '
pattern+='first score of tile 0 after [0-9]+ [0-9]+ [0-9]+ [0-9]+ cycles, [0-9]+ start errors, [0-9]+ index errors, [0-9]+ mismatches$'
summary=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL score_slot: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r tiles _ _ _ _ passes scores changed at_limit disabled slots _ delay_2 delay_3 delay_4 delay_5 start_errors index_errors \
  mismatches < <(echo "$summary" | sed -E 's/^score_slot_tb//; s/[^0-9]+/ /g')
figure="$mismatches mismatches, $start_errors start errors and $index_errors index errors in $scores scores and $slots slots"
figure+=" ($tiles tiles of tile_id 0 to 7 at H = 2 to 5, $passes passes back to back), $changed changed from the previous pass,"
figure+=" $at_limit at |A| or |B| of 2^33, $disabled disabled,"
figure+=" tile 0's first score $delay_2, $delay_3, $delay_4 and $delay_5 cycles after the last beat"
if [ "$status" -ne 0 ] || [ "$mismatches" -ne 0 ] || [ "$start_errors" -ne 0 ] || [ "$index_errors" -ne 0 ] \
  || [ "$scores" -eq 0 ] || [ "$slots" -ne $((tiles * passes)) ] || [ "$changed" -eq 0 ] || [ "$at_limit" -eq 0 ] \
  || [ "$disabled" -eq 0 ]; then
  echo "FAIL score_slot: $figure (simulator exit $status)"
  grep -m 3 -E '^score_slot_tb: (mismatch|start error|index error|pass [0-9]+ returned)' "$work/sim.log"
  exit 1
fi
echo "PASS score_slot: $figure"
