#!/bin/bash
# usage: checks/reset_x.sh [RTL_DIR] [CYCLES]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL reset_x: no RTL folder ${1:-rtl}"; exit 1; }
cycles=${2:-50}
work=${CHECKS_WORK:-$root/build/checks}/reset_x
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
sources=("$rtl_dir"/*.sv)
if [ ! -f "${sources[0]}" ] || [ ! -f "$rtl_dir/corvus_ske.sv" ]; then
  echo "FAIL reset_x: no corvus_ske.sv in $rtl_dir"
  exit 1
fi
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL reset_x: no cell model $stdcell/$model"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  echo "$root/checks/reset_x_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-1800}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=reset_x_tb \
  SIM_LOG="$work/sim.log" SIM_ARGS="+cycles=$cycles"
status=$?

# VERDICT
summary=$(grep -E '^reset_x_tb: core [0-9]+ of [0-9]+ samples unknown, ring [0-9]+ of [0-9]+ samples unknown' "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL reset_x: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r core_unknown core_samples ring_unknown ring_samples < <(echo "$summary" | sed -E 's/[^0-9]+/ /g')
figure="core outputs unknown at $core_unknown of $core_samples edges, ring outputs at $ring_unknown of $ring_samples"
if [ "$status" -ne 0 ] || [ "$core_samples" -eq 0 ] || [ "$ring_samples" -eq 0 ] \
   || [ "$core_unknown" -ne 0 ] || [ "$ring_unknown" -ne 0 ]; then
  echo "FAIL reset_x: $figure (simulator exit $status)"
  grep -m 3 '^reset_x_tb: at' "$work/sim.log"
  exit 1
fi
echo "PASS reset_x: $figure"
