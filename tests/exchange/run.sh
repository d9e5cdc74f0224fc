#!/bin/bash
# run from the repository root
set -uo pipefail

fail() {
  echo "FAIL: exchange-latency: $*"
  exit 1
}

[ $# -eq 6 ] || fail "usage: tests/exchange/run.sh RTL_DIR WORK_DIR CASE_DIR CASES MINIMUM THREADS"
rtl=$1
work=$2
case_dir=$(realpath -e "$3") || fail "no case folder $3"
cases=$4
minimum=$5
threads=$6

for tool in python3 verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work"/obj "$work"/run_*.log

files=$(python3 -c "
import json, os, sys
names = [f for f in json.load(open('design.json'))['files'] if os.path.basename(f) != 'clock_gate.sv']
print(' '.join(os.path.join(sys.argv[1], os.path.relpath(f, 'rtl')) for f in names))
" "$rtl") || fail "cannot read the file list of design.json"

start=$(date +%s)
timeout 900 verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O1 --top-module exchange_latency_tb -Mdir "$work"/obj $files \
  tests/top/models/clock_gate.sv tests/top/models/fakeram7_256x256.sv tests/exchange/exchange_latency_tb.sv \
  > "$work"/build.log 2>&1 || { grep -E '%Error' "$work"/build.log | head -5; fail "verilator build failed, see $work/build.log"; }
echo "exchange-latency: model built in $(( $(date +%s) - start )) s"

total=0
failed=0
for name in $cases; do
  log=$work/run_$name.log
  timeout 300 "$work"/obj/Vexchange_latency_tb +cases="$case_dir" +case=$name > "$log" 2>&1
  status=$?
  grep -E '^(case|won|waited|cycles|[0-9]+\+? |measured|error|PASS|FAIL)' "$log" | sed 's/^/  /'
  count=$(sed -n 's/^won arbitration in their first cycle: \([0-9]*\),.*/\1/p' "$log")
  if [ $status -ne 0 ] || [ -z "$count" ] || ! grep -q '^PASS: ' "$log"; then
    failed=1
    echo "FAIL: exchange-latency: case $name, exit status $status, log $log"
  fi
  total=$(( total + ${count:-0} ))
done

if [ $total -lt $minimum ]; then
  echo "FAIL: exchange-latency: $total messages measured, at least $minimum needed"
  failed=1
fi
[ $failed -eq 0 ] || exit 1
echo "PASS: exchange-latency: $total messages that won in their first cycle took at most 3 cycles, total $(( $(date +%s) - start )) s"
