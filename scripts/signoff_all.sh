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

# The verdicts and the checks that read only the final databases run side
# by side once the builds are done: 2 cores for each of the tile's verdicts
# (as routed, and after its functional ECO), 8 for the top's and 3 for the
# checks. The IR maps read the verdicts' own IR runs, so
# they come last.
step spa_tile_build make spa_tile-functional_eco
step spa_cluster_build make spa_cluster-eco

status=build/signoff_all/status
rm -rf "$status"
mkdir -p "$status"

# A step in the background leaves its outcome in a file of its own.
background() {
  local name="$1"
  shift
  if step "$name" "$@"; then
    touch "$status/$name.passed"
  else
    touch "$status/$name.failed"
  fi
}

background spa_tile_signoff verdict build/signoff_all/spa_tile.out \
  signoff/spa_tile.toml -j 2 --out build/signoff/spa_tile &
background spa_tile_eco_signoff verdict build/signoff_all/spa_tile_eco.out \
  signoff/spa_tile_eco.toml -j 2 --out build/signoff/spa_tile_eco &
background spa_cluster_signoff verdict build/signoff_all/spa_cluster.out \
  signoff/spa_cluster.toml -j 8 --out build/signoff/spa_cluster &

late=()
(
  for check in "$@"; do
    case "$check" in
      *-ir-maps) ;;
      *) background "$check" make "$check" ;;
    esac
  done
) &
for check in "$@"; do
  case "$check" in
    *-ir-maps) late+=("$check") ;;
  esac
done
wait

for outcome in "$status"/*; do
  [ -e "$outcome" ] || continue
  name=$(basename "$outcome")
  case "$name" in
    *.passed) passed=$((passed + 1)) ;;
    *.failed) failed=$((failed + 1)); failures+=("${name%.failed}") ;;
  esac
done
for check in "${late[@]}"; do
  step "$check" make "$check"
done

grep -h '^SIGNOFF' build/signoff_all/spa_tile.out build/signoff_all/spa_tile_eco.out \
  build/signoff_all/spa_cluster.out 2>/dev/null
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
