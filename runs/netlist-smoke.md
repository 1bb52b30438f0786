# Smoke test of the synthesized netlist

`make smoke` simulates the netlist that `flow/synth.sh` writes for each variant (Yosys 0.69, `synth_ecp5 -nowidelut`, `MAX_DEPTH` 6) against the reference model. `flow/smoke.sh` writes the netlist as Verilog, generates the model's `smoke` scenario with `tb/top/vectors.py`, builds it with Verilator under the pin-level testbench `tb/top/tb_netlist.sv` and runs it. You can run one variant, another scenario or another seed with

    VARIANTS=label SCENARIO=smoke SEED=1 SYNTH=build/synth bash flow/smoke.sh [build folder]

## Cause and fix

Since the SRAM data pins became `BB` buffers driven from tristate registers in their I/O cells, each netlist holds 36 `TRELLIS_IO` cells in `BIDIR` mode, and the build stopped on every one of them:

```
%Error-UNSUPPORTED: .../encap_netlist.v:15872:6: Unsupported: tristate in top-level IO: 'T'
smoke: FAILED, label netlist model does not build
```

The Yosys model of `TRELLIS_IO` in `common_sim.vh` pulls an open `T` low by comparing it with `1'bz`, and that comparison makes Verilator treat `T` as a tristate net, which it cannot carry through the flattened top. The new model `sim/ecp5/TRELLIS_IO.sv` gets the same pull from a `tri0` input and otherwise follows the Yosys model in all three modes. `flow/smoke.sh` writes a copy of `common_sim.vh` without `TRELLIS_IO` into its build folder and reads that copy, so the new model is the only one. The netlist itself is unchanged.

The testbench also takes the written data for its SRAM board model from the `sram_dq` pins instead of the net inside the top, so that writes pass through the pad model as reads do. Only the release (`sram_dq_release`, the net on every pad's `T`) is still taken from inside the top, where its name survives flattening.

## Cell models

| Cells | Model |
|---|---|
| `LUT4`, `TRELLIS_FF`, `TRELLIS_DPR16X4`, `CCU2C` | Yosys, `common_sim.vh` (without `TRELLIS_IO`) and `ccu2c_sim.vh` |
| `TRELLIS_IO` (36, on `sram_dq`) | `sim/ecp5/TRELLIS_IO.sv`, new |
| `DP16KD`, `PDPW16KD` | `sim/ecp5` |
| `EHXPLLL`, `IDDRX2F`, `ODDRX2F`, `ODDRX1F`, `ECLKSYNCB`, `ECLKBRIDGECS`, `CLKDIVF`, `DELAYF` | `sim/ecp5`, as in the RTL testbench |
| `$_TBUF_` (4, on `qspi_io`) | mapped to assignments with Yosys's `simcells.v` before the netlist is written |

`flow/smoke.sh` fails if any cell type of the netlist has no model, or if `TRELLIS_IO` is left in the copy of `common_sim.vh`.

## Why Verilator

The `smoke` scenario needs about 1.4 ms of simulated time, most of it the QSPI accesses that load 39 chains. An earlier trial of Icarus 13 on the label netlist had not finished the table load after 15 minutes, while Verilator builds a netlist in 5 to 10 minutes and runs the scenario in under 2. The `ci` scenario of the top-level testbench cannot be used, because it watches nets inside the units that flattening renames or removes.

## Results

The figures come from `make smoke` at commit fa2fbb4 (`smoke` scenario, seed 1, Verilator 5.046), on netlists of the RTL at that commit, whose shell netlists `flow/compare_shell.py` found identical with 0 problems.

| Check | Label | Overlay |
|---|---|---|
| ID after reset, PLLs locked | pass | pass |
| Table load over QSPI | 2,359 accesses, 0 errors | 2,539 accesses, 0 errors |
| Links trained | pass | pass |
| Frames against the model | 48 of 48 | 48 of 48 |
| Egress link grammar | 0 errors | 0 errors |
| Drop counts and counter sets | 74 accesses, 0 errors | 74 accesses, 0 errors |
| Simulated time | 1.36 ms | 1.46 ms |
| Verilator build, wall time | 261 s | 324 s |
| Run, wall time | 72 s | 91 s |

Lines from the label run:

```
[ 1290.76 us] PASS: table load, 2359 accesses, 0 errors
[ 1302.76 us] PASS: frames against the model, 48 of 48 received, 0 wrong
[ 1357.58 us] PASS: drop counts and counter sets, 74 accesses, 0 errors
7 passed, 0 failed
smoke: label smoke seed 1: 7 passed, 0 failed in 72 s
```

## The check seen to fail

One LUT of the egress CRC (`u_shell.u_link_tx.four_data.partial_LUT4_Z`, an XOR of four inputs) had its `INIT` inverted in a copy of the label netlist JSON, and `VARIANTS=label SYNTH=<copy> bash flow/smoke.sh` was run on it with the files of fa2fbb4. Every frame arrived at its length, and half of them differed from the model:

```
[ 1302.76 us] FAIL: frames against the model, 48 of 48 received, 24 wrong
6 passed, 1 failed
smoke: FAILED, label: 6 passed, 1 failed (status 1)
```

The unchanged build of the same netlist before the fix, with the Yosys model of `TRELLIS_IO`, failed as shown above under Cause and fix.

## Not checked

The netlist is simulated without delays, so this run says nothing about timing. No stall, error, reset or link loss is sent, `MAX_DEPTH` 7 was not built, and only seed 1 was run. The new `TRELLIS_IO` model was checked only through the SRAM traffic of this scenario, and its open-`T` pull is never used by these netlists. The `qspi_io` buffers remain Yosys `$_TBUF_` cells mapped to assignments, not `TRELLIS_IO` models.
