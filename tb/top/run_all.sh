#!/usr/bin/env bash
# Every top-level scenario of both variants
set -uo pipefail

build=${1:-build/tb-all}
jobs=${JOBS:-4}
commit=${COMMIT:+--commit $COMMIT}
seed=${SEED:-1}
# A scenario written NAME@7 runs at MAX_DEPTH 7
scenarios="ci sizes errors errors_descriptor cw burst burst@7 stages stages@7 burst_long burst_stall rewrite reset_core reset_egress reset_ingress reset_sram reset_qspi retrain clock_loss flush_stopped flush_marker credit_lost credit_invented credit_withdraw stall_long reset_egress_loaded scrub_race"
scenarios="$scenarios burst_header_small header_limit header_limit_change"

# Header limit changes that meet traffic and eg_fc
scenarios="$scenarios header_limit_raise header_limit_reset_fc"
mkdir -p "$build"

# Table writes that meet frames charged from the header length cache
scenarios="$scenarios table_write_traffic"

# eg_fc hold trains over a long frame, at both depths in both variants
scenarios="$scenarios eg_fc_train eg_fc_train@7"

# One-word eg_fc holds at the admission bound
scenarios="$scenarios eg_fc_short eg_fc_short@7 eg_fc_dense"

# Resets that meet traffic
scenarios="$scenarios reset_core_sweep reset_core_third reset_core_idle reset_core_stalled reset_egress_paused reset_core_updates"

# Small headers under a larger linked chain, at one pinned clock case
overlay_only="table_rate_phase table_rate_max"

# Admission at the largest header from an idle engine, at every clock case
for case in clock1 clock2 clock3 clock4; do
  overlay_only="$overlay_only credit_largest.$case credit_largest_fast.$case table_rate_react20.$case"
done

# eg_fc trains that end after B has begun, at pinned delays and clock cases and at drawn ones
overlay_only="$overlay_only eg_fc_gap_2400_500.clock1 eg_fc_gap_2400_500.clock2 eg_fc_gap_2550_500.clock2"
overlay_only="$overlay_only eg_fc_gap_2550_500.clock4 eg_fc_gap eg_fc_gap.clock2"
label_only="eg_fc_gap_2400_500.clock3@7 eg_fc_gap_2450_500.clock3@7 eg_fc_gap_2500_500.clock3@7"
label_only="$label_only eg_fc_gap_2550_500.clock2@7 eg_fc_gap@7 eg_fc_gap.clock2@7"

# One-word eg_fc holds under back-to-back frames on the smallest chain, each variant at its build depth
overlay_only="$overlay_only eg_fc_rate20 eg_fc_rate30"
label_only="$label_only eg_fc_rate20@7 eg_fc_rate30@7"

# One-word eg_fc holds against a sender that stops at once, and long eg_fc
# trains over a long frame and a stream behind it, at drawn clocks and at
# every clock case, the label variant at depth 7
for run in eg_fc_stop20 eg_fc_stop30 eg_fc_train_long eg_fc_train_drawn; do
  for entry in $run $run.clock1 $run.clock2 $run.clock3 $run.clock4; do
    overlay_only="$overlay_only $entry"
    label_only="$label_only $entry@7"
  done
done

# Frames that end early at the length cache's fall, and walks behind dropped walks, the label variant at both depths
scenarios="$scenarios end_cache_fall end_early_bursts walk_slots"
label_only="$label_only end_cache_fall@7 end_early_bursts@7 walk_slots@7"
scenarios="$scenarios $overlay_only $label_only"

# Build each variant once before the runs fan out
for variant in label overlay; do
  echo "run_all: building $variant"
  bash tb/top/run.sh --variant $variant --scenario ci --seed "$seed" --build "$build/$variant" $commit \
    > "$build/$variant-ci.log" 2>&1
done

# Run the scenarios, a few at a time
for variant in label overlay; do
  for entry in $scenarios; do
    scenario=${entry%@*}
    depth=6
    [ "$entry" != "$scenario" ] && depth=${entry#*@}
    [ "$variant" = overlay ] && [ "$scenario" = cw ] && continue
    case " $overlay_only " in *" $entry "*) [ $variant = overlay ] || continue ;; esac
    case " $label_only " in *" $entry "*) [ $variant = label ] || continue ;; esac
    [ "$entry" = ci ] && continue
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 2; done
    echo "run_all: $variant $scenario, MAX_DEPTH $depth"
    bash tb/top/run.sh --variant $variant --scenario "$scenario" --max-depth $depth --seed "$seed" \
      --build "$build/$variant" $commit > "$build/$variant-$scenario-$depth.log" 2>&1 &
  done
done
wait

# Summarize from each run's closing line
failed=0
for log in "$build"/*.log; do
  line=$(grep -E "^run.sh: " "$log" | tail -1)
  [ -n "$line" ] || line="run.sh: no result in $log"
  echo "$(basename "$log" .log): $line"
  case $line in *", 0 failed"*) ;; *) failed=$((failed + 1)) ;; esac
done
echo "run_all: $failed runs with failures"
[ $failed -eq 0 ]
