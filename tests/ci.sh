#!/usr/bin/env bash
# Runs every CI step, counts them and prints one closing line.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failed_steps=""

step() {
  name=$1
  shift
  echo "=== $name"
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Sign-off verdicts count only as SIGNOFF PASS, OPEN or PARTIAL with exit 0.
signoff_step() {
  log=$1
  shift
  signoff run "$@" > "$log.full" 2>&1
  status=$?
  cat "$log.full"
  [ $status -eq 0 ] && tail -n 1 "$log.full" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# UNIT TESTS AND MODEL
step unit_tile sh tests/unit/run.sh
step unit_top sh tests/unit/run_top.sh
step fourstate sh tests/fourstate/run.sh
step model python3 -m pytest -q tests/test_model.py
step vectors make vectors-check

# FUNCTION
step function_top signoff_step "$out/function_top" signoff/lim_top.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/ci_function_top
step function_tile signoff_step "$out/function_tile" signoff/lim_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_tile

# VIEWS AND FLOW
step phy_views make phy-check
step drc_cases make drc-full-cases
step tile_place make tile-place
step tile_gate make tile-gate
step tile_floorplan_check make tile-check
step tile_scan make tile-scan-placed
step tile_early signoff_step "$out/tile_early" signoff/lim_tile.toml --early build/lim_tile/results/asap7/lim_tile/base/3_place.odb --out build/signoff/ci_early_tile
step top_synth make top-synth TILE_VIEW_STAGE=3_place
step top_early signoff_step "$out/top_early" signoff/lim_top.toml --early build/lim_top/results/asap7/lim_top/base/1_2_yosys.v --out build/signoff/ci_early_top

echo "failed steps:${failed_steps:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
