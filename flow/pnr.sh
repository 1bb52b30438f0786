#!/usr/bin/env bash
# Place, route and pack one variant
set -euo pipefail

netlist=${1:?usage: pnr.sh netlist.json out_dir [seed] [pack-only]}
out=${2:?out_dir}
seed=${3:-5}
mode=${4:-full}
mkdir -p "$out"

# Pack only, for CI
if [ "$mode" = pack-only ]; then
  echo "pnr: packing $netlist"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
    --lpf constraints/encap.lpf --pack-only --log "$out/pack.log" -q
  echo "pnr: packed, $(grep -c "IOLOGIC component" "$out/pack.log") I/O logic cells at their pins"
  exit 0
fi

# Place and route
# Router2 writes its congestion by tile and by net after every iteration,
# which flow/analyze_placement.py reads with --congestion.
export PLACEMENT_CSV=$out/placement.csv
export SHELL_BELS_OUT=$out/shell_bels.csv
export SHELL_GLUE_OUT=$out/shell_glue.csv
router=${ROUTER:-router2}
heatmap=()
[ "$router" = router2 ] && heatmap=(--router2-heatmap "$out/heat")
# Stop a run that has not finished routing in its time, as a failure.
# Router2 can swing around a few overused wires for hours.
limit=${PNR_TIMEOUT:-5400}
echo "pnr: $netlist seed $seed into $out, stopped after $limit s"
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
  --lpf constraints/encap.lpf --pre-place flow/floorplan.py \
  --placer "${PLACER:-static}" --router "$router" --seed "$seed" "${heatmap[@]}" \
  --pre-route flow/pre_route.py \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
  --textcfg "$out/encap.config" --log "$out/nextpnr.log" -q || status=$?

# Draw the placement
python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png"

# List every failing endpoint by unit
# nextpnr writes the SDF and the configuration after routing even when
# setup fails, so a routed run that misses timing still gets its report.
if [ -s "$out/routed.sdf" ]; then
  python3 flow/sta.py "$out/routed.sdf" "$out/nextpnr.log" > "$out/sta.txt"
  grep "^Clock" "$out/sta.txt" | sed 's/^/pnr: /'

  # Check hold from the same SDF, which nextpnr does not report
  if ! python3 flow/hold.py "$out/routed.sdf" "$out/nextpnr.log" > "$out/hold.txt" 2>&1; then
    echo "pnr: hold check failed"
    [ "$status" -ne 0 ] || status=1
  fi
  grep -E "^Hold|ERROR" "$out/hold.txt" | sed 's/^/pnr: /'
fi

# Pack the bitstream only from a run that meets timing
if [ "$status" -ne 0 ]; then
  echo "pnr: nextpnr exit $status, no bitstream"
  exit "$status"
fi
ecppack --compress "$out/encap.config" "$out/encap.bit"
echo "pnr: bitstream $out/encap.bit"
