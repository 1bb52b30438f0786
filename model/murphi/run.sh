#!/usr/bin/env bash
# Murphi protocol models

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-${MODEL_BUILD:-$root/build/murphi}}
limit=${MODEL_TIMEOUT:-300}
design_threads=${MODEL_THREADS:-}

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)

passed=0
failed=0

# Run one variant of a model. Variant 0 is the design and must finish with no
# error. Every other variant plants a known wrong rule and must fail with the
# given message, so a variant that fails for another reason is a miss too.
# A fourth argument of "counted" runs the dispatch model with its old counted
# fence instead of the fence of the RTL.
check() {
  local model=$1 variant=$2 expect=$3 fence=${4:-}
  local name=$model-$variant
  local threads=""

  if [ "$fence" = counted ]; then
    name=$model-counted-$variant
  fi
  local source=$work/$name.m log=$work/$name.log

  echo "== $model ${fence:+$fence fence }variant $variant: ${expect:-no error expected}"

  # Plant the variant in a scratch copy
  sed "s/^  VARIANT : 0;\$/  VARIANT : $variant;/" "$here/$model.m" > "$source"
  if ! grep -q "^  VARIANT : $variant;\$" "$source"; then
    echo "FAIL $name: variant switch not found"
    failed=$((failed + 1))
    return
  fi
  if [ "$fence" = counted ]; then
    sed -i "s/^  COUNTED_FENCE : 0;\$/  COUNTED_FENCE : 1;/" "$source"
    if ! grep -q "^  COUNTED_FENCE : 1;\$" "$source"; then
      echo "FAIL $name: fence switch not found"
      failed=$((failed + 1))
      return
    fi
  fi

  # Generate and compile the verifier, one thread for a repeatable first error.
  # A liveness failure is only reported once every state is explored, so
  # those variants take the design's threads.
  if [ "$variant" != 0 ] && [ "${expect#liveness}" = "$expect" ]; then
    threads="--threads 1"
  elif [ -n "$design_threads" ]; then
    threads="--threads $design_threads"
  fi
  if ! rumur --quiet $threads --deadlock-detection off --output "$work/$name.c" "$source"; then
    echo "FAIL $name: rumur could not generate the verifier"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not compile"
    failed=$((failed + 1))
    return
  fi

  # Run it under the time limit
  local start=$SECONDS
  timeout "$limit" "$work/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ "$status" = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
    return
  fi
  grep -E 'cover .* (hit|not hit)' "$log" | sed 's/^[[:space:]]*/   /'
  if [ "$variant" = 0 ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ] &&
       ! grep -q 'not hit' "$log"; then
      echo "PASS $name: $explored (${elapsed} s wall)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: exit $status, see $log"
      grep -m 3 -E 'failed|violated|error|not hit' "$log" | sed 's/^[[:space:]]*/   /'
      failed=$((failed + 1))
    fi
  else
    if [ "$status" != 0 ] && [ -n "$explored" ] && grep -qF "$expect" "$log"; then
      echo "PASS $name: counterexample as expected, $(grep -cE '^Rule ' "$log") steps, $explored"
      passed=$((passed + 1))
    else
      echo "FAIL $name: planted fault not caught as expected (exit $status), see $log"
      failed=$((failed + 1))
    fi
  fi
}

# Dispatch, lanes, order FIFO and merger
check dispatch 0 ""
check dispatch 1 'liveness property "egress can drain" violated'
check dispatch 2 'merger mid-frame meets the head of another frame'
check dispatch 3 'merger meets FLUSH or a marker with no fence outstanding'
check dispatch 4 'packet of a flushed generation after its flush'
check dispatch 6 'packet of a flushed generation left behind after its fence'
check dispatch 7 'merger meets FLUSH or a marker with no fence outstanding'
check dispatch 8 'invariant "no loss outside flushes and drops" failed'

# Dispatch with the counted fence
check dispatch 0 "" counted
check dispatch 5 'merger meets FLUSH or a marker with no fence outstanding' counted

# Counter read-modify-write pipeline
check counters 0 ""
check counters 1 'read of a set whose write-back is pending'
check counters 2 'invariant "idle counters equal the sum of their updates" failed'
check counters 3 'invariant "idle counters equal the sum of their updates" failed'
check counters 4 'read of a set whose write-back is pending'

# Credit ledger
check credit 0 ""
check credit 1 'frame begun on a counted credit dropped as uncharged'
check credit 2 'invariant "owed count covers the words to send and the idle charges" failed'
check credit 3 'invariant "owed count covers the words to send and the idle charges" failed'
check credit 4 'invariant "credit counts agree" failed'
check credit 5 'invariant "credit counts agree" failed'
check credit 6 'invariant "owed count covers the words to send and the idle charges" failed'
check credit 7 'liveness property "sender holds a counted credit" violated'
check credit 8 'grant priced before a damage pulsed after its withdraw'
check credit 9 'invariant "credit counts agree" failed'
check credit 10 'credits of a damage withdraw written off as lost'

# Admission limit, cycle by cycle
check admission 0 ""
check admission 1 'words ahead of a SOF exceed L plus the allowance'
check admission 2 'words ahead of a SOF exceed L plus the allowance'
check admission 3 'invariant "owed count covers the words counted and not sent" failed'

# Header length cache and table writes
check length_cache 0 ""
check length_cache 1 'frame charged from the cache walks a longer header'
check length_cache 2 'invariant "cache entries in use match the table" failed'
check length_cache 3 'invariant "cache entries in use match the table" failed'
check length_cache 4 'frame charged from the cache walks a longer header'
check length_cache 5 'invariant "cache entries in use match the table" failed'

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
