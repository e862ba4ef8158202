#!/usr/bin/env bash
# Every check of a landing. Each step runs even when an earlier one failed,
# and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-8}

# The top runs through its final stage. Until its flow reaches one, a lower
# stage can be given, and the own checks then read its placed netlist.
TOP_STAGE=${TOP_STAGE:-final}
if [ "$TOP_STAGE" = final ]; then
  TOP_NETLIST=build/corvus_ske/final/corvus_ske.v
else
  TOP_NETLIST=build/corvus_ske/place/3_place.v
fi
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run exits 0 on PASS, on PARTIAL, and on OPEN when every item
# that failed stands on the pending list.
signoff_run() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# MODEL AND OWN SCRIPTS
step unit_tests python3 -m pytest -q tests
step coefficient_rom python3 model/coef_table.py --check
step model_sweep python3 model/sweep.py --quick
step reset_from_x checks/reset_x.sh
step clock_gates checks/clock_gates.sh
step accumulators checks/accumulators.sh
step filter_taps checks/filter_taps.sh
step score_slot checks/score_slot.sh

# RTL, BENCH, COVERAGE AND MUTANTS
step signoff_top_function signoff_run build/ci/signoff_top_function signoff/corvus_ske.toml --only lock,design,bench,coverage,mutants
step signoff_tile_function signoff_run build/ci/signoff_tile_function signoff/ske_tile.toml --only lock,design,bench,coverage,mutants

# FLOW AT FULL SIZE, TILE THEN TOP
step tile_flow make tile-final tile-abstract
step vt_stop_trial make vt-stop-trial
step top_flow make top-$TOP_STAGE
if [ "$TOP_STAGE" = final ]; then
  step flow_results python3 flow/check_results.py
  step handoff_views make handoff
  step metal_eco_unchanged make top-metal-eco-unchanged
  step release_1_6_layouts bash -c "grep -v '^#' flow/eco/release.md5 | md5sum -c -"
  step release_1_8_tile_function make eco-function
  step release_1_8_tile_spares make tile-eco-spares
  step release_1_8_tile_masks make tile-eco-masks
  step release_1_8_tile_scan_shift make tile-eco-scan-shift
  step tops_rtl_checks make tops-rtl-checks
  step block_flow make block-final
  step block_layout make block-layout
  step block_floorplan make block-floorplan-check
  step block_function make block-function
  step block_early signoff_run build/ci/signoff_block_early signoff/corvus_ske_block.toml --early build/corvus_ske_block/place/3_place.def
  step block_equivalence make block-equiv
  step block_scan_shift make block-scan-shift
  step block_spares make block-spares
  step block_vt_share python3 checks/vt_share.py build/ske_tile/metal_eco/ske_tile.v build/corvus_ske_block/final/corvus_ske.v 18.7
  step block_latency python3 checks/latency.py build/corvus_ske_block/final/corvus_ske.v build/ske_tile/metal_eco/ske_tile.v
  step block_reset_paths make block-reset-paths
  step block_pin_places make block-pin-places
  step strip_flow make strip-final
  step strip_layout make strip-layout
  step strip_floorplan make strip-check
  step strip_function make strip-function
  step strip_early signoff_run build/ci/signoff_strip_early signoff/corvus_ske_strip.toml --early build/corvus_ske_strip/place/3_place.def
  step strip_equivalence make strip-equiv
  step strip_scan_shift make strip-scan-shift
  step strip_spares make strip-spares
  step strip_vt_share python3 checks/vt_share.py build/ske_tile/metal_eco/ske_tile.v build/corvus_ske_strip/final/corvus_ske.v 18.7
  step strip_latency python3 checks/latency.py build/corvus_ske_strip/final/corvus_ske.v build/ske_tile/metal_eco/ske_tile.v
  step strip_reset_paths make strip-reset-paths
  step strip_pin_places make strip-pin-places
  step frozen_top_fails_reset_paths bash -c 'out=$(python3 checks/reset_paths.py build/corvus_ske/final/corvus_ske.v); status=$?;
    echo "$out"; [ $status -eq 1 ] && echo "$out" | grep -q "^FAIL reset_paths: [0-9]* registers take a reset"'
else
  step flow_results python3 flow/check_results.py --top-not-routed
fi
step spares make spares
step floorplan_check python3 flow/check_floorplan.py --level both
step tile_early signoff_run build/ci/signoff_tile_early signoff/ske_tile.toml --early build/ske_tile/place/ske_tile.def
step top_early signoff_run build/ci/signoff_top_early signoff/corvus_ske.toml --early build/corvus_ske/place/3_place.def

# OWN CHECKS ON THE NETLISTS
step tile_equivalence make tile-equiv
step top_equivalence make top-equiv
step vt_share python3 checks/vt_share.py build/ske_tile/final/ske_tile.v $TOP_NETLIST 18.7
step sample_latency python3 checks/latency.py $TOP_NETLIST build/ske_tile/final/ske_tile.v
step tile_scan_shift checks/scan_shift.sh build/ske_tile/final/ske_tile.v
step top_scan_shift checks/scan_shift.sh $TOP_NETLIST build/ske_tile/final/ske_tile.v

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
