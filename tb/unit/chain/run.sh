#!/usr/bin/env bash
# Chain core unit test
#
# Usage: tb/unit/chain/run.sh [build folder] [seed]

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/table}
seed=${2:-1}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# CHAIN_RTL points at another copy of rtl/, to plant a fault in a scratch copy
rtl=${CHAIN_RTL:-$root/rtl}
sources=(
  "$rtl/encap_pkg.sv"
  "$rtl/core/secded.sv"
  "$rtl/core/chain_table.sv"
  "$rtl/core/prefetch.sv"
  "$rtl/core/chain_core.sv"
)
model=$root/sim/ecp5/PDPW16KD.sv
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Lint the design, waivers only for the shared package
echo "chain unit: lint"
verilator --lint-only -Wall --timescale 1ns/1ps "$root/tb/unit/chain/lint.vlt" "${sources[@]}" "$model" --top-module chain_core

echo "chain unit: yosys read"
yosys -q -p "read_slang -v $cells ${sources[*]} --top chain_core" -p "hierarchy -check -top chain_core"

# Build and run the testbench at each depth
status=0
for depth in ${DEPTHS:-6 7}; do
  # Collect line coverage on request
  coverage_build=()
  coverage_run=()
  if [ "${COVERAGE:-0}" = 1 ]; then
    coverage_dir=${COVERAGE_DIR:-$root/build/coverage/dat}
    mkdir -p "$coverage_dir"
    coverage_file=$coverage_dir/chain-$depth-$seed.dat
    rm -f "$coverage_file"
    echo "$coverage_file" >> "$coverage_dir/manifest"
    coverage_build=(--coverage-line -CFLAGS -DVL_USER_STOP "$root/tb/coverage_stop.cpp")
    coverage_run=("+verilator+coverage+file+$coverage_file")
    echo "chain unit: line coverage into $coverage_file"
  fi

  out=$build/chain_tb-$depth
  log=$build/chain_tb-$depth.log
  echo "chain unit: verilator build in $out, MAX_DEPTH $depth"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --output-split 20000 "${coverage_build[@]}" \
      -GMAX_DEPTH="$depth" --top-module chain_tb -Mdir "$out" -o chain_tb \
      "${sources[@]}" "$model" "$root/tb/unit/chain/chain_tb.sv" > "$out.build.log" 2>&1; then
    tail -40 "$out.build.log"
    echo "chain unit: build at MAX_DEPTH $depth failed" >&2
    status=1
    continue
  fi

  echo "chain unit: simulation, MAX_DEPTH $depth, seed $seed"
  rm -f "$log"
  "$out/chain_tb" +seed="$seed" "${coverage_run[@]}" | tee "$log" || true

  # A run without its summary line counts as a failure
  if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "chain unit: MAX_DEPTH $depth FAIL" >&2
    status=1
  fi
done
exit $status
