#!/usr/bin/env bash
# Long rate runs of the top level, both variants at MAX_DEPTH 6
set -uo pipefail

build=${1:-build/rates}
jobs=${JOBS:-3}
commit=${COMMIT:+--commit $COMMIT}
seed=${SEED:-1}
scenarios="rate_small rate_1600 rate_9216 rate_mix rate_slow rate_header_small rate_header_mix"
# Small headers with larger chains linked, on one head and on a few hundred
scenarios="$scenarios rate_table_mixed rate_table_many"
# Overlay runs at headers between the smallest and the largest
overlay_only="rate_header_74 rate_header_deep"
# One-layer frames beside the largest chain, and a mix of two linked chains
overlay_only="$overlay_only rate_table_max rate_table_mixed_traffic"
# The largest chain's run with a 74-byte layer and with the fastest sender
overlay_only="$overlay_only rate_table_max_74 rate_table_max_fast"

# Table runs at clock cases that each hold one phase, named NAME.CASE
for case in clock1 clock2 clock3 clock4; do
  for run in rate_table_mixed rate_table_many; do scenarios="$scenarios $run.$case"; done
  for run in rate_table_max rate_table_max_74 rate_table_max_fast; do overlay_only="$overlay_only $run.$case"; done
done
mkdir -p "$build"

for variant in label overlay; do
  echo "run_rates: building $variant"
  bash tb/top/run.sh --variant $variant --scenario few --seed "$seed" --build "$build/$variant" $commit \
    > "$build/$variant-build.log" 2>&1
done

for scenario in $scenarios $overlay_only; do
  for variant in label overlay; do
    case " $overlay_only " in *" $scenario "*) [ $variant = overlay ] || continue ;; esac
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 5; done
    echo "run_rates: $variant $scenario"
    bash tb/top/run.sh --variant $variant --scenario $scenario --seed "$seed" --limit-us 40000 \
      --build "$build/$variant" $commit > "$build/$variant-$scenario.log" 2>&1 &
  done
done
wait

# Report each run's figures and result
failed=0
for scenario in $scenarios $overlay_only; do
  for variant in label overlay; do
    case " $overlay_only " in *" $scenario "*) [ $variant = overlay ] || continue ;; esac
    log=$build/$variant-$scenario.log
    echo "== $variant $scenario"
    grep -E "reference edges pinned|table_rate:|rate window:|every window|length cache:|burst: egress use|ingress at full rate|rate_mix: ingress use|rate_header: [0-9]+ frames need|rate_header: egress (use|SOFs)|rate_header: sender|sender at the pins|latency under 2 us|FAIL:" "$log" | sed 's/^/   /'
    line=$(grep -E "^run.sh: " "$log" | tail -1)
    [ -n "$line" ] || line="run.sh: no result in $log"
    echo "   $line"
    case $line in *", 0 failed"*) ;; *) failed=$((failed + 1)) ;; esac
  done
done
echo "run_rates: $failed runs with failures"
[ $failed -eq 0 ]
