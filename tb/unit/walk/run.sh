#!/usr/bin/env bash
# Walk rate of the chain core with both header assemblers, and the packet
# gaps of the insertion shifters behind them
#
# Usage: tb/unit/walk/run.sh [build folder] [walk.py options]

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/walkrate}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# WALK_RTL points at another copy of rtl/, to plant a fault in a scratch copy
rtl=${WALK_RTL:-$root/rtl}
sources=(
  "$rtl/encap_pkg.sv"
  "$rtl/core/secded.sv"
  "$rtl/core/chain_table.sv"
  "$rtl/core/prefetch.sv"
  "$rtl/core/chain_core.sv"
  "$rtl/core/asm_label.sv"
  "$rtl/core/asm_overlay.sv"
  "$rtl/core/header_asm.sv"
  "$rtl/lib/sync_fifo.sv"
  "$rtl/core/insert_shift.sv"
  "$root/sim/ecp5/PDPW16KD.sv"
)

# Collect line coverage on request, one data file per simulator run
coverage_build=()
if [ "${COVERAGE:-0}" = 1 ]; then
  export COVERAGE_DIR=${COVERAGE_DIR:-$root/build/coverage/dat}
  mkdir -p "$COVERAGE_DIR"
  coverage_build=(--coverage-line -CFLAGS -DVL_USER_STOP "$root/tb/coverage_stop.cpp")
  echo "walk: line coverage into $COVERAGE_DIR"
else
  unset COVERAGE_DIR
fi

# Build one simulator per variant and depth
status=0
for variant in label overlay; do
  [ $variant = label ] && value=0 || value=1
  for depth in 6 7; do
    out=$build/sim-$variant-$depth
    echo "walk: building $variant, MAX_DEPTH $depth"
    rm -rf "$out"
    if ! verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style --output-split 20000 "${coverage_build[@]}" \
        -GVARIANT=$value -GMAX_DEPTH=$depth --top-module walk_tb -Mdir "$out" -o walk_tb \
        "${sources[@]}" "$root/tb/unit/walk/walk_tb.sv" > "$out.build.log" 2>&1; then
      echo "walk: build of $variant, MAX_DEPTH $depth failed, see $out.build.log" >&2
      status=1
    fi
  done
done

# Run every depth, check each header and the rates
python3 "$root/tb/unit/walk/walk.py" --build "$build" "${@:2}" || status=1
exit $status
