#!/bin/bash
# usage: checks/reset_phase.sh [RTL_DIR] [PERIOD_PS]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL reset_phase: no RTL folder ${1:-rtl}"; exit 1; }
period=${2:-625}
case "$period" in
  625|678) ;;
  *) echo "FAIL reset_phase: no speed grade with a clk period of $period ps (625 or 678)"; exit 1 ;;
esac
work=${CHECKS_WORK:-$root/build/checks}/reset_phase/$period
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
expected_cases=20
response_cycles=8    # interface, Frames
mkdir -p "$work"

# FILE LIST
sources=("$rtl_dir"/*.sv)
if [ ! -f "${sources[0]}" ] || [ ! -f "$rtl_dir/corvus_ske.sv" ]; then
  echo "FAIL reset_phase: no corvus_ske.sv in $rtl_dir"
  exit 1
fi
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL reset_phase: no cell model $stdcell/$model"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  echo "$root/tb/ske_tb_pkg.sv"
  echo "$root/checks/reset_phase_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-300}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=reset_phase_tb \
  SIM_LOG="$work/sim.log" SIM_PLUSARGS="+clk_period_ps=$period"
status=$?

# VERDICT
summary=$(grep -E '^reset_phase_tb: [0-9]+ cases, [0-9]+ changes between edges, [0-9]+ bad answers$' "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL reset_phase: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r cases changes bad_answers < <(echo "$summary" | sed -E 's/^reset_phase_tb//; s/[^0-9]+/ /g')
if ! grep -q -E "^reset_phase_tb: clk period $period ps," "$work/sim.log"; then
  echo "FAIL reset_phase: the testbench did not run clk at $period ps (log $work/sim.log)"
  exit 1
fi
timing=$(grep -E '^reset_phase_tb: response time [0-9]+ to [0-9]+ ring cycles over [0-9]+ requests in [0-9]+ of [0-9]+ phase bins$' \
  "$work/sim.log" | tail -1)
if [ -z "$timing" ]; then
  echo "FAIL reset_phase: clk $period ps, no response time in the log (log $work/sim.log)"
  exit 1
fi
read -r fastest slowest timed covered bins < <(echo "$timing" | sed -E 's/^reset_phase_tb//; s/[^0-9]+/ /g')
figure="clk $period ps, $cases of $expected_cases cases, $changes changes between edges, $bad_answers bad answers"
figure+=", response time $fastest to $slowest ring cycles ($response_cycles due) over $timed requests in $covered of $bins phase bins"
latency=$(grep -E '^reset_phase_tb: longest response ' "$work/sim.log" | tail -1 | sed -E 's/^reset_phase_tb: //')
[ -n "$latency" ] && figure+="; $latency"
if [ "$status" -ne 0 ] || [ "$cases" -ne "$expected_cases" ] || [ "$changes" -ne 0 ] || [ "$bad_answers" -ne 0 ] \
   || [ "$timed" -eq 0 ] || [ "$fastest" -ne "$response_cycles" ] || [ "$slowest" -ne "$response_cycles" ] \
   || [ "$covered" -ne "$bins" ]; then
  echo "FAIL reset_phase: $figure (simulator exit $status)"
  grep -m 3 -E '^reset_phase_tb: at ' "$work/sim.log"
  grep -E '^reset_phase_tb: [0-9]+ ring cycles for ' "$work/sim.log"
  exit 1
fi
echo "PASS reset_phase: $figure"
