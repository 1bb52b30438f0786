#!/usr/bin/env bash
# Link word clocks timed alone
#
# Usage: flow/ooc_link.sh [build folder] [seed ...]
# UNITS picks link_rx, link_tx or both (the default), and JOBS caps the
# nextpnr processes run side by side (2). The target is 200 MHz, the
# 150 MHz word clock with a third in hand for the full device.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/link/ooc}
shift || true
seeds=${*:-1}
units=${UNITS:-link_rx link_tx}
jobs=${JOBS:-2}
freq=200
mkdir -p "$build"

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="$root/rtl/encap_pkg.sv $root/rtl/shell/crc32.sv"

# Synthesize each unit once at its link width
for unit in $units; do
  case $unit in
    link_rx) pairs=12 ;;
    link_tx) pairs=16 ;;
    *) echo "ooc_link: unknown unit $unit" >&2; exit 2 ;;
  esac
  echo "ooc_link: synthesizing $unit at $pairs pairs"
  rm -f "$build/$unit.json" "$build/$unit".*.pnr.log "$build/$unit".*.report.json
  yosys -q -l "$build/$unit.yosys.log" \
    -p "read_slang -v $cells $sources $root/rtl/shell/$unit.sv -G PAIRS=$pairs --top $unit" \
    -p "hierarchy -check -top $unit" \
    -p "synth_ecp5 -nowidelut -top $unit -json $build/$unit.json" \
    -p "tee -q -o $build/$unit.stat stat"
done

# Place and route every unit on every seed
for unit in $units; do
  for seed in $seeds; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 1; done
    echo "ooc_link: placing and routing $unit at $freq MHz, seed $seed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
      --freq "$freq" --seed "$seed" --json "$build/$unit.json" \
      --report "$build/$unit.$seed.report.json" --log "$build/$unit.$seed.pnr.log" > /dev/null 2>&1 &
  done
done
wait

# Report size, clock and the worst path, a missing figure fails
status=0
count() { awk -v cell="$1" '$2 == cell {total += $1} END {print total + 0}' "$build/$unit.stat"; }

printf '%-8s %4s %6s %6s %6s %9s %7s\n' unit seed LUT4 CCU2C FF Fmax target
for unit in $units; do
  for seed in $seeds; do
    log=$build/$unit.$seed.pnr.log
    fmax=$(grep -oE "Max frequency for clock '[^']*': [0-9.]+ MHz" "$log" 2>/dev/null \
           | tail -1 | grep -oE '[0-9.]+ MHz' | cut -d' ' -f1 || true)
    if [ -z "$fmax" ]; then
      echo "ooc_link: $unit seed $seed has no timing result" >&2
      status=1
      continue
    fi
    printf '%-8s %4s %6s %6s %6s %9s %7s\n' "$unit" "$seed" "$(count LUT4)" "$(count CCU2C)" "$(count TRELLIS_FF)" \
      "$fmax" "$freq"

    if awk -v fmax="$fmax" -v freq="$freq" 'BEGIN {exit !(fmax < freq)}'; then
      echo "ooc_link: $unit seed $seed misses $freq MHz" >&2
      status=1
    fi
  done
done

# Show where each worst path starts and ends
for unit in $units; do
  for seed in $seeds; do
    log=$build/$unit.$seed.pnr.log
    [ -s "$log" ] || continue
    echo "ooc_link: $unit seed $seed critical path"
    awk '/Critical path report for clock/ {show = 1} show && /clk-to-q|setup|logic,/ {print "  " $0} /logic,.*routing/ {show = 0}' \
      "$log" | tail -3
  done
done
exit $status
