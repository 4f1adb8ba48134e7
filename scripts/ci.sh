#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and ends with a count.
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
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
  fi
}

# a sign-off run that ends SIGNOFF FAIL or ERROR exits non-zero; PARTIAL and OPEN exit 0
signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" --only "$checks" -j 4 --out "$out"
}

# an early run gets a folder of its own, so that it leaves a whole run's reports alone
signoff_early() {
  local config=$1 database=$2 out=$3
  signoff run "$config" --early "$database" -j 4 --out "$out"
}

# FUNCTION
step top-function signoff_only signoff/mcx_top.toml lock,design,bench,mutants,coverage build/ci/signoff-top
step partition-function signoff_only signoff/mcx_partition.toml lock,design,bench,mutants,coverage build/ci/signoff-partition
step unit-tests make unit-tests

# PARTITION FLOW THROUGH PLACEMENT AND HOLD REPAIR
step partition-flow make ci-partition THREADS=4
step partition-equivalence make equivalence THREADS=4
step partition-early signoff_early signoff/mcx_partition.toml build/partition/9_place.def build/ci/early-partition

# TOP FLOW THROUGH PLACEMENT, ON THE PARTITION'S VIEWS
step partition-views make views THREADS=4
step top-flow make ci-top THREADS=4
step top-early signoff_early signoff/mcx_top.toml build/top/4_place.def build/ci/early-top

echo
echo "ci: ${passed} passed, ${failed} failed${failures[*]:+ (${failures[*]})}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
