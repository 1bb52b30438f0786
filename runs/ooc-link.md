# Link word-clock runs

The receiver (`link_rx` at 12 pairs) and the transmitter (`link_tx` at 16 pairs) were timed alone with `flow/ooc_link.sh`, which runs Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 200`) on each seed asked for. The target is 200 MHz, the 150 MHz word clock with a third in hand for the routing of the full device. You run it as:

```
UNITS="link_rx link_tx" JOBS=2 flow/ooc_link.sh [build folder] [seed ...]
```

Each unit is synthesized once and placed on every seed, with at most `JOBS` nextpnr processes at a time. The script prints LUT4, CCU2C, FF and Fmax for each unit and seed and the start and end of each worst path, and it exits non-zero if a run has no timing result or misses 200 MHz.

## Result

Both units pass 200 MHz on seeds 1, 2 and 3. Behaviour at the unit ports is unchanged apart from latency: framing, lock rules, CRC coverage and the stop path are the same, and the unit testbench passes on every state listed below.

| Unit | State | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| link_rx | committed before this work | 2,097 | 25 | 659 | 145.54 MHz | | |
| link_rx | final | 1,544 | 39 | 1,033 | 218.63 MHz | 215.94 MHz | 217.86 MHz |
| link_tx | committed before this work | 2,201 | 5 | 285 | 132.40 MHz | | |
| link_tx | final | 1,573 | 0 | 868 | 222.57 MHz | 215.94 MHz | 216.59 MHz |

The same netlist and seed did not always give the same figure. The final transmitter netlist gave 222.57, 218.91 and 218.91 MHz on seed 1 and 216.59 and 220.31 MHz on seed 3 in separate runs, so the table gives the first run of each and differences of a few MHz carry no weight.

| Latency | Before | After |
|---|---|---|
| `link_rx`, nibble inputs to `out_*` | 6 word clocks | 7 word clocks |
| `link_tx`, `in_*` to `nibble` | 3 word clocks | 7 word clocks |
| `link_tx`, `fc_in` to the last data word on `nibble` | 3 word clocks | 3 word clocks |
| Words `link_tx` holds while stopped | 2 | 6 |

The worst measured stop distance at the data pins stays at 3.88 words against the 16 of the specification (D14). Note that the unloaded latency estimate in the specification (D7) does not yet include the four transmitter clocks and the one receiver clock added here, 33 ns in all.

## Causes and fixes

In the committed netlists both worst paths were the CRC loops, 7 and 8 LUT levels from the CRC register back to itself through the fold of every byte count and the count select:

```
link_rx  Info:   clk-to-q  0.40  0.40 Source crc_next_LUT4_Z_20_D_LUT4_Z_1_B_LUT4_Z_1_D_TRELLIS_FF_Q_1.Q
         Info:      setup  0.00  6.87 Source crc_next_LUT4_Z_20_D_LUT4_Z_1_B_LUT4_Z_1_C_TRELLIS_FF_Q.DI
         Info: 1.65 ns logic, 5.22 ns routing
         ERROR: Max frequency for clock 'clk': 145.54 MHz (FAIL at 200.00 MHz)
link_tx  Info:   clk-to-q  0.40  0.40 Source taken_data_TRELLIS_FF_Q_6.Q
         Info:      setup  0.00  7.55 Source next_data_LUT4_Z_60_C_LUT4_Z_B_LUT4_Z_B_TRELLIS_FF_Q.DI
         Info: 1.84 ns logic, 5.72 ns routing
         ERROR: Max frequency for clock 'clk': 132.40 MHz (FAIL at 200.00 MHz)
