#!/usr/bin/env bash
# Runs each CI step, prints its verdict, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

for name in $CI_STEPS; do
  step "$name" make "$name"
done

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
