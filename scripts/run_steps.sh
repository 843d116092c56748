#!/usr/bin/env bash
# Runs each make target given, prints its verdict, and ends with the count of passed and failed steps.
# An argument of targets joined by '+' is one step group: its targets run side by side, each into its own log,
# and the next argument starts when all of them have ended.
set -uo pipefail
cd "$(dirname "$0")/.."
label=$1
shift
mkdir -p "build/$label"

passed=0
failed=0

for group in "$@"; do
  IFS=+ read -r -a names <<<"$group"
  declare -A pids=()
  start=$SECONDS
  for name in "${names[@]}"; do
    make "$name" >"build/$label/$name.log" 2>&1 &
    pids[$name]=$!
  done
  for name in "${names[@]}"; do
    log=build/$label/$name.log
    if wait "${pids[$name]}"; then
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    else
      failed=$((failed + 1))
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    fi
  done
  unset pids
done

echo "$label: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
