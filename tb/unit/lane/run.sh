#!/usr/bin/env bash
# Lane path unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/lane/unit}
seed=${SEED:-1}
variant=${VARIANT:-1}
# A planted fault is run from a copy of the dispatcher named by DISPATCHER
dispatcher=${DISPATCHER:-$root/rtl/core/dispatcher.sv}
mkdir -p "$build"

sources=(
  "$root/rtl/encap_pkg.sv"
  "$root/rtl/lib/crossing_reset.sv"
  "$root/rtl/lib/sync_fifo.sv"
  "$root/rtl/lib/async_fifo.sv"
  "$root/rtl/lib/count_sync.sv"
  "$root/rtl/lib/reg_slice.sv"
  "$dispatcher"
  "$root/rtl/core/insert_shift.sv"
  "$root/rtl/shell/merger.sv"
  "$root/tb/unit/lane/lane_tb_pkg.sv"
  "$root/tb/unit/lane/lane_walk_model.sv"
  "$root/tb/unit/lane/lane_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

# Collect line coverage on request
coverage_build=()
coverage_run=()
if [ "${COVERAGE:-0}" = 1 ]; then
  coverage_dir=${COVERAGE_DIR:-$root/build/coverage/dat}
  mkdir -p "$coverage_dir"
  coverage_file=$coverage_dir/lane-$variant-$seed.dat
  rm -f "$coverage_file"
  echo "$coverage_file" >> "$coverage_dir/manifest"
  coverage_build=(--coverage-line -CFLAGS -DVL_USER_STOP "$root/tb/coverage_stop.cpp")
  coverage_run=("+verilator+coverage+file+$coverage_file")
  echo "line coverage into $coverage_file"
fi

echo "building lane testbench in $build from $dispatcher"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style "${coverage_build[@]}" \
  --top-module lane_tb -GSEED="$seed" -GVARIANT="$variant" \
  --Mdir "$build/obj" -o lane_tb -j 4 "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "run.sh: build failed"; exit 1; }

echo "running lane testbench, seed $seed"
set +e
timeout 1800 "$build/obj/lane_tb" "${coverage_run[@]}" | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
  echo "run.sh: no summary line, status $status"
  exit 1
fi
failed=${summary#*, }
failed=${failed%% *}
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "run.sh: FAILED ($summary, status $status)"
  exit 1
fi
echo "run.sh: $summary"
