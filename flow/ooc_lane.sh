#!/usr/bin/env bash
# Lane path units timed alone
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/lane/ooc}
shift || true
seed=${SEED:-1}
mkdir -p "$out"

# Each run is unit, VARIANT and target clock in MHz. The core units aim a
# third above 90 MHz, and the merger and the credit driver a third above
# 150 MHz, to leave room for the routing of the full design. The egress read run is the merger with the
# read sides of its three crossings and the transmitter, so that the paths
# from the FIFO heads through the merger's readies are timed.
runs=(
  "dispatcher 0 120"
  "dispatcher 1 120"
  "insert_shift - 120"
  "merger - 200"
  "egress_read - 200"
  "credit_driver - 200"
)

# Keep only the units named after the build folder
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for unit in "$@"; do
      [ "${run%% *}" = "$unit" ] && chosen+=("$run")
    done
  done
  if [ ${#chosen[@]} -eq 0 ]; then
    echo "ooc_lane: no unit named $*" >&2
    exit 1
  fi
  runs=("${chosen[@]}")
fi

# Synthesize, place and route one unit
time_unit() {
  local unit=$1 variant=$2 freq=$3
  local name=$unit
  local generics=""
  local file=$root/rtl/core/$unit.sv
  local clocks=()
  [ "$unit" = merger ] && file=$root/rtl/shell/merger.sv
  [ "$unit" = credit_driver ] && file=$root/rtl/shell/credit_driver.sv
  if [ "$unit" = egress_read ]; then
    file="$root/rtl/shell/crc32.sv $root/rtl/shell/merger.sv $root/rtl/shell/link_tx.sv $root/flow/egress_read.sv"
    printf 'ctx.addClock("clk_core", 120)\nctx.addClock("clk_egress", %s)\n' "$freq" > "$out/$unit.clocks.py"
    clocks=(--pre-pack "$out/$unit.clocks.py")
  fi
  if [ "$variant" != - ]; then
    name=$unit-$variant
    generics="-G VARIANT=$variant"
  fi

  # Keep the replica registers of the dispatcher and the merger apart, as the full synthesis does
  local keep=""
  case $unit in
    dispatcher|merger|egress_read) keep='proc; setattr -set keep 1 a:replica %ci1 t:$dff t:$adff %u t:$aldff %u %i' ;;
  esac

  echo "ooc_lane: synthesizing $name"
  yosys -q -l "$out/$name.yosys.log" \
    -p "read_slang $root/rtl/encap_pkg.sv $root/rtl/lib/*.sv $file $generics --top $unit" \
    -p "$keep" \
    -p "synth_ecp5 -nowidelut -top $unit -json $out/$name.json" \
    -p "tee -q -o $out/$name.stat stat"

  echo "ooc_lane: placing and routing $name at $freq MHz, seed $seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq "$freq" --seed "$seed" "${clocks[@]}" --json "$out/$name.json" \
    --report "$out/$name.report.json" --log "$out/$name.pnr.log" > /dev/null 2>&1 || true
}

# Run three units side by side, nextpnr takes one core each
pids=()
for run in "${runs[@]}"; do
  if [ ${#pids[@]} -ge 3 ]; then
    wait -n || true
    pids=($(jobs -pr))
  fi
  time_unit $run &
  pids+=($!)
done
wait || true

# Report size and clock, a missing figure fails
status=0
printf '%-16s %6s %6s %6s %4s %9s %7s\n' run LUT4 CCU2C FF EBR Fmax target
for run in "${runs[@]}"; do
  read -r unit variant freq <<< "$run"
  name=$unit
  [ "$variant" != - ] && name=$unit-$variant

  clock="[^']*"
  [ "$unit" = egress_read ] && clock=clk_egress
  fmax=$(grep -oE "Max frequency for clock +'$clock': [0-9.]+ MHz" "$out/$name.pnr.log" 2>/dev/null \
         | tail -1 | grep -oE '[0-9.]+ MHz' | cut -d' ' -f1 || true)
  if [ -z "$fmax" ]; then
    echo "ooc_lane: $name has no timing result" >&2
    status=1
    continue
  fi

  cells() { awk -v cell="$1" '$2 == cell {count += $1} END {print count + 0}' "$out/$name.stat"; }
  printf '%-16s %6s %6s %6s %4s %9s %7s\n' "$name" "$(cells LUT4)" "$(cells CCU2C)" \
    "$(cells TRELLIS_FF)" "$(( $(cells DP16KD) + $(cells PDPW16KD) ))" "$fmax" "$freq"

  if awk -v fmax="$fmax" -v freq="$freq" 'BEGIN {exit !(fmax < freq)}'; then
    echo "ooc_lane: $name misses $freq MHz" >&2
    status=1
  fi
done
exit $status
