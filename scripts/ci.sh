#!/bin/bash
# Continuous integration steps, each one counted; any failure fails the run
set -u
cd "$(dirname "$0")/.."

# Steps run in lanes side by side, on about eight cores together. Each step
# writes its output to build/ci/STEP.log and its verdict and time to
# build/ci/STEP.result. A step that has no result at the end did not run, and
# counts as failed.
steps=(bank-function top-function eco-copy eco-function bank-floorplan bank-place ci-bank bank-views top-synth
  top-early eco-synth rtl-checks model-self-test)
mkdir -p build/ci
for name in "${steps[@]}"; do
  rm -f "build/ci/$name.log" "build/ci/$name.result"
done

step() {
  local step_log=build/ci/$1.log
  local name=$1
  shift
  local started
  started=$(date +%s)
  echo "=== $name: started: $*"
  if "$@" > "$step_log" 2>&1; then
    echo "passed $(($(date +%s) - started))" > "build/ci/$name.result"
  else
    echo "FAILED $(($(date +%s) - started))" > "build/ci/$name.result"
  fi
  echo "=== $name: $(cat "build/ci/$name.result") s"
}

passed() {
  grep -q '^passed ' "build/ci/$1.result" 2> /dev/null
}

# signoff exits 0 on PASS, OPEN and PARTIAL; anything else is a failure.
# It runs inside step, so its verdict is the last line of that step's log.
signoff_step() {
  signoff "$@"
  local status=$?
  tail -1 "$step_log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

started=$(date +%s)

# Function at both levels
# The top's mutants take the longest, so the top gets three cores and the bank two.
step bank-function signoff_step run signoff/vue_bank.toml -j 2 \
  --only lock,design,bench,coverage,mutants --out build/ci/vue_bank-function &
step top-function signoff_step run signoff/vue.toml -j 3 \
  --only lock,design,bench,coverage,mutants --out build/ci/vue-function &

# Function of the counters ECO (release 1.3), on the patched copy of the RTL
# and bench
(
  step eco-copy make eco-counters-copy
  passed eco-copy &&
    step eco-function signoff_step run signoff/vue_counters.toml -j 3 \
      --only lock,design,bench,coverage,mutants --out build/ci/vue_counters-function
) &

# Bank flow and the top's synthesis
# Two make runs that check the bank's stage hashes at the same time clash on
# the hash files and can redo a stage. So the floorplan is built first, and
# after it only the placement lane checks stages. The views are made by
# bank-views-run, which checks none.
(
  step bank-floorplan make bank-floorplan NUM_CORES=3
  passed bank-floorplan || exit

  # Bank through placement, its checks and its early sign-off
  (
    step bank-place make bank-place NUM_CORES=3
    passed bank-place &&
      step ci-bank make -j 3 --output-sync=target ci-bank NUM_CORES=2
  ) &

  # The top's synthesis reads the bank's pins and size alone, so views of the
  # bank's floorplan serve it while the bank is placed. Its netlist is the
  # same as from views of the placed bank.
  step bank-views make bank-views-run BANK_VIEW_SOURCE=2_floorplan BANK_VIEWS=$PWD/build/vue_bank/views_floorplan NUM_CORES=1
  passed bank-views &&
    step top-synth make top-synth TOP_BANK_VIEWS=build/vue_bank/views_floorplan NUM_CORES=1
  passed top-synth &&
    step top-early signoff_step run signoff/vue.toml -j 2 --early build/vue/results/asap7/vue/base/1_2_yosys.v \
      -D bank_views=build/vue_bank/views_floorplan --out build/ci/vue-early

  # The patched copy's synthesis by the same script, and the cells it adds
  passed top-synth &&
    step eco-synth make eco-counters-size TOP_BANK_VIEWS=build/vue_bank/views_floorplan NUM_CORES=1
  wait
) &

# Own checks
(
  step rtl-checks make rtl-checks
  step model-self-test python3 model/vue_model.py --self-test
) &

wait

# Logs and summary
echo
for name in "${steps[@]}"; do
  echo "===== $name: build/ci/$name.log"
  cat "build/ci/$name.log" 2> /dev/null || echo "(did not run)"
done

passed_count=0
failed_count=0
echo
printf '%-16s %-8s %s\n' step verdict seconds
for name in "${steps[@]}"; do
  verdict=FAILED
  seconds="(did not run)"
  [ -f "build/ci/$name.result" ] && read -r verdict seconds < "build/ci/$name.result"
  if [ "$verdict" = passed ]; then
    passed_count=$((passed_count + 1))
  else
    failed_count=$((failed_count + 1))
  fi
  printf '%-16s %-8s %s\n' "$name" "$verdict" "$seconds"
done
echo "ci: $(($(date +%s) - started)) s in all"
echo "ci: $passed_count passed, $failed_count failed"
[ "$failed_count" -eq 0 ]
