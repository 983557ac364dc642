#!/bin/bash
# Continuous-integration suite
set -uo pipefail
cd "$(dirname "$0")/.."

failed=0
passed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start
  start=$(date +%s)
  if "$@"; then
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
    failed=$((failed + 1))
  fi
}

# Check that the committed cases are what the model generates; the failing
# inputs of the project's own checks are written by hand and listed in
# tests/cases/handwritten.txt
cases_current() {
  rm -rf build/ci/cases
  mkdir -p build/ci/cases
  python3 model/gen_cases.py build/ci/cases > build/ci/gen_cases.log 2>&1 || return 1
  local skip=(-x handwritten.txt)
  local name
  for name in $(grep -v '^#' tests/cases/handwritten.txt); do
    [ -d "tests/cases/$name" ] || { echo "tests/cases/handwritten.txt names $name, which is not there"; return 1; }
    skip+=(-x "$name")
  done
  diff -r -q "${skip[@]}" tests/cases build/ci/cases
}

# Sign-off checks on the sources: locked limits, design, bench, coverage and mutants
signoff_sources() {
  signoff run signoff/tbu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff.tbu || return 1
  signoff run signoff/tbu_slice.toml --only lock,design -j 8 --out build/ci/signoff.tbu_slice
}

# Stepping B: the patched copy of the sources, its design and bench at both
# levels
stepping_b_sources() {
  make --no-print-directory stepping-b-src || return 1
  signoff run signoff/tbu_b.toml --only lock,design,bench -j 8 --out build/ci/signoff.tbu_b || return 1
  signoff run signoff/tbu_slice_b.toml --only lock,design -j 8 --out build/ci/signoff.tbu_slice_b
}

# The top from what CI builds itself to its pin placement: the slice's views
# from CI's placed slice, the top's black-box synthesis, then the placed-design
# check of the top against the pin table, and against the table with one pin
# moved, which must fail on that pin (flow/ci_top.mk)
top_pins() {
  make --no-print-directory ci-top-pins
}

step cases cases_current
step signoff-sources signoff_sources
step stepping-b stepping_b_sources
step bench-checks scripts/run_bench.sh
# The binning stream bench (tb/tbu_rate_tb.sv): streams whose slices write a
# line at every second entry or at every entry, held to 2.0 cycles a
# primitive, and core resets in the stream, on both revisions and on 8 and 6
# slices
step rate-bench scripts/run_rate_bench.sh
# The slice branch gate checks seen to fail: the bench on a copy of the RTL
# with the command-pending term of the gates' enable taken out must fail
# (tests/cases/slice_gate_no_pending)
step slice-gate-case scripts/check_fault_case.sh
# The slice clock gate checker seen to fail on a gate's test enable: the bench
# on a copy of the RTL with the replay gate's test enable tied to 0 must fail
# in scan_clock (tests/cases/replay_gate_no_test_enable)
step replay-gate-case scripts/check_fault_case.sh tests/cases/replay_gate_no_test_enable
# The resets in the stream seen to fail at the ports: the stream bench, with
# no check bound into the design, on a copy of the RTL with setup's stage 3
# valid bit left out of the reset must fail in stream_reset
# (tests/cases/setup_stage3_no_reset)
step setup-reset-case scripts/check_fault_case.sh tests/cases/setup_stage3_no_reset
step bench-checks-b make --no-print-directory bench-b
step unit-apb make --no-print-directory unit-apb
step flow make --no-print-directory ci-flow
step equivalence make --no-print-directory ci-equivalence
step early make --no-print-directory ci-early
step top-pins top_pins

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
