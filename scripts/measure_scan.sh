#!/bin/bash
# Scan shift through every chain of the slice netlist
#
# Usage: scripts/measure_scan.sh NETLIST CELL_MODELS CHAIN_LIMIT WORK
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=$1
cells=$2
limit=$3
work=$4
chain_count=16
report=$work/scan.rpt
mkdir -p "$work"

fail() {
  echo "$1" | tee -a "$report"
  echo "MEASURE scan ${2:-none} $limit FAIL" | tee -a "$report"
  exit 1
}

echo "Scan shift of $netlist, at most $limit flops a chain" > "$report"
[ -f "$netlist" ] || fail "no netlist: $netlist"

# Trace each chain back from its scan output
echo "tracing the chains of $netlist"
NETLIST=$netlist DESIGN=tbu_slice CHAINS=$work/chains.txt CHAIN_COUNT=$chain_count \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; fail "the trace did not run"; }
grep -E '^(chain|  off|[0-9]+ flops)' "$work/trace.log" | tee -a "$report"

# Shift a pattern through the netlist
echo "building the shift bench in $work/obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tbu_slice_scan_tb -Mdir "$work/obj" -o scan_tb -CFLAGS -O1 \
  "$cells" tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macro/fakeram_256x64.sv rtl/macro/fakeram7_64x256.sv \
  "$netlist" tb/scan/tbu_slice_scan_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "the shift bench did not build"; }
longest_traced=$(awk '$1 ~ /^[0-9]+$/ {print $2}' "$work/chains.txt" | sort -n | tail -1)
cycles=$((2 * (longest_traced > limit ? longest_traced : limit) + 100))
"$work/obj/scan_tb" +cycles=$cycles > "$work/shift.log" 2>&1 || { tail -20 "$work/shift.log"; fail "the shift bench did not run"; }

# Compare what arrived with the traced length and polarity of each chain
failed=0
longest=0
for ((chain = 0; chain < chain_count; chain++)); do
  read -r _ flops inverts _ _ _ _ fault < <(grep -E "^$chain " "$work/chains.txt")
  shifted=$(grep -E "^CHAIN $chain " "$work/shift.log")
  if [[ $shifted =~ DELAY\ ([0-9]+)\ INVERT\ ([01]) ]]; then
    delay=${BASH_REMATCH[1]}
    polarity=${BASH_REMATCH[2]}
    result="pattern arrived after $delay cycles$([ "$polarity" = 1 ] && echo ", inverted")"
  else
    delay=0
    polarity=x
    result="pattern never arrived"
  fi
  verdict=PASS
  if [ "$delay" = 0 ] || [ "$delay" != "$flops" ] || [ "$polarity" != "$inverts" ] || [ "$fault" != - ] || [ "$flops" -gt "$limit" ]; then
    verdict=FAIL
    failed=1
  fi
  [ "$flops" -gt "$longest" ] && longest=$flops
  printf 'chain %2d: traced %4d flops, %s; %s: %s\n' "$chain" "$flops" \
    "$([ "$inverts" = 1 ] && echo inverting || echo "not inverting")" "$result" "$verdict" | tee -a "$report"
done

# Every flop must be on a chain
off_chain=$(awk '$1 == "off_chain" {print $2}' "$work/chains.txt")
if [ "${off_chain:-1}" != 0 ]; then
  echo "$off_chain flops are on no chain" | tee -a "$report"
  failed=1
fi

verdict=$([ $failed = 0 ] && echo PASS || echo FAIL)
echo "MEASURE scan $longest $limit $verdict" | tee -a "$report"
exit $failed
