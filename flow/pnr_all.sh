#!/usr/bin/env bash
# Full place and route of both variants on several seeds
set -uo pipefail

out=${1:-build/pnr}
seeds=${2:-5 6 7 8}
mkdir -p "$out"

# Start every variant and seed side by side, nextpnr uses one core each
for variant in label overlay; do
  netlist=build/synth/$variant-6/encap.json
  for seed in $seeds; do
    run=$out/$variant-seed$seed
    stamp=$( (sha256sum "$netlist" constraints/encap.lpf flow/floorplan.py flow/shell_regions.py flow/pnr.sh flow/pre_route.py flow/dump_placement.py | cut -d' ' -f1; nextpnr-ecp5 --version 2>&1; echo "$seed") | sha256sum | cut -d' ' -f1)
    if [ -s "$run/routed.sdf" ] && [ "$(cat "$run/inputs.sha" 2>/dev/null)" = "$stamp" ]; then
      echo "pnr: $variant seed $seed unchanged, keeping $run"
      continue
    fi
    rm -rf "$run"
    mkdir -p "$run"
    ( bash flow/pnr.sh "$netlist" "$run" "$seed" > "$run/pnr.out" 2>&1; echo $? > "$run/exit"; echo "$stamp" > "$run/inputs.sha" ) &
    echo "pnr: started $variant seed $seed"
  done
done
wait

# Summarize every run, then check that the shell sits in its regions in each
status=0
python3 flow/pnr_summary.py "$out"/*-seed* || status=1
python3 flow/compare_shell.py --synth build/synth/label-6 build/synth/overlay-6 --runs "$out"/*-seed* || status=1
exit $status