```

Both loops now fold full words only, as the register value times the full-word matrix XORed with a data term that is registered a stage earlier. The sink in the transmitter line above is the held CRC register, named after the net that feeds it.

The receiver does not need the CRC of a short last word, only whether it leaves the residue. Every CRC step can be reversed, so the register value before the last word must equal the residue run backwards over that word's valid bytes (`crc32_unwind`, in the same file as `crc32`). For up to four bytes that value is only wiring, and for five and six bytes it is an XOR of at most 14 inputs, so the unwound values for every count are registered from the decoded word, one is picked by the EOF code's count, and a 32-bit compare with the held register gives the result. A cut last word ends as a mismatch, so its CRC is never looked at.

The transmitter needs the FCS itself. A short last word of n bytes (n = 4a + 2b + c) is folded from the register value before it in three pipelined steps of four, two and one bytes, each the step's matrix on the state XORed with a data term taken from the registered word. A full last word takes the loop value.

With the loops fixed, the next paths were outside the CRC, and each was moved in turn:

| Unit | Path | Fix |
|---|---|---|
| link_rx | SOF flag, bound select, compare and subtract of bytes left (two carry chains) | bytes left after the SOF word and after one more word kept in registers, so a word only compares three low bits |
| link_rx | window, 9:1 offset select, 12-pair training AND, into `train` | offsets held one-hot, the pick and its training compare in their own stage, the code decoded and the AND taken a word later |
| link_rx | byte count, 6:1 select of the unwound value | the count taken one-hot from the EOF code |
| link_rx | AND of the twelve finds into the offset load enable | finds ANDed into a register, the rotations delayed to match |
| link_tx | byte count, FCS placement adders, output select, into `nibble` | tail and word code built a stage before the held word |
| link_tx | flow control, pipeline enable, `in_ready`, input register enable | enable worked out a clock ahead from the synchronizer's first stage, so it leaves a flop |

The receiver skips the two words behind every offset load, because they were picked at the old offsets and would otherwise count towards lock.

## Attempts

Each attempt was placed and routed on seed 1, and the later ones on seeds 2 and 3 too. The unit testbench passed on every state in this table (`tb/unit/link/run.sh`, 6,279 or more passed, 0 failed).

| Unit | Attempt | Change | Seed 1 | Seeds 2, 3 | Worst path after it |
|---|---|---|---|---|---|
| link_rx | 1 | full-word loop, residue unwound | 147.23 MHz | | SOF flag to bytes left |
| link_rx | 2 | bytes left counted a word ahead | 152.23 MHz | | window to `train` |
| link_rx | 3 | pick in two registered steps (nibble, then rotation), finds registered, decode a word later | 212.81 MHz | 204.08 MHz | unwound select on seed 2 |
| link_rx | 4 | byte count one-hot | 202.02 MHz | | finds to offset load |
| link_rx | 5 | AND of the finds registered | 216.31 MHz | 231.54, 218.58 MHz | length and output stages |
| link_rx | 6 | CRC compare a stage earlier, which removes a stage | 233.48 MHz | 215.70, 223.86 MHz | length and output stages |
| link_rx | 7 | one-hot offsets, one pick stage, which removes another | 218.63 MHz | 215.94, 217.86 MHz | length and output stages |
| link_tx | 1 | full-word loop, three-step fold | 166.33 MHz | | byte count to `nibble` |
| link_tx | 2 | tail and code a stage ahead | 205.51 MHz | | byte count to one-byte term |
| link_tx | 3 | two- and one-byte terms from the registered word | 186.50 MHz (fail) | | flow control to input register enable |
| link_tx | 4 | enable from a flop | 222.57 MHz | 215.94, 216.59 MHz | FCS placement, flow control to `nibble` |

Attempts 6 and 7 of the receiver were made for latency, not for timing. Attempt 5 had added three word clocks, which put the receiver's share of the charge delay (specification, D7) about 13 ns over its estimate. The one-hot pick costs about 280 LUTs against attempt 6.

The transmitter's third attempt failed because the enable of every pipeline register came from flow control through three LUTs:

```
Info:   clk-to-q  0.40  0.40 Source fc_sync_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  1.09  3.77 Net advance (80,23) -> (73,20)
Info:      setup  0.00  5.36 Source taken_data_TRELLIS_FF_Q_6.CE
Info: 1.12 ns logic, 4.25 ns routing
```

The final worst paths are four and five LUT levels:

```
link_rx  Info:   clk-to-q  0.40  0.40 Source b_data_TRELLIS_FF_Q_25.Q
         Info:      setup  0.00  4.57 Source r_term_TRELLIS_FF_Q.DI
         Info: 1.29 ns logic, 3.28 ns routing
