#!/bin/bash
# Build and run the top's APB unit bench in Verilator on one copy of the RTL
#
# Usage: scripts/run_unit_apb.sh RTL_FOLDER STEPPING
#   scripts/run_unit_apb.sh rtl A                             the base, ID 0x7B1A0001
#   scripts/run_unit_apb.sh build/stepping_b/src/rtl B        stepping B, ID 0x7B1A0002
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_FOLDER STEPPING"
  exit 2
fi
rtl=$1
stepping=$2

sources=("$rtl/common/sync_2ff.sv" "$rtl/top/rst_ctl.sv" "$rtl/top/rev_ties.sv" "$rtl/top/apb_regs.sv"
         "$rtl/top/cmd_ctl.sv" tb/cells/TIEHIx1_ASAP7_75t_R.sv tb/cells/TIELOx1_ASAP7_75t_R.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "missing RTL file: $file"; exit 1; }
done

build=build/unit/top_apb_$stepping
rm -rf "$build"
mkdir -p "$build"
echo "building top_apb_tb on $rtl in $build"
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module top_apb_tb \
  -Mdir "$build/obj" -o top_apb_tb "${sources[@]}" tb/unit/top_apb_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Pass only on the bench's own pass line and a clean exit
echo "running with +stepping=$stepping"
status=0
"$build/obj/top_apb_tb" +stepping="$stepping" > "$build/run.log" 2>&1 || status=$?
grep -E "^top_apb_tb: |%Error" "$build/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^top_apb_tb: 1 passed, 0 failed" "$build/run.log"; then
  echo "top_apb_tb on $rtl, stepping $stepping: FAIL (exit $status)"
  exit 1
fi
echo "top_apb_tb on $rtl, stepping $stepping: PASS"
