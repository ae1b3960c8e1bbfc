#!/usr/bin/env bash
# The landing checks: each step is run, counted and reported; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Function at both levels, side by side
signoff run signoff/tdr_top.toml --only lock,design,bench --out "$out/top_function" -j 3 > "$out/top_function.log" 2>&1 &
top_pid=$!
step tile_function signoff run signoff/tdr_tile.toml --only lock,design,bench --out "$out/tile_function" -j 3
if wait "$top_pid"; then
  passed=$((passed + 1)); echo "PASS  top_function"
else
  failed=$((failed + 1)); failures+=(top_function)
  echo "FAIL  top_function, last lines:"; tail -n 25 "$out/top_function.log" | sed 's/^/    /'
fi

# Tile layout through global placement, its checks, equivalence and early sign-off
step tile_place make tile-ci

# Top synthesis and its constraints on that netlist
step top_early make top-ci

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
