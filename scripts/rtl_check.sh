#!/bin/bash
# One RTL check in Icarus, on rtl/ (or RTL_CHECK_RTL) or on a copy with fault patches applied
set -u
cd "$(dirname "$0")/.."

expect=""
if [ "${1:-}" = "--expect-fail" ]; then
  expect=$2
  shift 2
fi
key=$1
bench=$2
work=$3
shift 3
patches=("$@")
limit=${RTL_CHECK_TIMEOUT:-300}

# A check that cannot run fails, and so does its fault run
broken() {
  if [ -n "$expect" ]; then
    echo "FAIL ${key}_faults: could not run: $*"
  else
    echo "FAIL $key: could not run: $*"
  fi
  exit 1
}

for tool in iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || broken "$tool not found"
done
[ -f "tb/$bench.sv" ] || broken "tb/$bench.sv not found"

rm -rf "$work"
mkdir -p "$work"

# Sources, patched in a copy when fault patches are given. RTL_CHECK_RTL
# names another RTL folder, such as an ECO's patched copy.
source_rtl=${RTL_CHECK_RTL:-rtl}
[ -f "$source_rtl/vue_pkg.sv" ] || broken "$source_rtl/vue_pkg.sv not found"
rtl=$source_rtl
if [ ${#patches[@]} -gt 0 ]; then
  rtl=$work/rtl
  cp -r "$source_rtl" "$rtl"
  for fault in "${patches[@]}"; do
    [ -f "$fault" ] || broken "$fault not found"
    patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work" < "$fault" > "$work/patch.log" 2>&1 \
      || { cat "$work/patch.log"; broken "$fault does not apply to $source_rtl"; }
  done
fi
sources=("$rtl/vue_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/vue_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/fakeram_256x64.sv tests/cases/icg_model.v "tb/$bench.sv")

# Build and run
if ! iverilog -g2012 -o "$work/sim.vvp" -s "$bench" "${sources[@]}" > "$work/compile.log" 2>&1; then
  sed 's/^/  /' "$work/compile.log"
  broken "iverilog failed on tb/$bench.sv"
fi
sed 's/^/  /' "$work/compile.log"
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
sed 's/^/  /' "$work/sim.log"
[ "$status" -eq 124 ] && broken "simulation timed out after $limit s"
[ "$status" -eq 0 ] || broken "vvp exited with status $status"

# The testbench's verdict is its one line beginning with PASS or FAIL and the key
verdicts=$(grep -cE "^(PASS $key\$|FAIL $key: )" "$work/sim.log")
[ "$verdicts" -eq 1 ] || broken "$verdicts verdict lines in the simulation log"
verdict=$(grep -E "^(PASS $key\$|FAIL $key: )" "$work/sim.log")

if [ -z "$expect" ]; then
  echo "$verdict"
  [ "$verdict" = "PASS $key" ]
  exit
fi

# Fault run: the check must fail, and for the expected reason
names=$(printf '%s ' "${patches[@]##*/}")
if [ "$verdict" = "PASS $key" ]; then
  echo "FAIL ${key}_faults: passed on ${names% }"
  exit 1
fi
if ! grep -qF -- "$expect" "$work/sim.log"; then
  echo "FAIL ${key}_faults: failed on ${names% } without reporting '$expect'"
  exit 1
fi
echo "PASS ${key}_faults: ${names% } caught, $verdict"
