#!/bin/bash
# usage: run.sh rtl RTL_DIR WORK_DIR
#        run.sh netlist TILE_NETLIST TOP_NETLIST WORK_DIR
# run from the repository root
set -uo pipefail

here=tests/workload
threads=${WORKLOAD_THREADS:-4}
minimum=${WORKLOAD_MINIMUM:-400}
case_dir=${WORKLOAD_CASE_DIR:-tests/cases}
target=${WORKLOAD_TARGET:-tests/workload/run.sh}
start=$(date +%s)
peak=0

fail() {
  echo "workload: FAIL $*"
  exit 1
}

# one step under a time limit, with its time and memory logged; the
# simulation may end in failure, which the figures then show
step() {
  local name=$1
  local seconds=$2
  shift 2
  /usr/bin/time -f "%e %M" -o "$work/logs/$name.time" timeout "$seconds" "$@" > "$work/logs/$name.log" 2>&1
  local status=$?
  local figures
  figures=$(tail -n 1 "$work/logs/$name.time")
  local memory=${figures#* }
  [[ "$memory" =~ ^[0-9]+$ ]] && [ "$memory" -gt $peak ] && peak=$memory
  grep "^workload:" "$work/logs/$name.log"
  echo "workload: $name took ${figures% *} s, peak memory $((${memory:-0} / 1024)) MB"
  if [ $status -eq 124 ]; then
    fail "$name timed out after $seconds s, see $work/logs/$name.log"
  elif [ $status -ne 0 ] && [ "$name" = simulate ] && grep -q "^BENCH FAIL" "$work/logs/$name.log"; then
    echo "workload: the testbench failed, status $status"
  elif [ $status -ne 0 ]; then
    grep -E "%Error|^workload: FAIL" "$work/logs/$name.log" | head -5
    fail "$name stopped with status $status, see $work/logs/$name.log"
  fi
}

mode=${1:-}
case $mode in
  rtl)
    [ $# -eq 3 ] || fail "usage: run.sh rtl RTL_DIR WORK_DIR"
    rtl=$2
    work=$3
    [ -d "$rtl" ] || fail "no RTL folder $rtl"
    ;;
  netlist)
    [ $# -eq 4 ] || fail "usage: run.sh netlist TILE_NETLIST TOP_NETLIST WORK_DIR"
    tile_netlist=$2
    top_netlist=$3
    work=$4
    for netlist in "$tile_netlist" "$top_netlist"; do
      [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
    [ -d "$kit" ] || fail "no cell models under $kit (is FLOW_HOME set?)"
    ;;
  *)
    fail "the first argument must be rtl or netlist"
    ;;
esac

for tool in python3 verilator timeout git sha256sum /usr/bin/time; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$case_dir"/workload/frames.hex "$case_dir"/workload/input.hex "$case_dir"/workload/expected.hex; do
  [ -f "$file" ] || fail "no case file $file"
done
rm -rf "$work"
mkdir -p "$work/logs" || fail "cannot create $work"

# what was run, for the figures file
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl tb tests/workload tests/cases/workload || commit="$commit with local changes"
record=("run: $target, mode $mode, commit $commit, $(date -u +%Y-%m-%dT%H:%MZ)")

common=(--binary --timing --timescale 1ns/1ps -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style
  --top-module workload_tb -I"$work" -Mdir "$work/obj")
if [ "$mode" = rtl ]; then
  files=$(python3 -c "
import json, os, sys
names = [f for f in json.load(open('design.json'))['files'] if os.path.basename(f) != 'clock_gate.sv']
print(' '.join(os.path.join(sys.argv[1], os.path.relpath(f, 'rtl')) for f in names))
" "$rtl") || fail "cannot read the file list of design.json"
  record+=("rtl: $rtl")
  step probes 60 python3 $here/probes.py rtl --out "$work"
  step build 900 verilator "${common[@]}" -j "$threads" $files \
    tests/top/models/clock_gate.sv tests/top/models/fakeram7_256x256.sv \
    tb/baddeck_fec_tb.sv $here/workload_tb.sv
  run_seconds=300
else
  for netlist in "$tile_netlist" "$top_netlist"; do
    record+=("netlist: $netlist, $(date -u -r "$netlist" +%Y-%m-%dT%H:%MZ), sha256 $(sha256sum "$netlist" | cut -c1-16)")
  done
  step cells 120 python3 tests/scan/cells.py --kit "$kit" --out "$work/cells"
  step probes 600 python3 $here/probes.py netlist --tile "$tile_netlist" --top "$top_netlist" --out "$work"

  # The tile is verilated once as a block of its own. The build of the
  # generated makefile runs on one job, because at more it verilates a block
  # twice at once.
  step build 2400 verilator "${common[@]}" --hierarchical --verilate-jobs "$threads" --build-jobs 1 \
    --threads 1 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $here/workload.vlt \
    "$work/cells/asap7sc7p5t.v" tests/top/models/fakeram7_256x256.sv rtl/fec_pkg.sv \
    "$work/fec_tile.v" "$work/baddeck_fec.v" tb/baddeck_fec_tb.sv $here/workload_tb.sv
  run_seconds=1200
fi

step simulate $run_seconds "$work/obj/Vworkload_tb" +test=workload +cases="$case_dir" +period_ns=1
record+=("peak memory $((peak / 1024)) MB, total $(( $(date +%s) - start )) s")
python3 $here/figures.py --log "$work/logs/simulate.log" --out "$work/figures.txt" --minimum "$minimum" \
  "${record[@]/#/--run=}"
status=$?
printf '%s\n' "${record[@]}"
[ $status -eq 0 ] || exit 1
echo "workload: PASS, figures in $work/figures.txt"
