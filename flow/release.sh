#!/usr/bin/env bash
# Every full-size result of a release, from a clean checkout
set -uo pipefail

log=${1:-build/release}
mkdir -p "$log"
rm -f "$log"/*.result

# Run one stage, keep going after a failure, and time it
stage() {
  local name=$1 start status seconds
  echo "release: $name started"
  start=$(date +%s)
  if make "$name" > "$log/$name.log" 2>&1; then status=PASS; else status=FAIL; fi
  seconds=$(( $(date +%s) - start ))
  echo "$status $seconds" > "$log/$name.result"
  echo "release: $name $status in $seconds s, log $log/$name.log"
}

# Synthesize first, so that no later stage starts its own synthesis beside another
stage synth

# Run the routing chain, the simulations and the proofs side by side
# Place and route takes eight cores, the rate runs three, the proofs three and then the
# scenarios six, two for each testbench seed.
( stage pnr; stage crossings; stage budgets ) &
( stage rates; stage coverage; stage smoke; stage fourstate; stage model ) &
( stage formal; stage scenarios ) &
wait

# Summarize
failed=0
echo "release: commit $(git rev-parse --short HEAD)"
for name in synth pnr crossings budgets rates coverage smoke fourstate model formal scenarios; do
  read -r status seconds < "$log/$name.result" 2>/dev/null || { status=MISSING; seconds=0; }
  printf 'release: %-10s %s %6d s\n' "$name" "$status" "$seconds"
  [ "$status" = PASS ] || failed=1
done
exit $failed
