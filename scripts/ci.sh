#!/bin/bash
# Continuous integration steps, each one counted; any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - started)) s"
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; anything else is a failure
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

step bank-function signoff_step bank-function run signoff/vue_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/vue_bank-function
step top-function signoff_step top-function run signoff/vue.toml --only lock,design,bench,coverage,mutants --out build/ci/vue-function
# Bank through global placement, its checks and its early sign-off
step bank-place make ci-bank
# The top's synthesis reads the bank's pins and size alone, so views of the
# placed bank serve it here.
step bank-views make bank-views BANK_VIEW_SOURCE=3_place BANK_VIEWS=$PWD/build/vue_bank/views_placed
step top-synth make top-synth TOP_BANK_VIEWS=build/vue_bank/views_placed
step top-early signoff_step top-early run signoff/vue.toml --early build/vue/results/asap7/vue/base/1_2_yosys.v --out build/ci/vue-early
step rtl-checks make rtl-checks
step model-self-test python3 model/vue_model.py --self-test

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