link_tx  Info:   clk-to-q  0.40  0.40 Source term_four_TRELLIS_FF_Q.Q
         Info:      setup  0.00  4.57 Source fold_two_crc_TRELLIS_FF_Q_24.DI
         Info: 1.12 ns logic, 3.45 ns routing
```

## Planted faults

Each fault was planted in a scratch copy of the tree. The flow faults ran the flow, the RTL faults ran the crc32 testbench, the egress transmitter testbench or the loopback on seed 1.

| Fault | Where | Result |
|---|---|---|
| design before this work | flow | both units reported as missing 200 MHz, exit status 1 |
| `crc32.sv` left out of the sources | flow | `link_rx has no timing result`, `link_tx has no timing result`, exit status 1 |
| polynomial of `crc32_unwind` off by one bit | RTL | crc32 512 of 704 failed, loopback 58 of 231 failed |
| unwound value picked for one byte more | `link_rx` | loopback 58 of 231 failed |
| bytes-left flag set at 8 as well as below | `link_rx` | loopback 14 of 231 failed |
| offsets loaded one position late | `link_rx` | loopback 6 of 12 failed, initial lock missed and no good frame |
| enable built from the synchronizer's second stage | `link_tx` | egress transmitter 106 failed, loopback 8 failed |
| one-byte term taken from the wrong byte | `link_tx` | egress transmitter 41 failed |
| no words skipped after an offset load | `link_rx` | not caught, loopback 231 passed |

The polynomial and bytes-left faults were run on the state of attempt 5, which has the same lines as the final code. The skip fault was run on both.

## Not run or not met

- Only out-of-context figures exist. Neither unit has been placed in the full design with the shell floorplan.
- The skip after an offset load is not covered by any check. A word picked at the old offsets only counts if it shows the training nibble there, which the loopback never produces.
- The port paths (`nibble` into the window, `in_*` into the input register, the output registers to their loads) are not timed out of context.

## Write-off and entry select

The drop count change of commit 4344b87 left the receiver short of 200 MHz on seeds 2 and 3, and the full-size runs failed on the ingress clock in the receiver's output registers. Behaviour at the ports is unchanged cycle for cycle, and no stage was added.

### Cause

Every path into `out_data` went through the decision of the output stage, which was built from registers in the same clock. The write-off test (no charged frame open, no word in the frame, length, CRC or output stage, no half entry, no closing flush pending) took eleven inputs and the entry write eight, `out_ready` among them. Together they gave five LUT levels out of context, the last of them driving the 96 data bits. In the full design the same path took six levels. These are the worst paths before the change (`flow/ooc_link.sh` at b1519d9, seed 2, and the main branch's routed report of overlay seed 2):

```
Info:   clk-to-q  0.40  0.40 Source s_sof_LUT4_D_2_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.06 Source out_data_TRELLIS_FF_Q_38.DI
Info: 1.29 ns logic, 3.77 ns routing
  path -0.17 ns into u_shell.u_link_rx.out_data_TRELLIS_FF_Q_57.DI
