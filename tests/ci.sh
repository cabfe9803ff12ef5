#!/bin/bash
# runs every CI step, keeps going after a failure, and ends with a count of passed and failed steps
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
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

step reference_model python3 -m unittest discover -s model -p 'test_*.py'
step function signoff run signoff/derrick_mhx.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j 8
step flow_place make flow-place
step flow_check make flow-check
step pin_order make check-pin-order DB=build/flow/results/asap7/derrick_mhx/base/3_place.odb
step early signoff run signoff/derrick_mhx.toml --early build/flow/results/asap7/derrick_mhx/base/3_place.odb -j 8

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
