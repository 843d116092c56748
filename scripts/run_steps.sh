#!/usr/bin/env bash
# Runs each make target given, prints its verdict, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
label=$1
shift
mkdir -p "build/$label"

passed=0
failed=0

for name in "$@"; do
  log=build/$label/$name.log
  start=$SECONDS
  if make "$name" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

echo "$label: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
