#!/bin/bash
# run from the repository root
set -uo pipefail

fail() {
  echo "FAIL: xprop: $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: tests/xprop/run.sh RTL_DIR WORK_DIR CASE_DIR PCLK_OFFSETS"
rtl=$1
work=$2
cases=$(realpath -e "$3") || fail "no case folder $3"
offsets=$4

for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/top.v "$work"/xprop.vvp "$work"/run_*.log

# design files, with the clock gate and SRAM left to their simulation models
files=$(python3 -c "
import json, os, sys
names = [f for f in json.load(open('design.json'))['files'] if os.path.basename(f) != 'clock_gate.sv']
print(' '.join(os.path.join(sys.argv[1], os.path.relpath(f, 'rtl')) for f in names))
" "$rtl") || fail "cannot read the file list of design.json"
models="tests/top/models/clock_gate.sv tests/top/models/fakeram7_256x256.sv"

# plain Verilog for Icarus; no init values are added, so every register without reset
# starts unknown
start=$(date +%s)
timeout 600 yosys -q -l "$work"/yosys.log -p "
  read_slang --keep-hierarchy --top baddeck_fec --blackboxed-module clock_gate --blackboxed-module fakeram7_256x256 $files $models
  hierarchy -top baddeck_fec
  proc
  opt_expr -keepdc
  opt_merge
  opt_clean -purge
  bwmuxmap
  opt_clean -purge
  write_verilog -noattr $work/top.v
" > "$work"/yosys.out 2>&1 || { tail -5 "$work"/yosys.out; fail "conversion with yosys failed, see $work/yosys.log"; }

timeout 600 iverilog -g2012 -o "$work"/xprop.vvp -s xprop_tb tests/xprop/xprop_tb.sv "$work"/top.v $models \
  > "$work"/iverilog.log 2>&1 || { grep -v -i warning "$work"/iverilog.log | head -5; fail "iverilog failed, see $work/iverilog.log"; }
echo "xprop: model built in $(( $(date +%s) - start )) s"

# one run per pclk phase
pids=()
for offset in $offsets; do
  timeout 600 vvp -n "$work"/xprop.vvp +cases="$cases" +pclk_offset=$offset > "$work"/run_$offset.log 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done

unknown=0
incomplete=0
for offset in $offsets; do
  log=$work/run_$offset.log
  echo "xprop: pclk offset $offset ns"
  grep -E '^(before|rst_n|presetn|APB|checked|m_axis words|unknown|output|m_axis_t|pready|pslverr|prdata|PASS|FAIL)' "$log" | sed 's/^/  /'
  grep -qE '^unknown (m_axis_tvalid|m_axis_tlast|pready|pslverr|m_axis_tdata|prdata) ' "$log" && unknown=1
  if ! grep -q '^PASS: ' "$log" || grep -q '^FAIL' "$log"; then
    incomplete=1
  fi
done
[ $unknown -eq 0 ] || echo "FAIL: xprop: unknown control outputs after the resets, logs in $work"
[ $status -eq 0 ] || echo "FAIL: xprop: a simulation ended with an error or timed out"
[ $incomplete -eq 0 ] || echo "FAIL: xprop: a run did not pass, logs in $work"
[ $unknown -eq 0 ] && [ $status -eq 0 ] && [ $incomplete -eq 0 ] || exit 1
echo "PASS: xprop: every control output known after the resets, total $(( $(date +%s) - start )) s"
