#!/bin/bash
# Failing cases of the clock gate checks: the bench must fail on the RTL with
# one enable term of the slice branch gates taken out
# (tests/cases/slice_gate_no_pending), and with the test enable of a slice's
# replay gate tied to 0 (tests/cases/replay_gate_no_test_enable)
#
# Usage: scripts/check_slice_gate_case.sh [CASE [TEST ...]]
# CASE is a folder of tests/cases with the patch rtl.patch (default
# tests/cases/slice_gate_no_pending); TESTs are bench tests (default: those that
# the case's README names on its line "tests:"). The patch is applied to a
# copy of rtl, tb, tests and scripts in a fresh folder under
# SLICE_GATE_CASE_DIR (default: the system's temporary folder), outside the
# checkout, and scripts/run_bench.sh runs there with BENCH_JOBS threads
# (default 4). The check passes when the bench builds, every test ends with a
# result, and at least one ends with BENCH FAIL; it fails when the patch does
# not apply, the bench does not build, a test ends without a result, or every
# test passes.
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

base=${SLICE_GATE_CASE_DIR:-${TMPDIR:-/tmp}}
mkdir -p "$base" || fail "cannot make $base"
work=$(mktemp -d "$base/slice_gate_case.XXXXXX") || fail "cannot make a folder under $base"
echo "copy of the sources in $work"
cp -r rtl tb tests scripts "$work/" || fail "cannot copy the sources to $work"
patch -p1 -d "$work" --dry-run < "$case_dir/rtl.patch" > "$work/patch.log" 2>&1 \
  || { cat "$work/patch.log"; fail "$case_dir/rtl.patch does not apply to the sources"; }
patch -s -p1 -d "$work" < "$case_dir/rtl.patch" || fail "$case_dir/rtl.patch did not apply"

echo "running ${tests[*]} on the patched copy"
(cd "$work" && BENCH_JOBS=${BENCH_JOBS:-4} scripts/run_bench.sh "${tests[@]}") > "$work/run_bench.log" 2>&1
cat "$work/run_bench.log"
grep -q '^built in' "$work/run_bench.log" || fail "the bench did not build on the patched copy"

failing=0
for test in "${tests[@]}"; do
  log=$work/build/bench/$test.log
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
echo "$failing of ${#tests[@]} tests fail on the patched copy, as they must (logs in $work/build/bench)"
echo "CASE $(basename "$case_dir") PASS"
