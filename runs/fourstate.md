# Four-state run in Icarus Verilog

The whole top level now elaborates in Icarus Verilog 13, and `make fourstate` runs the four-state testbench (`tb/top/tb_icarus.sv`) for each variant. The testbench brings the engine up over QSPI, loads the table, sends the `few` scenario of `tb/top/vectors.py` (four frames of 64 to 100 bytes, seed 1), compares the egress frames with the reference model and reads back the drop counts and counter sets. The SRAM sits behind the board delays of `sram_board`, as in the Verilator testbench. You run one variant with

    bash tb/top/run_icarus.sh --variant label|overlay [--scenario NAME] [--seed N] [--build DIR]

## What is watched

The reset window closes when `rst_ref`, `rst_core`, `rst_sram`, `rst_egress` and `rst_ingress` are all low for the first time (8.63 µs in both variants at 133da32, 8.51 µs at the first run). From then on every change of the watched signals is tested for X or Z, and a value counts only if it is still unknown 1 ps later (see Causes and fixes).

| Group | Signals |
|---|---|
| Output pins | `ing_fc`, `eg_clk`, `eg_frame`, `sram_clk`, `sram_addr`, `sram_ce_n`, `sram_we_n`, `sram_oe_n`, `sram_adv_n`, `sram_bw_n`, `host_irq_n` |
| Bus enables | `qspi_oe`, `sram_dq_enable` |
| Handshakes in the top | `rx_`, `in_`, `order_`, `order_slice_`, `lane_`, `merge_order_`, `merge_lane_`, `tx_` valid and ready, `table_valid`, `table_ready`, `table_done`, `cnt_valid`, `drop_valid`, `fc_request`, `fc_in`, `sent_word`, `rx_locked` |
| Frame flags, while their valid is asserted | `rx_` and `in_` sof, eof and error, `lane_sof`, `lane_eof`, `tx_sof`, `tx_eof`, `tx_abort` |

The data buses `eg_data`, `sram_dq` and `qspi_io` are not watched, but the counter and drop registers read over `qspi_io` are compared with the model, so an X there fails the readback check.

## Results

The figures come from `bash tb/top/run_icarus.sh --variant label|overlay` (Icarus Verilog 13.0, `few` scenario, seed 1), run on the RTL of main at 9b74d71 and again at commit 133da32, which changes only the end cause in `link_rx`. Nothing needed rewriting for Icarus at either commit. Each variant compiles and runs in about 2 minutes of CPU time.

| Check | Label | Overlay |
|---|---|---|
| ID, PLL lock, table load, links trained | pass | pass |
| Frames against the model | 4 of 4 | 4 of 4 |
| Drop counts and counter sets | 42 accesses, 0 errors | 42 accesses, 0 errors |
| No unknown control after the reset window | 0 events from 8.630 µs | 0 events from 8.630 µs |
| Total | 7 passed, 0 failed | 7 passed, 0 failed |

Both commits gave the same lines. Icarus prints 59 (label) or 145 (overlay) notes that a process is sensitive to a whole vector, the warning on the variable loop bound in `link_tx` and two notes that `unique` is ignored in `header_asm`. Lines from the label run at 133da32:

```
[    8.63 us] every domain out of reset, watching the controls
[   23.06 us] PASS: frames against the model, 4 of 4 received, 0 wrong
[   54.20 us] PASS: drop counts and counter sets, 42 accesses, 0 errors
[   54.20 us] PASS: no unknown control after the reset window, window closed at 8.630 us, 0 events, none seen
7 passed, 0 failed
```

The two misses of the first run below, `sram_addr` unknown until the first SRAM access and `ECC_CORRECTED` reading X, were cleared in commit 0b8db9b. The address register now loads only on an access and starts at zero, and the event increments are dropped while the core is in reset.

The check was seen to fail again at 133da32. With `out_valid <= 1'b0` taken out of the merger's reset in a copy of the tree, the label run reported the `tx` handshake and frame flags unknown for 7 ns after the window closed:

```
[   54.20 us] FAIL: no unknown control after the reset window, window closed at 8.630 us, 2 events, first at 8.630 us: tx valid/ready sof/eof/error/abort, last at 8.637 us: tx valid/ready sof/eof/error/abort
6 passed, 1 failed
```

## First run

The first run was made on a checkout equal to commit 6ae452e. Both variants passed their frames, and both failed the readback (`ECC_CORRECTED` read `xxxxxxxx`) and the control watch (`sram_addr` unknown from 8.510 µs to about 19.8 µs). The causes and the elaboration rewrites that the whole top level needed are kept below.

## Causes and fixes

**Icarus elaboration.** Icarus 13 rejected four files. The constructs were rewritten in commit 3e3e74e without changing the logic.

