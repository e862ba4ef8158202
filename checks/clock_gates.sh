#!/bin/bash
# usage: checks/clock_gates.sh [RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -e "${1:-$root/rtl}" 2>/dev/null) || { echo "FAIL clock_gates: no RTL folder ${1:-rtl}"; exit 1; }
work=${CHECKS_WORK:-$root/build/checks}/clock_gates
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# FILE LIST
# The stream driver and ring master are the testbench's own, read as they are.
sources=("$rtl_dir"/*.sv)
if [ ! -f "${sources[0]}" ] || [ ! -f "$rtl_dir/corvus_ske.sv" ]; then
  echo "FAIL clock_gates: no corvus_ske.sv in $rtl_dir"
  exit 1
fi
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL clock_gates: no cell model $stdcell/$model"; exit 1; }
done
bench=("$root/tb/ske_tb_pkg.sv" "$root/tb/ske_stream_driver.sv" "$root/tb/ske_ring_master.sv")
for file in "${bench[@]}"; do
  [ -f "$file" ] || { echo "FAIL clock_gates: no testbench file $file"; exit 1; }
done
{
  printf '%s\n' "${sources[@]}"
  echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$root/checks/asap7_icg_l.v"
  printf '%s\n' "${bench[@]}"
  echo "$root/checks/clock_gates_tb.sv"
} > "$work/files.f"

# RUN
rm -f "$work/sim.log"
timeout "${CHECKS_TIMEOUT:-600}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/files.f" SIM_TOP=clock_gates_tb \
  SIM_LOG="$work/sim.log"
status=$?

# VERDICT
pattern='^clock_gates_tb: reset [0-9]+ of [0-9]+ gates open, drain [0-9]+ of [0-9]+ gates long \(at most [0-9]+ edges\), '
pattern+='idle [0-9]+ of [0-9]+ gates open, window [0-9]+ of [0-9]+ disabled and [0-9]+ of [0-9]+ enabled hypothesis gates open, '
pattern+='magnitude [0-9]+ of [0-9]+ gates open, [0-9]+ faults$'
summary=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL clock_gates: the simulation ended without a summary (exit $status, log $work/sim.log)"
  tail -5 "$work/sim.log" 2>/dev/null
  exit 1
fi
read -r reset_open gates drain_long _ drain_most idle_open _ disabled_open disabled enabled_open enabled \
  magnitude_open magnitudes faults < <(echo "$summary" | sed -E 's/^clock_gates_tb//; s/[^0-9]+/ /g')
figure="$reset_open of $gates gates open in reset and $idle_open while idle, $disabled_open of $disabled disabled"
figure+=" and $enabled_open of $enabled enabled hypothesis gates open in a window, at most $drain_most edges after the release"

# GROUP GATES
# Every group must be named with at least one gate, and every gate of it
# within its bounds.
groups=(bank input report generator spine score track pass result divider high)
pattern='^clock_gates_tb: [a-z]+ [0-9]+ of [0-9]+(, [a-z]+ [0-9]+ of [0-9]+)* gates in bounds \([a-z, ]*not judged in reset\)$'
group_summary=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$group_summary" ]; then
  echo "FAIL clock_gates: $figure, and the simulation ended without the group summary (log $work/sim.log)"
  exit 1
fi
group_figure=""
groups_bad=0
for group in "${groups[@]}"; do
  counts=$(echo "$group_summary" | grep -oE "[:,] $group [0-9]+ of [0-9]+" | sed -E 's/[^0-9]+/ /g')
  read -r good total <<< "$counts"
  if [ -z "${total:-}" ]; then
    group_figure+="${group_figure:+, }no $group gates"
    groups_bad=1
    continue
  fi
  group_figure+="${group_figure:+, }$group $good of $total"
  if [ "$total" -eq 0 ] || [ "$good" -ne "$total" ]; then
    groups_bad=1
  fi
done
unjudged=$(echo "$group_summary" | sed -E 's/.*\((.*) not judged in reset\)$/\1/')

# HIGH BIT SAVING
# The high gates of each sum must pass fewer window edges than their
# hypothesis gates.
pattern='^clock_gates_tb: high a [0-9]+ and high b [0-9]+ of [0-9]+ hypothesis edges in the window, '
pattern+='ratio [0-9.]+ \([0-9.]+% saved\)$'
saving=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$saving" ]; then
  echo "FAIL clock_gates: $figure, $group_figure gates in bounds, and the simulation ended without the high gates' saving (log $work/sim.log)"
  exit 1
fi
read -r high_a high_b hypothesis_edges <<< "$(echo "$saving" | sed -E 's/, ratio.*//; s/[^0-9]+/ /g')"
ratio=$(echo "$saving" | sed -E 's/.*ratio ([0-9.]+) \(([0-9.]+%) saved\)$/\1 (\2 saved)/')
saving_figure="high a $high_a and high b $high_b of $hypothesis_edges hypothesis edges in the window, ratio $ratio"
saving_bad=0
if [ "$hypothesis_edges" -eq 0 ] || [ "$high_a" -ge "$hypothesis_edges" ] || [ "$high_b" -ge "$hypothesis_edges" ]; then
  saving_bad=1
fi

# HIGH GATE REFERENCE
# Every high gate must pass exactly the edges of the testbench's reference
# in every phase, the high bits must never move while the reference holds
# the gate shut, and the reference must see no unknown term or sum.
pattern='^clock_gates_tb: high [0-9]+ of [0-9]+ gates at their reference in every phase, reference a [0-9]+ and b [0-9]+ edges '
pattern+='in the window, high bits moved on a [0-9]+ and b [0-9]+, [0-9]+ moves with the gate shut, [0-9]+ unknown$'
reference=$(grep -E "$pattern" "$work/sim.log" 2>/dev/null | tail -1)
if [ -z "$reference" ]; then
  echo "FAIL clock_gates: $figure, $group_figure gates in bounds, $saving_figure, and the simulation ended without the high gates' reference (log $work/sim.log)"
  exit 1
fi
read -r high_exact high_gates reference_a reference_b moved_a moved_b moves_shut reference_unknown \
  < <(echo "$reference" | sed -E 's/^clock_gates_tb//; s/[^0-9]+/ /g')
reference_figure="high $high_exact of $high_gates gates at their reference (a $reference_a and b $reference_b window edges,"
reference_figure+=" high bits moved on a $moved_a and b $moved_b), $moves_shut moves with the gate shut, $reference_unknown unknown"
reference_bad=0
if [ "$high_gates" -eq 0 ] || [ "$high_exact" -ne "$high_gates" ] || [ "$moves_shut" -ne 0 ] || [ "$reference_unknown" -ne 0 ] \
   || [ "$reference_a" -eq 0 ] || [ "$reference_b" -eq 0 ]; then
  reference_bad=1
fi

if [ "$status" -ne 0 ] || [ "$gates" -eq 0 ] || [ "$disabled" -eq 0 ] || [ "$enabled" -eq 0 ] \
   || [ "$reset_open" -ne "$gates" ] || [ "$drain_long" -ne 0 ] || [ "$idle_open" -ne 0 ] \
   || [ "$disabled_open" -ne 0 ] || [ "$enabled_open" -ne "$enabled" ] \
   || [ "$magnitude_open" -ne "$magnitudes" ] || [ "$faults" -ne 0 ] || [ "$groups_bad" -ne 0 ] || [ "$saving_bad" -ne 0 ] \
   || [ "$reference_bad" -ne 0 ]; then
  echo "FAIL clock_gates: $figure, $drain_long gates open past the drain, $magnitude_open of $magnitudes magnitude gates open after the window, $faults faults (simulator exit $status); $group_figure gates in bounds; $saving_figure; $reference_figure"
  grep -m 3 -E '^clock_gates_tb: (in|fault),? ' "$work/sim.log"
  exit 1
fi
echo "PASS clock_gates: $figure; $group_figure gates in bounds ($unjudged not judged in reset); $saving_figure; $reference_figure"
