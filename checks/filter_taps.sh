#!/bin/bash
# usage: checks/filter_taps.sh [RTL_DIR] [FIRST_SUMMED_SAMPLE]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL filter_taps: no RTL folder ${1:-rtl}"; exit 1; }
sum_from=${2:-0}
[[ "$sum_from" =~ ^[0-9]+$ ]] || { echo "FAIL filter_taps: first summed sample $sum_from is not a count"; exit 1; }
work=${CHECKS_WORK:-$root/build/checks}/filter_taps
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
sources=()
for name in ske_pkg ske_clock_gate ske_hypothesis ske_magnitude ske_tile_front ske_tile_report ske_tile; do
  [ -f "$rtl_dir/$name.sv" ] || { echo "FAIL filter_taps: no $name.sv in $rtl_dir"; exit 1; }
  sources+=("$rtl_dir/$name.sv")
done
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL filter_taps: no cell model $stdcell/$model"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  echo "$root/checks/filter_taps_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-600}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=filter_taps_tb \
  SIM_LOG="$work/sim.log" SIM_ARGS="+sum_from=$sum_from"
status=$?

# VERDICT
pattern='^filter_taps_tb: [0-9]+ windows, [0-9]+ samples, Booth digits [0-9]+ of [0-9]+, saturated [0-9]+ high and [0-9]+ low, '
pattern+='Qf [0-9]+ compared, sums [0-9]+ compared, disabled [0-9]+ held, [0-9]+ mismatches$'
summary=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL filter_taps: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r windows samples digits bins high low qf_compared sums_compared held mismatches \
  < <(echo "$summary" | sed -E 's/^filter_taps_tb//; s/[^0-9]+/ /g')
if ! grep -qx "filter_taps_tb: sums from sample $sum_from" "$work/sim.log"; then
  echo "FAIL filter_taps: the simulation did not sum from sample $sum_from (log $work/sim.log)"
  exit 1
fi
figure="$mismatches mismatches in $qf_compared Qf and $sums_compared sums of A and B from sample $sum_from ($windows windows, $samples samples),"
figure+=" Booth digits $digits of $bins, saturated $high high and $low low, $held disabled sums held"
if [ "$status" -ne 0 ] || [ "$mismatches" -ne 0 ] || [ "$digits" -ne "$bins" ] || [ "$high" -eq 0 ] || [ "$low" -eq 0 ] \
  || [ "$qf_compared" -eq 0 ] || [ "$sums_compared" -eq 0 ] || [ "$held" -eq 0 ]; then
  echo "FAIL filter_taps: $figure (simulator exit $status)"
  grep -m 3 -E '^filter_taps_tb: (Qf|sum) mismatch|^filter_taps_tb: disabled|did not end' "$work/sim.log"
  exit 1
fi
echo "PASS filter_taps: $figure"
