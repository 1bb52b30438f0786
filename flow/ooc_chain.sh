#!/usr/bin/env bash
# Chain core timing out of context
#
# Usage: flow/ooc_chain.sh [build folder] [seed ...]
# Seeds after the first run side by side, one nextpnr process each.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/table/ooc}
shift || true
seeds=${*:-1}
mkdir -p "$build"

sources=(
  "$root/rtl/encap_pkg.sv"
  "$root/rtl/lib/reset_copy.sv"
  "$root/rtl/core/secded.sv"
  "$root/rtl/core/chain_table.sv"
  "$root/rtl/core/prefetch.sv"
  "$root/rtl/core/chain_core.sv"
  "$root/flow/chain_ooc.sv"
)

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# Synthesize as the full flow does
# The wrapper gives the core its reset copy and registers its core clock
# inputs and control outputs, so that the paths from the reset and the
# lanes are timed as in the full design. The replica step keeps the
# register copies apart, as flow/synth.sh does.
echo "ooc_chain: synthesis into $build"
yosys -q -l "$build/synth.log" -p "
  read_slang -v $cells ${sources[*]} --top chain_ooc
  hierarchy -check -top chain_ooc
  proc
  setattr -set keep 1 a:replica %ci1 t:\$dff t:\$adff %u t:\$aldff %u %i
  synth_ecp5 -nowidelut -top chain_ooc -json $build/chain_core.json
  tee -o $build/stat.txt stat
"

# Every bank must map to sixteen block RAMs
ebr=$(awk '$2 == "DP16KD" || $2 == "PDPW16KD" {count += $1} END {print count + 0}' "$build/stat.txt")
echo "ooc_chain: block RAMs $ebr"
if [ "$ebr" -ne 96 ]; then
  echo "ooc_chain: FAIL, expected 96 block RAMs" >&2
  exit 1
fi

# Count the register copies that the replica step must keep
# The reset copy must be among them, because the full design drives the
# core's reset from it.
copies=$(python3 -c '
import json, sys
cells = json.load(open(sys.argv[1]))["modules"]["chain_ooc"]["cells"]
kept = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF" and cell["attributes"].get("keep")]
reset = [name for name in kept if name.startswith("u_chain_reset.")]
print(len(kept), len(reset))
' "$build/chain_core.json")
read -r kept reset_kept <<< "$copies"
echo "ooc_chain: register copies kept by the replica step $kept, reset copies $reset_kept"
if [ "$kept" -eq 0 ] || [ "$reset_kept" -ne 1 ]; then
  echo "ooc_chain: FAIL, the register copies or the reset copy were not kept" >&2
  exit 1
fi

# Place and route, one process a seed
status=0
for seed in $seeds; do
  echo "ooc_chain: nextpnr seed $seed"
  rm -f "$build/report_$seed.json"
  FLOORPLAN_SCOPE=table nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --freq 120 --seed "$seed" \
    --json "$build/chain_core.json" --pre-place "$root/flow/floorplan.py" \
    --report "$build/report_$seed.json" \
    -l "$build/pnr_$seed.log" > "$build/pnr_$seed.out" 2>&1 &
done

for job in $(jobs -p); do
  wait "$job" || status=1
done

# Summarize every seed from its routed report, a missing report fails
for seed in $seeds; do
  report=$build/report_$seed.json
  if [ ! -s "$report" ]; then
    echo "ooc_chain: seed $seed FAIL, no routed report" >&2
    status=1
    continue
  fi
  python3 - "$report" "$seed" <<'PY' || status=1
import json
import sys

report = json.load(open(sys.argv[1]))
fmax = report["fmax"]["clk"]
cells = {name: value["used"] for name, value in report["utilization"].items()}
verdict = "PASS" if fmax["achieved"] >= fmax["constraint"] else "FAIL"
print(f"ooc_chain: seed {sys.argv[2]} {fmax['achieved']:.2f} MHz at {fmax['constraint']} MHz {verdict}, "
      f"TRELLIS_COMB {cells['TRELLIS_COMB']} TRELLIS_FF {cells['TRELLIS_FF']} DP16KD {cells['DP16KD']}")
sys.exit(verdict != "PASS")
PY
done

exit $status