```

### Fix

Two flags and the entry that waits in the last stage are now registered a clock ahead from the next state of the stages they describe. `front_clear` is set by each branch of the frame stage to what the next clock will show (no charged frame open, no word in the frame stage). `back_clear` covers the length, CRC and output stages, the half entry and the pending flush. `entry_due` says that the word moving into the last stage will write an entry if the FIFO has room. Entry, closing flush and write-off exclude each other, so one enable (`out_valid` low or `out_ready`, and one of the three offered) loads the output registers and the data select needs only `entry_due` and the half flag. The enable has six register inputs and `out_ready`.

### Results

Out-of-context runs are `UNITS=link_rx JOBS=1 flow/ooc_link.sh BUILD 1 2 3`. The state before is the receiver of b1519d9 in a copy of the tree, timed with the same script. The state after is the RTL of a265001, timed at 8121a28.

| Receiver | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| b1519d9 | 1,622 | 39 | 1,040 | 211.77 MHz | 197.51 MHz | 197.43 MHz |
| a265001 | 1,528 | 39 | 1,044 | 233.86 MHz | 241.08 MHz | 217.96 MHz |

The worst paths after the change are the CRC fold (`r_sof` into the frame CRC register, seeds 1 and 3) and the data CRC term (`b_data` into `r_term`, seed 2), four LUT levels, which the change does not touch.

```
Info:   clk-to-q  0.40  0.40 Source r_sof_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.59 Source r_kind_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 1.12 ns logic, 3.47 ns routing
```

Full-size runs are `flow/synth.sh VARIANT 6` and `flow/pnr.sh build/synth/VARIANT-6/encap.json build/pnr/VARIANT-seed2 2`, one core each, at a265001. The shell comparison (`flow/compare_shell.py`) reports 0 problems in both variants. The runs before are the main branch's routed reports, whose synthesis stamp matches the RTL of 9b74d71 (before the drop count change), so they show the same output stage.

| Variant, seed 2 | Ingress before | Failing before | Ingress after | Failing after |
|---|---|---|---|---|
| label | 149.99 MHz | 2, in `u_link_rx` | 144.49 MHz | 2, in `u_credit_driver` |
| overlay | 146.24 MHz | 4, in `u_link_rx` | 146.84 MHz | 2, in `u_credit_driver` |

No ingress endpoint in `u_link_rx` fails in either run. The paths that now fail start at the write side of the ingress FIFO's reset handshake (`u_ingress_fifo.write_reset.held`) and run through the credit driver's clear and grant logic into its own registers, seven and eight LUT levels:

```
  path -0.25 ns into u_shell.u_credit_driver.run_start_LUT4_D_C_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
      0.40  u_shell.u_ingress_fifo.write_reset.held_TRELLIS_FF_Q.Q
  path -0.14 ns into u_shell.u_credit_driver.run_start_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_DI.CE
      0.40  u_shell.u_ingress_fifo.write_reset.held_TRELLIS_FF_Q.Q
