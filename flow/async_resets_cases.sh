#!/usr/bin/env bash
# Asynchronous reset check against its test cases
set -uo pipefail

out=${1:-build/resets}
cases=tests/cases/async_resets
check=flow/check_async_resets.py
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
failed=0

# Compare one run of the check with its expected result
judge() {
  local name=$1 expect=$2 log=$3 status=$4
  if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ]; then echo "resets: $name passes as expected"; return; fi
    echo "resets: $name FAILED, a clean netlist was refused"
  elif [ "$status" -ne 0 ] && grep -qF -- "$expect" "$log"; then
    echo "resets: $name refused as expected"
    return
  else
    echo "resets: $name FAILED, expected a refusal with: $expect"
  fi
  sed 's/^/  /' "$log"
  failed=1
}

# Write each case as an ECP5 netlist and check it
for source in "$cases"/*.v; do
  name=$(basename "$source" .v)
  json=$out/$name.json
  if ! yosys -q -l "$out/$name.yosys.log" -p "
      read_verilog -lib -I $cells $cells/cells_sim.v
      read_verilog -lib $cells/cells_bb.v
      read_verilog $source
      hierarchy -check -top $name
      select $name
      write_json -selected $json"; then
    echo "resets: $name FAILED, yosys could not read it"
    failed=1
    continue
  fi
  expect=$(sed -n 's|^// expect: ||p' "$source")
  python3 "$check" "$json" > "$out/$name.log" 2>&1
  judge "$name" "$expect" "$out/$name.log" $?
done

# Refuse a missing netlist and a cut one
rm -f "$out/missing.json"
python3 "$check" "$out/missing.json" > "$out/missing.log" 2>&1
judge missing "cannot read" "$out/missing.log" $?

head -c 2000 "$out/good_registers.json" > "$out/cut.json"
python3 "$check" "$out/cut.json" > "$out/cut.log" 2>&1
judge cut "cannot read" "$out/cut.log" $?

[ $failed -eq 0 ] && echo "resets: every case as expected"
exit $failed
