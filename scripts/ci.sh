#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a tally.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# signoff prints SIGNOFF PARTIAL for --only and --early runs; anything else fails
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" | tee "$log"
  grep -q '^SIGNOFF PARTIAL' "$log"
}

TILE_PLACED=build/spa_tile/results/asap7/spa_tile/base/3_place.odb
CLUSTER_SYNTH=build/spa_cluster/results/asap7/spa_cluster/base/1_2_yosys.v

# The design files name the RTL with the patches of eco/.
step eco_rtl make eco-rtl
step cluster_function signoff_step build/ci/cluster_function.out \
  signoff/spa_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_cluster_function
step tile_function signoff_step build/ci/tile_function.out \
  signoff/spa_tile_eco.toml --only lock,design,bench,coverage --out build/ci/signoff_tile_function
step cluster_powerup make spa_cluster-powerup
step tile_place make spa_tile-ci
step tile_floorplan_bad_input make spa_tile-check-bad
step tile_early signoff_step build/ci/tile_early.out \
  signoff/spa_tile.toml --early "$TILE_PLACED" --out build/ci/signoff_tile_early
step cluster_synth make spa_cluster-synth TILE_VIEW_STAGE=place
step cluster_early signoff_step build/ci/cluster_early.out \
  signoff/spa_cluster.toml --early "$CLUSTER_SYNTH" --out build/ci/signoff_cluster_early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