```

Counting only the paths launched by the receiver's registers (`python3 flow/sta.py --skip-from '^(?!u_shell\.u_link_rx\.)' ROUTED.sdf nextpnr.log`), the ingress paths launched in `u_link_rx` have a worst slack of 0.18 ns (154.20 MHz) in label and 0.73 ns (168.32 MHz) in overlay, which is 3 and 12 percent above the word clock.

### Checks

The new receiver was compared with the old one in a scratch miter (both receivers on the same inputs, every output compared in every cycle after eight cycles of reset, `rst` free after that). With `LOCK_WORDS` cut to 2 in both copies, so that frames fit in the bound, SymbiYosys BMC (`smtbmc yices`, depth 40) passed in about 16 minutes. The same miter with `!r_valid` left out of `back_clear` failed at step 15. At full `LOCK_WORDS` an unbounded proof with `abc pdr` was stopped undecided after 30 minutes, so equivalence is shown only up to 40 cycles.

| Run at a265001 or later | Result |
|---|---|
| `bash flow/lint.sh build/lint` | clean |
| `bash tb/unit/link/run.sh` at 44e31a5 | 24,357 passed, 0 failed |
| Receiver alignment, slip trials | 4,897 passed, 0 failed |
| Label and overlay `ci`, `retrain`, `clock_loss`, `reset_ingress`, `errors`, `errors_descriptor`, `credit_lost`, seed 1 | 30, 28, 30, 27, 23, 23 and 27 passed, 0 failed, in both variants |

The link loopback now asks for a write-off at each of 64 word clocks from the start of a frame with HOLD words, for frames of 22 and 23 words, so the last word lands on either half of an entry. Every write-off must be taken once, and one taken after the frame's SOF spent its credit must follow the frame's end entry. The sweep took 34 of the 128 write-offs ahead of their frame and the rest after it. Each fault below was planted in a copy of `link_rx.sv` and run in the loopback on seed 1.

| Fault | Result |
|---|---|
| `front_clear` set by default instead of following the open frame | 62 failed, write-off entries inside frames |
| `front_clear` set on a charged SOF | 2 failed, write-offs taken ahead of their frame |
| `back_clear` ignoring `r_valid` | 94 failed, write-offs lost and taken ahead |
| the receiver of b1519d9 in `flow/ooc_link.sh` | seeds 2 and 3 miss 200 MHz, exit status 1 |
| `crc32.sv` left out of the tree in `flow/ooc_link.sh` | synthesis fails, exit status 1 |

### Not run

Only seed 2 of each variant was placed and routed at full size. The top-level scenarios ran on seed 1 only. The unloaded latency was not measured again, because no stage was added. The write-off sweep runs with `out_ready` held high, so a write-off offered against a full FIFO is covered only by the bounded miter.


## Transmitter tail select

In the full-size runs of 206728e (`make release`, seeds 1 to 4, the same transmitter RTL as e90167a), the transmitter missed the egress clock on label seeds 1 and 4 and overlay seeds 1 and 3, by 0.18 to 0.58 ns. Every failing endpoint in `u_link_tx` was a bit of `held_data` or `held_rest`, launched by `close_bytes`. The fix takes the byte count off that path without adding a stage, and the ports behave as before cycle for cycle.

### Cause

The close stage held the last word's byte count, and the tail was built from it in the same clock. Each of the 12 tail bytes compared the count with every value from 0 to 8 and then chose between a data byte, one of the four FCS bytes and zero. The word code, spill flag and spill count were worked out from the same count into `held_code`, `held_spill` and `held_last`, and the synthesized logic shared its compares between the two. These are the routed lines of label seed 4:

```
Clock $glbnet$u_shell.clk_egress: period 6.67 ns, 10038 endpoints, 10 failing, worst slack -0.58 ns (138.08 MHz), total -2.9 ns
  path -0.58 ns into u_shell.u_link_tx.held_data_TRELLIS_FF_Q_43.DI
      0.40  u_shell.u_link_tx.close_bytes_TRELLIS_FF_Q_2.Q
      1.49  u_shell.u_link_tx.tail_LUT4_Z_9_D_LUT4_Z_1_C_LUT4_Z.F
      4.42  u_shell.u_link_tx.tail_LUT4_Z_57_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
      7.12  u_shell.u_link_tx.tail_LUT4_Z_57.F
      7.24  u_shell.u_link_tx.held_data_TRELLIS_FF_Q_43.DI