| File | Rejected | Rewritten as |
|---|---|---|
| `rtl/core/chain_core.sv` | packed array parameter `CHAIN` | one flat 24-bit vector, indexed `3*stage +: 3` |
| `rtl/shell/crc32.sv` | variable indices into packed arrays of two and three dimensions in the constant mask functions | flat mask vectors, indexed by row and byte count |
| `rtl/shell/link_rx.sv` | part-selects behind a variable index, a whole unpacked array assigned in `always_ff`, an enum picked with `?:` | rows shifted or copied out before the select, a loop over the array, a cast |
| `rtl/core/chain_table.sv` | bit selects behind a variable index | each copy's enables set through a whole vector |

Icarus still prints 53 (label) or 139 (overlay) notes that a process is sensitive to a whole vector, a warning on a variable loop bound in `link_tx` and a note that `unique` is ignored in `header_asm`, which also warns once per lane at time 0, before its inputs are driven. None of them stops the run.

**Behaviour unchanged.** Yosys (`read_slang`, `proc`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2`, `equiv_status -assert`) proves each changed module equal to its version at commit 88c4dad: `crc32` at 1, 2, 4, 6 and 8 bytes, `crc32_unwind` at 1 to 6 bytes, `link_rx` (3,161 equivalence cells), `chain_table` (9,027) and `chain_core` with the table as a black box (7,335). The same script failed on a copy of `crc32` with the polynomial's low bit set (192 of 336 cells unproven), and on a copy of `chain_core` with two stages of `CHAIN` swapped it stopped with an error when the unproven write word reached the black-boxed table. The script for one module, with `OLD` the files at 88c4dad and `NEW` those at 3e3e74e:

```
read_slang OLD --top TOP; proc; memory -nomap; async2sync; flatten; opt_clean
rename TOP gold; design -stash g
read_slang NEW --top TOP; proc; memory -nomap; async2sync; flatten; opt_clean
rename TOP gate; design -stash n
design -copy-from g -as gold gold; design -copy-from n -as gate gate
equiv_make gold gate equiv; hierarchy -top equiv
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert
```

`link_rx` and `chain_core` took `memory` in place of `memory -nomap`, `crc32` needed neither, and `chain_core` was read with `--blackboxed-module chain_table`. The Verilator runs gave the same results before and after.

| Run | Commit 88c4dad | Commit 3e3e74e |
|---|---|---|
| `make lint` | clean | clean |
| `tb/unit/link/run.sh` | 6,280 passed, 0 failed | 6,280 passed, 0 failed |
| `tb/unit/chain/run.sh` | 20,153 passed, 0 failed | 20,153 passed, 0 failed |
| `make tb`, `ci` label, seed 1 | 23 passed, 0 failed | 23 passed, 0 failed, every line identical with its time |
| `make tb`, `ci` overlay, seed 1 | 23 passed, 0 failed | 23 passed, 0 failed, every line identical with its time |
| `make mutants` | not run | 4 of 4 caught, 3 listed as equivalent |
| `make synth`, label | 19,161 LUT4, 16,752 FF | 19,158 LUT4, 16,752 FF |
| `make synth`, overlay | 22,236 LUT4, 21,833 FF | 22,192 LUT4, 21,833 FF |

No planted fault sits on a rewritten line, so `flow/mutants.py` needed no change. Every other cell count is equal. The new netlists were not placed and routed.

**Icarus `$isunknown`.** `$isunknown` of a concatenation of nets returned 1 in Icarus 13 while every bit was known, which at first reported `sram_ce_n` as unknown. The testbench tests a reduction XOR against `1'bx` instead. A concatenation of nets in Icarus also settles a delta cycle after its parts, which showed X for zero time at the first SRAM accesses, so an unknown value must still be there 1 ps later to count.

**`sram_addr`.** The address pins are loaded every SRAM clock from `{issue_set, issue_word}` in `sram_ctrl`, and the set registers behind `issue_set` take no reset, so the pins carry X from reset until the first counter access. The SRAM ignores them while `sram_ce_n` is high, so this is not seen on a board. A fix is to load `access_address` only on an issue and reset it. The fix is not part of this change.

**`ECC_CORRECTED`.** The event counters in `host_bridge` take no reset and start from `initial` values. `ecc_corrected` in `chain_core` has a synchronous reset and no initial value, so the counter adds X at the first core clock edge and keeps it. On the device the flip-flop starts at zero after configuration, so only simulation is affected. An `initial` value for `ecc_corrected` and `ecc_uncorrectable`, or an asynchronous reset, removes it.

## The check seen to fail and to pass at 6ae452e

The label run was repeated on copies of the tree:

| Copy | Unknown controls | Readback | Result |
|---|---|---|---|
| As committed | `sram_addr`, 14,809 events | 1 error | 5 passed, 2 failed |
| Both fixes above applied | none | 0 errors | 7 passed, 0 failed |
| Both fixes, and `out_valid` left out of the merger's reset | `tx` valid and ready and the `tx` frame flags, 16 events from 8.510 to 8.522 µs | 0 errors | 6 passed, 1 failed |

The merger's `out_valid` became known 12 ns after the window closed, and the check still failed on it.

## Not checked

Only the `few` scenario on seed 1 was run. No domain was reset alone, the link was never lost and no flow control was exercised, so the controls were watched only through the first reset and normal traffic. The data buses are checked only through the register readback and the frame bytes.
