#!/usr/bin/env bash
# Runs every CI check in turn and prints one closing count.
set -u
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
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# UNIT CHECKS
step pytest python3 -m pytest -q tests refmodel/tests

# ENGINE AGAINST THE REFERENCE MODEL
step engine-storage make -C tb/engine VARIANT=storage test
step engine-wan make -C tb/engine VARIANT=wan test

# LINT
step lint-storage make lint VARIANT=storage
step lint-wan make lint VARIANT=wan

# SYNTHESIS AND PACKING
step pack-storage make pack VARIANT=storage
step pack-wan make pack VARIANT=wan

for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
