#!/bin/bash
# usage: checks/scan_shift.sh NETLIST [NETLIST ...]
# The first netlist holds the design's top, ske_tile (8 chains) or corvus_ske
# (9 chains). The top needs the tile's netlist after it.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 1 ] || { echo "FAIL scan_shift: no netlist given"; exit 1; }
netlists=()
for path in "$@"; do
  netlists+=("$(realpath -e "$path" 2>/dev/null)") || { echo "FAIL scan_shift: no netlist $path"; exit 1; }
done
work=${CHECKS_WORK:-$root/build/checks}/scan_shift
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/sim.log"

# CHAINS
python3 "$root/checks/scan_chains.py" "$work/chains.txt" "${netlists[@]}" > "$work/chains.log" 2>&1
if [ $? -ne 0 ]; then
  grep -q '^FAIL ' "$work/chains.log" || echo "FAIL scan_shift: the chain trace stopped (log $work/chains.log)"
  cat "$work/chains.log"
  exit 1
fi
top=$(sed -n 's/^\([A-Za-z_0-9]*\): chain .*/\1/p' "$work/chains.log")
case "$top" in
  ske_tile)   defines="" ; expected=8 ;;
  corvus_ske) defines="SCAN_TOP" ; expected=9 ;;
  *) echo "FAIL scan_shift: the first netlist holds $top, neither ske_tile nor corvus_ske"; exit 1 ;;
esac
chains=$(wc -l < "$work/chains.txt")
[ "$chains" -eq "$expected" ] || { echo "FAIL scan_shift: $top has $chains chains, not $expected"; exit 1; }

# SIMULATION
python3 "$root/checks/cell_models.py" "$work/models" || { echo "FAIL scan_shift: no cell models"; exit 1; }
{
  cat "$work/models/cells.f"
  printf '%s\n' "${netlists[@]}"
  echo "$root/checks/scan_shift_tb.sv"
} > "$work/files.f"
timeout "${CHECKS_TIMEOUT:-1800}" make -s -C "$root" -f tools/sim.mk gate-sim SIM_FILES="$work/files.f" SIM_TOP=scan_shift_tb \
  SIM_LOG="$work/sim.log" SIM_DEFINES="$defines" SIM_ARGS="+chains=$work/chains.txt"
status=$?

# VERDICT
results=$(grep -E '^scan_shift_tb: chain [0-9]+ length [0-9]+ compared [0-9]+ mismatched [0-9]+ unknown [0-9]+$' "$work/sim.log" 2>/dev/null)
reported=$(printf '%s' "$results" | grep -c .)
bad=$(printf '%s\n' "$results" | awk '$7 == 0 || $9 != 0 || $11 != 0' | grep -c .)
flops=$(awk '{ total += $2 } END { print total + 0 }' "$work/chains.txt")
figure="$chains chains of $top, $flops flops ($(awk '{ printf "%s%d", (NR > 1 ? " " : ""), $2 }' "$work/chains.txt"))"
if [ "$status" -ne 0 ] || [ "$reported" -ne "$chains" ] || [ "$bad" -ne 0 ]; then
  echo "FAIL scan_shift: $figure, $bad of $chains chains wrong, $reported reported (simulator exit $status, log $work/sim.log)"
  printf '%s\n' "$results" | awk '$7 == 0 || $9 != 0 || $11 != 0' | head -3
  [ "$reported" -eq "$chains" ] || tail -5 "$work/sim.log"
  exit 1
fi
echo "PASS scan_shift: $figure, each shifted through and compared"