```

### Fix

The count is decoded from `trim_bytes` and `trim_eof`, which are registers, and the decode is loaded into the close stage on the same enable as the word. The registers below replace `close_bytes`, `close_sof` and `close_eof`.

| Register | Bits | Content |
|---|---|---|
| `close_keep` | 8 | data byte kept in the tail, set for every byte of a word that is not the last |
| `close_end` | 9 | one-hot count of a last word of 0 to 8 bytes, so FCS byte k goes to byte count + k |
| `close_code` | 4 | word code that `held_code` used to compute |
| `close_spill`, `close_last` | 1, 3 | spill flag and spill count that `held_spill` and `held_last` used to compute |

Each tail byte is now an AND-OR of registers, with at most one data term and four FCS terms. A last word with a count above 8 sets no end bit and keeps its data, as before.

### Results

Out-of-context runs are `UNITS=link_tx JOBS=2 flow/ooc_link.sh BUILD 1 2 3`.

| Transmitter | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| e90167a | 1,563 | 0 | 868 | 234.08 MHz | 220.60 MHz | 223.81 MHz |
| 7b955d4 | 1,429 | 0 | 887 | 241.96 MHz | 228.62 MHz | 235.24 MHz |

The unit already passed 200 MHz out of context, so nextpnr's critical path did not show the tail in either state. To measure the tail itself, the same netlists were placed again on seed 1 with `--sdf` and every register input was timed against 5 ns from the SDF. This was a scratch script built on the SDF reader of `flow/sta.py`, because `flow/sta.py` finds clocks through global buffers and an out-of-context run has none. The seed 1 Fmax of those runs was 206.83 MHz before and 241.96 MHz after. Note that the first figure differs from the 234.08 MHz above for the same netlist and seed.

| Worst path, seed 1 | e90167a | 7b955d4 |
|---|---|---|
| into `held_data`, `held_rest` or `held_code` | slack 0.79 ns, from `close_bytes`, 4 LUT levels | slack 2.02 ns, from `close_end`, 2 LUT levels |
| into `close_keep` or `close_end` | | slack 1.56 ns, from `trim_eof`, 4 LUT levels |

The worst paths after the change are outside the tail: `frame_crc` back to itself on seed 1, `fold_crc` into `trim_crc` on seed 2 and `taken_data` into `term_crc` on seed 3, all four LUT levels. The new decode has four levels because ABC builds `close_end` on the chain of compares it made for `close_keep`.

Synthesis of the full design at 7b955d4 (`flow/synth.sh VARIANT 6`) gave 21,821 LUT4 and 18,891 FF for label (21,932 and 18,872 in the release build of 206728e) and 25,140 LUT4 and 24,086 FF for overlay (25,251 and 24,067). `flow/compare_shell.py` reports identical shell netlists of 17,908 cells and 0 problems in both variants.

### Checks

The old and new transmitters were compared in a scratch miter on the same inputs, with reset asserted in the first cycle and `in_ready`, `sent_word` and `nibble` compared in every later cycle. With `crc32` replaced in both copies by the same XOR stub, SymbiYosys (`abc pdr`) proved the miter in a few seconds, unbounded. With the real `crc32`, on the RTL of c2e359b, BMC with `smtbmc yices` was stopped at step 10 after about four minutes and `abc pdr` kept timing out at frame 9, so equivalence including the real CRC trees is not proven. Each fault below was planted in a copy of the new `link_tx.sv` and run in the stubbed miter.

| Fault | Result |
|---|---|
| `close_keep` compare `<` in place of `<=` | fails at step 9 |
| `close_end` set for one byte more | fails at step 9 |
| EOF code count one high in `close_code` | fails at step 9 |

| Run at 7b955d4 | Result |
|---|---|
| `bash flow/lint.sh build/lint` | clean |
| `bash tb/unit/link/run.sh` | 24,357 passed, 0 failed |
| Label `ci`, `burst`, `errors`, `reset_egress`, seed 1 | 30, 25, 23 and 29 passed, 0 failed |
| Overlay `ci`, `errors`, `reset_egress`, seed 1 | 30, 23 and 29 passed, 0 failed |
| Overlay `burst`, seed 1 | 24 passed, 1 failed, egress busy 98.45 % against 99 % |

The overlay `burst` failure is the known shortfall of egress use. The run of e90167a gave the same PASS and FAIL lines with the same times.

### Not run

No full-size place and route was run, so the egress figures of the full design after this change are not known. The new decode into `close_end` is the path to look at first there. The top-level scenarios ran on seed 1 only.
