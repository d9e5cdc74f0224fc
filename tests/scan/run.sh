#!/bin/bash
# usage: run.sh OUT SECONDS NETLIST..., blocks first and the design last
set -uo pipefail

out=$1
budget=$2
shift 2
netlists=("$@")
threads=${SCAN_THREADS:-4}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
here=tests/scan
start=$(date +%s)
peak=0

summary() {
  echo "scan: run of $(($(date +%s) - start)) s, peak memory $((peak / 1024)) MB, budget $budget s"
}

fail() {
  echo "scan: FAIL $*"
  summary
  exit 1
}

# one step with what is left of the budget, its time and memory logged
step() {
  local name=$1
  shift
  local left=$((start + budget - $(date +%s)))
  [ $left -gt 0 ] || fail "time-out, the budget of $budget s is spent before $name"
  /usr/bin/time -f "%e %M" -o "$out/logs/$name.time" timeout "$left" "$@" > "$out/logs/$name.log" 2>&1
  local status=$?
  grep "^scan:" "$out/logs/$name.log"
  local memory
  memory=$(tail -n 1 "$out/logs/$name.time" | cut -d' ' -f2)
  [ -n "$memory" ] && [ "$memory" -gt $peak ] && peak=$memory
  if [ $status -eq 124 ]; then
    fail "time-out in $name, the budget of $budget s is spent, see $out/logs/$name.log"
  elif [ $status -ne 0 ] && grep -q "^scan: FAIL" "$out/logs/$name.log"; then
    summary
    exit 1
  elif [ $status -ne 0 ]; then
    tail -n 20 "$out/logs/$name.log" | grep -v "^scan:"
    fail "$name stopped with status $status, see $out/logs/$name.log"
  fi
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -d "$kit" ] || fail "no cell models under $kit (is FLOW_HOME set?)"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$out"
mkdir -p "$out/logs"

step cells python3 $here/cells.py --kit "$kit" --out "$out/cells"
arguments=()
for netlist in "${netlists[@]}"; do
  arguments+=(--netlist "$netlist")
done
step chains python3 $here/chains.py --cells "$out/cells/pins.json" "${arguments[@]}" --out "$out"
step pattern python3 $here/shift.py pattern --chains "$out/chains.json" --stimulus "$out/stimulus.hex"

# A design with blocks is verilated by blocks. The build of the generated
# makefile runs on one job, because at more it verilates a block twice at once.
options=(--verilate-jobs "$threads" --build-jobs "$threads")
sources=("$out/cells/asap7sc7p5t.v" tests/top/models/fakeram7_256x256.sv)
if [ ${#netlists[@]} -gt 1 ]; then
  options=(--hierarchical --verilate-jobs "$threads" --build-jobs 1 $here/scan.vlt)
fi
for index in "${!netlists[@]}"; do
  sources+=("$out/netlist_$index.v")
done
step verilate verilator --binary --timing "${options[@]}" --threads 1 -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module scan_tb -I"$out" -Mdir "$out/obj" "${sources[@]}" $here/scan_tb.sv
step simulate "$out/obj/Vscan_tb" +stimulus="$out/stimulus.hex" +response="$out/response.hex"
step check python3 $here/shift.py check --chains "$out/chains.json" \
  --stimulus "$out/stimulus.hex" --response "$out/response.hex"
summary
