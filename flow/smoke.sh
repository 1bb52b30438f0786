#!/usr/bin/env bash
# Smoke test of the synthesized netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variants=${VARIANTS:-label overlay}
scenario=${SCENARIO:-smoke}
seed=${SEED:-1}
build=${1:-build/smoke}
case "$build" in
  /*) ;;
  *) build=$root/$build ;;
esac
mkdir -p "$build"

for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || { echo "smoke: FAILED, $tool not found"; exit 1; }
done

# Yosys cell models, read in place
cells=$(yosys-config --datdir)/ecp5
for file in common_sim.vh ccu2c_sim.vh; do
  [ -f "$cells/$file" ] || { echo "smoke: FAILED, missing $cells/$file"; exit 1; }
done

# Take TRELLIS_IO from sim/ecp5 in place of the Yosys model
# The Yosys model compares T with 1'bz, and Verilator then rejects T of
# every SRAM data pad as a tristate in the flattened netlist.
sed '/^module TRELLIS_IO(/,/^endmodule/d' "$cells/common_sim.vh" > "$build/common_sim.vh"
if grep -q 'module TRELLIS_IO' "$build/common_sim.vh" || ! grep -q '^module TRELLIS_IO' sim/ecp5/TRELLIS_IO.sv; then
  echo "smoke: FAILED, TRELLIS_IO not taken out of $cells/common_sim.vh"
  exit 1
fi

status=0
for variant in $variants; do
  case "$variant" in
    label)   variant_number=0 ;;
    overlay) variant_number=1 ;;
    *) echo "smoke: unknown variant $variant"; exit 1 ;;
  esac
  out=$build/$variant
  mkdir -p "$out"

  # Synthesize, or keep the netlist when its inputs are unchanged
  synth=${SYNTH:-build/synth}/$variant-6
  bash flow/synth.sh "$variant" 6 "$synth"
  netlist=$synth/encap.json
  [ -s "$netlist" ] || { echo "smoke: FAILED, no netlist $netlist"; exit 1; }

  # Write the netlist as Verilog
  # The tristate buffers of the two bidirectional buses are the only Yosys
  # internal cells left, so they are mapped to plain assignments first. The
  # scope cells that the final flatten leaves for the shell carry no logic
  # and are deleted.
  echo "smoke: $variant, writing $out/encap_netlist.v"
  yosys -q -l "$out/write.log" -p "read_json $netlist; delete t:\$scopeinfo; techmap -map +/simcells.v t:\$_TBUF_; write_verilog -noattr $out/encap_netlist.v"
  grep -q '^module encap_top' "$out/encap_netlist.v" \
    || { echo "smoke: FAILED, no encap_top in $out/encap_netlist.v"; exit 1; }

  # Every cell type of the netlist needs a model
  echo "smoke: $variant cells: $(python3 - "$netlist" <<'EOF'
import collections, json, sys
cells = json.load(open(sys.argv[1]))["modules"]["encap_top"]["cells"].values()
print(", ".join(f"{count} {kind}" for kind, count in collections.Counter(c["type"] for c in cells).most_common()))
EOF
)"
  models=("$build/common_sim.vh" "$cells/ccu2c_sim.vh" sim/ecp5/*.sv sim/ecp5/*.v)
  missing=$(python3 - "$netlist" "${models[@]}" <<'EOF'
import json, re, sys
cells = json.load(open(sys.argv[1]))["modules"]["encap_top"]["cells"].values()
defined = set()
for path in sys.argv[2:]:
    defined |= set(re.findall(r"^\s*module\s+(\S+?)\s*[#(;]", open(path).read(), re.M))
defined |= {"$_TBUF_", "$scopeinfo"}
print(" ".join(sorted({c["type"] for c in cells if c["type"] not in defined})))
EOF
)
  [ -z "$missing" ] || { echo "smoke: FAILED, no model for $missing"; exit 1; }

  # Vectors from the reference model
  echo "smoke: $variant, vectors for $scenario, seed $seed"
  python3 tb/top/vectors.py --seed "$seed" --variant "$variant" --scenario "$scenario" \
    --out "$out/vectors" > "$out/vectors.log" 2>&1 \
    || { tail -20 "$out/vectors.log"; echo "smoke: FAILED, vector generation"; exit 1; }

  # Build the netlist model
  # The Yosys models leave out their nested includes, which would define
  # every Diamond cell twice, and none of those cells is used.
  echo "smoke: $variant, building with Verilator in $out/obj"
  rm -rf "$out/obj"
  start=$(date +%s)
  # Splitting the output is what lets make compile the files in parallel,
  # and the start-up code is compiled without optimisation, because a
  # single translation unit of the whole netlist takes well over half an hour.
  if ! verilator --binary --timing -O1 -j 3 --output-split 20000 --output-split-cfuncs 20000 \
       -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
       -Wno-SPECIFYIGN -DNO_INCLUDES --top-module tb_netlist -GVARIANT=$variant_number \
       --Mdir "$out/obj" -o tb_netlist \
       "${models[@]}" "$out/encap_netlist.v" \
       tb/top/ingress_sender.sv tb/top/egress_receiver.sv tb/top/qspi_host.sv \
       tb/top/sram_model.sv tb/top/tb_netlist.sv > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
    echo "smoke: FAILED, $variant netlist model does not build"
    exit 1
  fi
  echo "smoke: $variant built in $(( $(date +%s) - start )) s"

  # Run and judge by the summary line and the exit status
  echo "smoke: $variant, running $scenario, log in $out/run.log"
  start=$(date +%s)
  set +e
  timeout 7200 "$out/obj/tb_netlist" +vectors="$out/vectors" > "$out/run.log" 2>&1
  run_status=$?
  set -e
  grep -E '^\[|^[0-9]+ passed' "$out/run.log" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
  if [ -z "$summary" ] || [ "$run_status" -ne 0 ] || [ "${summary#*, }" != "0 failed" ]; then
    echo "smoke: FAILED, $variant: ${summary:-no summary line} (status $run_status)"
    status=1
  else
    echo "smoke: $variant $scenario seed $seed: $summary in $(( $(date +%s) - start )) s"
  fi
done
exit $status
