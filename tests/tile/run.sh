#!/bin/bash
# Unit checks of the decoder tile: lint, the decode pipeline against model/decode.py
# and the tile against the decode window of model/window.py, at three Chien widths.
# Run from the repository root.
set -uo pipefail
cd "$(dirname "$0")/../.."

THREADS=${THREADS:-4}
BUILD=build/tile
RTL=$(cat tests/tile/files.txt)
mkdir -p $BUILD
MODELS="rtl/clock_gate.sv tests/tile/ICGx1_ASAP7_75t_L.sv"

passed=0
failed=0

count() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$line" ]; then
    failed=$((failed + 1))
    echo "$2: no result"
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  echo "$2: $line"
}

build() {
  local top=$1 lanes=$2 dir=$3
  mkdir -p $dir
  verilator --binary --timing -j $THREADS -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    --top-module $top -GCHIEN_LANES=$lanes -Mdir $dir/obj $RTL $MODELS tests/tile/$top.sv \
    > $dir/build.log 2>&1
}

for lanes in 32 24 64; do
  log=$BUILD/lint_p$lanes.log
  if verilator --lint-only -Wall -GCHIEN_LANES=$lanes tests/tile/lint.vlt $RTL $MODELS \
      --top-module fec_tile > $log 2>&1; then
    echo "1 passed, 0 failed" >> $log
  else
    echo "0 passed, 1 failed" >> $log
  fi
  count $log "lint, CHIEN_P $lanes"
done

for lanes in 32 24 64; do
  dir=$BUILD/decode_p$lanes
  cases=4000
  if [ $lanes = 32 ]; then
    cases=20000
  fi
  if build decode_tb $lanes $dir; then
    python3 tests/tile/decode_check.py --sim $dir/obj/Vdecode_tb --work $dir --count $cases \
      --seed $lanes > $dir/check.log 2>&1
  fi
  count $dir/check.log "decode pipeline, CHIEN_P $lanes"
done

for lanes in 32 24 64; do
  dir=$BUILD/tile_p$lanes
  seeds=10
  if [ $lanes = 32 ]; then
    seeds=40
  fi
  : > $dir.log
  if build tile_tb $lanes $dir; then
    for seed in $(seq 1 $seeds); do
      python3 tests/tile/tile_check.py --sim $dir/obj/Vtile_tb --work $dir --lanes $lanes \
        --seed $seed >> $dir.log 2>&1
    done
  fi
  ok=$(grep -c '^1 passed, 0 failed$' $dir.log)
  echo "$ok passed, $((seeds - ok)) failed" >> $dir.log
  count $dir.log "tile, CHIEN_P $lanes, $seeds seeds"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
