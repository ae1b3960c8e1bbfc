#!/usr/bin/env bash
# The landing checks: each step is run, counted and reported; any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Counts one finished check and prints its verdict; a failure shows the end of its log
tally() {
  local name=$1
  local status=$2
  local label=$3
  local log="$out/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $label"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $label, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  tally "$name" $? "$name ($((SECONDS - start)) s)"
}

# Function at both levels, in the background beside the layout steps
background() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1 &
  pids+=("$!")
  names+=("$name")
}

pids=()
names=()
background top_function signoff run signoff/tdr_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function" -j 3
background tile_function signoff run signoff/tdr_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function" -j 3

# Tile layout through global placement, its checks, equivalence and early sign-off
step tile_place make tile-ci

# Top synthesis and its constraints on that netlist
step top_early make top-ci

# No control output unknown after each reset, in four states
step reset_xcheck make xcheck

# Tile bench: spare monitors, framing check, ring port and FLUSH_COUNT around flush and reset, and
# its FLUSH_COUNT runs on RTL that must fail them
step tile_bench make sim-tile
step tile_bench_bad make sim-tile-bad

# Collect the background checks
for index in "${!pids[@]}"; do
  name=${names[$index]}
  wait "${pids[$index]}"
  tally "$name" $? "$name"
  grep -E "^(PASS|FAIL|OPEN) " "$out/$name.log" | sed 's/^/    /'
done

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
