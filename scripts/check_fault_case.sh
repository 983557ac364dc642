#!/bin/bash
# Failing cases of the bench's checks: the bench must fail on a copy of the
# RTL with one fault patched in. The cases are the slice branch gates with one
# enable term taken out (tests/cases/slice_gate_no_pending), the test enable of
# a slice's replay gate tied to 0 (tests/cases/replay_gate_no_test_enable), and
# setup's stage 3 valid bit left out of the reset
# (tests/cases/setup_stage3_no_reset).
#
# Usage: scripts/check_fault_case.sh [CASE [TEST ...]]
# CASE is a folder of tests/cases with the patch rtl.patch (default
# tests/cases/slice_gate_no_pending); TESTs are bench tests (default: those that
# the case's README names on its line "tests:"). The case's README line
# "bench:" names the bench: "unit" for tb/tbu_tb.sv through scripts/run_bench.sh
# (the default), "stream" for tb/tbu_rate_tb.sv through scripts/run_rate_bench.sh
# on the base revision with 8 slices, and "stream-ports" for the same without
# the checks bound into the design (CHECKS=ports), so that the case must be
# seen at the unit's ports. The patch is applied to a copy of rtl,
# tb, tests and scripts in a fresh folder under FAULT_CASE_DIR (default: the
# system's temporary folder), outside the checkout, and the bench runs there
# with BENCH_JOBS threads (default 4). The check passes when the bench builds,
# every test ends with a result, and at least one ends with BENCH FAIL; it
# fails when the patch does not apply, the bench does not build, a test ends
# without a result, or every test passes.
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=${1:-tests/cases/slice_gate_no_pending}
shift || true
tests=("$@")

fail() {
  echo "$1"
  echo "CASE $(basename "$case_dir") FAIL"
  exit 1
}

[ -s "$case_dir/rtl.patch" ] || fail "missing $case_dir/rtl.patch"
if [ ${#tests[@]} -eq 0 ]; then
  read -r -a tests <<< "$(sed -n 's/^tests: *//p' "$case_dir/README" 2>/dev/null)"
fi
[ ${#tests[@]} -gt 0 ] || fail "no test named: give them on the command line or on a line 'tests:' of $case_dir/README"
bench=$(sed -n 's/^bench: *//p' "$case_dir/README" 2>/dev/null)
case "${bench:-unit}" in
  unit)
    run=(scripts/run_bench.sh)
    logs=build/bench
    ;;
  stream)
    run=(env STEPPING=A SLICES=8 RATE_BENCH_DIR=build/rate_bench scripts/run_rate_bench.sh)
    logs=build/rate_bench/A_8
    ;;
  stream-ports)
    run=(env STEPPING=A SLICES=8 CHECKS=ports RATE_BENCH_DIR=build/rate_bench scripts/run_rate_bench.sh)
    logs=build/rate_bench/A_8_ports
    ;;
  *) fail "$case_dir/README names the bench '$bench': not unit, stream or stream-ports" ;;
esac

base=${FAULT_CASE_DIR:-${TMPDIR:-/tmp}}
mkdir -p "$base" || fail "cannot make $base"
work=$(mktemp -d "$base/fault_case.XXXXXX") || fail "cannot make a folder under $base"
echo "copy of the sources in $work"
cp -r rtl tb tests scripts "$work/" || fail "cannot copy the sources to $work"
patch -p1 -d "$work" --dry-run < "$case_dir/rtl.patch" > "$work/patch.log" 2>&1 \
  || { cat "$work/patch.log"; fail "$case_dir/rtl.patch does not apply to the sources"; }
patch -s -p1 -d "$work" < "$case_dir/rtl.patch" || fail "$case_dir/rtl.patch did not apply"

echo "running ${tests[*]} on the patched copy (${run[*]})"
(cd "$work" && BENCH_JOBS=${BENCH_JOBS:-4} "${run[@]}" "${tests[@]}") > "$work/run_bench.log" 2>&1
cat "$work/run_bench.log"
grep -q '^built in' "$work/run_bench.log" || fail "the bench did not build on the patched copy"

failing=0
for test in "${tests[@]}"; do
  log=$work/$logs/$test.log
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
  case "$result" in
    "BENCH FAIL")
      failing=$((failing + 1))
      echo "$test: $(grep -m 1 '^ERROR' "$log")"
      ;;
    "BENCH PASS") ;;
    *) fail "$test ended without a result ($log)" ;;
  esac
done
[ "$failing" -gt 0 ] || fail "the bench passes on the patched copy: the case is not seen"
echo "$failing of ${#tests[@]} tests fail on the patched copy, as they must (logs in $work/$logs)"
echo "CASE $(basename "$case_dir") PASS"
