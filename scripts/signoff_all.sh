#!/usr/bin/env bash
# Builds both levels to GDS, runs signoff on each and the project's own
# checks, and ends with a tally. Arguments are the make targets of the checks.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_all

step() {
  local name="$1"
  shift
  echo "signoff: step $name: $*"
  if "$@" > "build/signoff_all/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED, last lines of build/signoff_all/$name.log:"
    tail -n 15 "build/signoff_all/$name.log"
    return 1
  fi
}

# Only SIGNOFF PASS passes. OPEN is reported with its pending items.
verdict() {
  local log="$1"
  shift
  signoff run "$@" | tee "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

# The tile's verdict runs beside the top's build and verdict, since neither
# reads the other's results.
step spa_tile_build make spa_tile-eco
step spa_tile_signoff verdict build/signoff_all/spa_tile.out \
  signoff/spa_tile.toml --out build/signoff/spa_tile &
tile_signoff=$!
step spa_cluster_build make spa_cluster-final
step spa_cluster_signoff verdict build/signoff_all/spa_cluster.out \
  signoff/spa_cluster.toml --out build/signoff/spa_cluster
wait "$tile_signoff" || { failed=$((failed + 1)); failures+=("spa_tile_signoff"); }
grep -q '^SIGNOFF PASS' build/signoff_all/spa_tile.out 2>/dev/null && passed=$((passed + 1))
for check in "$@"; do
  step "$check" make "$check"
done

grep -h '^SIGNOFF' build/signoff_all/spa_tile.out build/signoff_all/spa_cluster.out 2>/dev/null
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
