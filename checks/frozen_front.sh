#!/bin/bash
# usage: checks/frozen_front.sh [SOURCE_DIR] [FRONT]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(realpath -e "${1:-$root/build/eco/source}" 2>/dev/null) \
  || { echo "FAIL frozen_front: no patched copy ${1:-build/eco/source}"; exit 1; }
front_name=${2:-rtl/ske_tile_front.sv}
front=$(cd "$root" && realpath -e "$front_name" 2>/dev/null) || { echo "FAIL frozen_front: no front $front_name"; exit 1; }
work=${CHECKS_WORK:-$root/build/checks}/frozen_front
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$stdcell/$model" ] || { echo "FAIL frozen_front: no cell model $stdcell/$model"; exit 1; }
done

# The valid_mode run of a level's design file, which must hold that test
# alone, then its file list with the front replaced.
level_run() {
  python3 - "$source_dir" "$1" "$front" "$work/$2.f" <<'EOF'
import json, os, sys
source, name, front, listing = sys.argv[1:]
try:
    with open(os.path.join(source, name)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = design["files"] + bench["files"]
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    sys.exit(f"cannot read {name} in {source}: {error}")
runs = [entry for entry in bench.get("plusargs") or []
        if any(word.startswith("+test=") and "valid_mode" in word[6:].split(",") for word in entry.split())]
if len(runs) != 1:
    sys.exit(f"{name} has {len(runs)} runs of valid_mode, expected one")
if "+test=valid_mode" not in runs[0].split():
    sys.exit(f"valid_mode shares its run in {name}: {runs[0]}")
if "ske_tile_front.sv" not in map(os.path.basename, files):
    sys.exit(f"{name} has no ske_tile_front.sv")
with open(listing, "w") as handle:
    for path in files:
        handle.write((front if os.path.basename(path) == "ske_tile_front.sv" else os.path.join(source, path)) + "\n")
print(f"{runs[0]} +period_ns={period}")
EOF
}

verdicts=()
for level in corvus_ske:design.json ske_tile:designs/ske_tile.json; do
  name=${level%%:*}
  run=$(level_run "${level#*:}" "$name" 2>"$work/$name.err") \
    || { echo "FAIL frozen_front: $(cat "$work/$name.err")"; exit 1; }
  {
    echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$root/checks/asap7_icg_l.v"
  } >> "$work/$name.f"

  # RUN
  log=$work/$name.log
  rm -f "$log"
  timeout "${CHECKS_TIMEOUT:-600}" make -s -C "$root" -f tools/sim.mk rtl-sim SIM_FILES="$work/$name.f" SIM_TOP=corvus_ske_tb \
    SIM_LOG="$log" SIM_ARGS="$run" > /dev/null 2>&1
  status=$?

  # VERDICT
  # The run must reach the bench and then fail a check of the bench or an
  # assertion. A build error or a crash before the bench's first line
  # proves nothing.
  if ! grep -q '^BENCH clk period' "$log" 2>/dev/null; then
    echo "FAIL frozen_front: the $name run ($run) did not start (exit $status, log $log)"
    tail -5 "$log" 2>/dev/null
    exit 1
  fi
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "FAIL frozen_front: the $name run ($run) passes with $front_name"
    exit 1
  fi
  first=$(grep -m 1 -E '^BENCH FAIL [0-9.]+ ns: |^ERROR: ' "$log")
  if [ -z "$first" ]; then
    echo "FAIL frozen_front: the $name run ($run) ended without a failed check or assertion (exit $status, log $log)"
    tail -5 "$log"
    exit 1
  fi
  counts=$(grep -E '^BENCH [0-9]+ checks, [0-9]+ failed$' "$log" | tail -1 | sed -E 's/^BENCH ([0-9]+) checks, ([0-9]+) failed/\2 of \1 checks failed/')
  verdicts+=("$name ${counts:-stopped}")
done
echo "PASS frozen_front: the valid_mode run ($run) fails with $front_name ($(IFS=,; echo "${verdicts[*]}" | sed 's/,/, /g'))"
echo "$first"
