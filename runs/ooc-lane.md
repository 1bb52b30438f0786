# Lane path out-of-context timing

The dispatcher, the insertion shifter and the merger are each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed out of context with nextpnr-ecp5 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static`, seed 1). The core units are timed at 120 MHz and the merger at 200 MHz, a third above their 90 MHz and 150 MHz clocks, so that routing in the full design has room. You run it with `flow/ooc_lane.sh [build folder] [unit ...]`, and `SEED` selects the placer seed. The dispatcher is timed in both variants (`dispatcher-0` label, `dispatcher-1` overlay), because its largest header and charge differ. The shifter and merger have no variant parameter. The script prints one line a run and fails when a run misses its clock or has no timing result.

Out of context, nextpnr times only paths between registers. Paths from the unit's input ports (`pay_ready`, `desc_ready`, `order_ready`, `pay_used`, the walk reports, `out_ready`) are not bounded here.

## Results

Cell counts are from Yosys, Fmax from the routed design. The figures before were measured with this flow on the design as it stood, so they differ from the earlier ones taken with the default placer and wide LUTs (96.2, 91.2 and 215.2 MHz).

| Run | Target | Fmax before | Fmax after | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| dispatcher-0 | 120 MHz | 96.1 MHz | 117.5 MHz | 2,608 to 2,625 | 258 to 237 | 1,213 to 1,278 | 0 |
| dispatcher-1 | 120 MHz | 99.8 MHz | 122.5 MHz | 2,631 to 2,661 | 258 to 237 | 1,213 to 1,326 | 0 |
| insert_shift | 120 MHz | 92.8 MHz | 148.1 MHz | 1,359 to 1,482 | 42 to 47 | 425 to 703 | 4 |
| merger | 200 MHz | 165.2 MHz | 231.2 MHz | 278 to 275 | 0 | 82 | 0 |

The label dispatcher misses 120 MHz by 2 % and stays on the known-issues list with 117.5 MHz. It still closes 90 MHz out of context with 30 % margin. Every other run meets its target.

## Insertion shifter

The path ran from the payload block RAM output through the byte count sum `carry_bytes + fifo_bytes` and the end-of-packet compare to the counter update enables. The EBR clock-to-output alone took 4.3 ns of the 10.8 ns.

```
base  from payload_fifo.memory.0.3 to cnt_in_bytes  10.77 ns, 5 LUT, routing 4.93
after from out_valid to out_data                     6.75 ns, 7 LUT, routing 4.81
```

The RAM output now passes a two-entry register stage before the shifter uses it, and the RAM read address depends only on whether the stage has room. The backlog shown on `pay_used` includes the staged beats. A payload beat reaches the shifter output one core cycle later than before. The first egress word of a frame is always a header beat (H is at least 18 bytes), so the unloaded latency of the specification's latency budget (Latency and flow control, D7) is unchanged. The first build of the stage overwrote its second entry while it was full, and the lane testbench failed in every seed with payload beats missing (see Planted faults).

## Merger

The step and fence decisions chained the lane choice (`state`, `current`, `order_lane`) into the lane head decode, then into `word_step`, and that drove the enables of every output register.

```
base  from state to out_abort   6.05 ns, 7 LUT, routing 4.40
after from current to state     4.33 ns, 5 LUT, routing 3.03
```

Each lane head is now decoded on its own (beat, packet, drop, marker, short) and the lane choice selects among the decoded flags last. The output registers load whenever the last word has gone, so their enable is `out_valid` and `out_ready` alone. Only a word or an ABORT makes `out_valid` high, and an ABORT word now carries whatever data was last selected instead of zero. The transmitter ignores data on an ABORT word. The lane testbench gives the same owed-count comparison totals as before the change in all seven runs, which shows the same cycle behaviour.

## Dispatcher

Twelve changes were tried, each measured in both variants. The first path ran from the ended-frame records through two 16-bit frame-word sums and their difference into the owed count stage.

```
base dispatcher-1  from record_bytes[0] to stage_queue[0]   10.02 ns, 5 LUT, routing 6.52
after dispatcher-0 from read_slot to buffer                  8.51 ns, 9 LUT, routing 6.49
after dispatcher-1 from pay_lane to count                    8.17 ns, 11 LUT, routing 5.79
```

| Attempt | Change | Label | Overlay | New worst path |
|---|---|---|---|---|
| base | | 96.1 | 99.8 | ended-record frame words into the owed count |
| 1 | the correction of an ended frame becomes `(L + offset) / 8` from a stored offset, the byte count is kept padded, the open frame's charge is held as header and payload parts, and the subtraction moves into the sum stage | 100.6 | 98.2 | take, taken bytes sum, padding sum |
| 2 | the length check counts the expected bytes down, both padded sums run beside the take, the take compare uses 4 bits | 97.6 | 101.0 | take, byte mask, placement shifter |
| 3 | the entry is placed unmasked, only the final beat is cleared past the count, the buffer loads every entry outside a frame | 107.3 | 112.6 | flush timer compare, dispatch, entry enable |
| 4 | the flush timer's nonzero flag is registered | 107.2 | 117.1 | dispatch, consume, enable of every entry bit |
| 5 | entries wait in two slots and taking one moves the read slot | 117.4 | 125.2 | slot distributed RAM read |
| 5a | the slots are registers instead of distributed RAM | 126.7 | 117.6 | dispatch into the frame error enable |
| 6 | the dispatchable flag is computed on the way in, the room check splits by emit, the frame error is no longer loaded at dispatch | 118.2 | 111.5 | placement shifter, record flag writes |
| 7 | ended flags are cleared when the report takes them | 118.6 | 117.2 | dispatch into the buffer select |
| 8 | the buffer replaces bytes from the count up, a first entry is stored rotated | 117.4 | 118.4 | state, placement shifter, buffer |
| 9 | the shift amount is the count alone | 117.5 | 119.8 | queue head, ended flag read, charge stage |
| 10 | ended flags are dropped, a lane head is open exactly when it is the open frame and the only one queued | 113.6 | 120.3 | flush, dispatch, charge registers |
| 11 | count thresholds become table lookups, the final-beat test leaves the flush out of dispatch | 117.5 | 122.5 | slot select, placement shifter, buffer |
| 12 | a second read-slot register selects the payload bytes | 117.3 | 111.8 | take into count, reverted |

Attempt 11 is committed. In every attempt from 5 on, the design varies by about 5 % between nearly equal netlists, and the worst path changes between the gearbox data path and the dispatch decision. The remaining label path is the repack gearbox. It takes the slot select, a byte shifter of 37 positions over 48 bytes, the emitted-beat window and the keep select, 9 LUT levels of which 6.5 ns is routing. Closing it would take a second shifter for the emitted window or a pipeline stage between the placement and the buffer, and the stage would move the payload beats a cycle later than their charge.

The dispatcher's port behaviour is unchanged cycle for cycle. Every one of the seven testbench runs gives the same owed-count comparison total after each dispatcher change as it gave with only the shifter stage added. The owed-count pipeline keeps its length of three cycles from a charge to `owed_words`.

## Testbench results

The lane testbench was rerun after every change, overlay at seeds 1 to 4 and label at seeds 5 to 7. The committed design passes all seven scenarios in all seven runs.

| Run | Result | Owed-count comparisons | 100 small frames |
|---|---|---|---|
| overlay, seed 1 | 7 passed, 0 failed | 132,539 | 675 core cycles |
| overlay, seed 2 | 7 passed, 0 failed | 136,084 | 684 core cycles |
| overlay, seed 3 | 7 passed, 0 failed | 124,547 | 647 core cycles |
| overlay, seed 4 | 7 passed, 0 failed | 131,958 | 678 core cycles |
| label, seed 5 | 7 passed, 0 failed | 109,866 | 677 core cycles |
| label, seed 6 | 7 passed, 0 failed | 106,579 | 684 core cycles |
| label, seed 7 | 7 passed, 0 failed | 104,217 | 674 core cycles |

Before the changes, overlay seed 1 took 657 core cycles for the 100 small frames. With the shifter's stage it takes 675, against the limit of 720.

## Planted faults

Each fault was planted in a scratch copy of the tree, and the check was run on the copy. The flow script also failed on the design before the changes, with all four runs below their clocks.

| Fault | Check | Result |
|---|---|---|
| merger source does not parse (`endmodule` misspelt) | `flow/ooc_lane.sh` | `merger has no timing result`, exit 1 |
| shifter stage overwrites its second entry while full | lane testbench | 2 to 4 of 7 scenarios failed in every seed, payload bytes 16 on out of place |
| dispatcher treats a lane head as open when two frames are queued | lane testbench, overlay seed 1 | 7 of 7 failed, `owed words 166, model 110` from core cycle 102 |
| merger closes an open frame with ABORT only while a crossing is held | lane testbench, overlay seed 1 | random traffic: bad frames not aborted, design did not drain |

## Not checked

- Only placer seed 1 was run. Nearly equal netlists moved by about 5 %, so the label and overlay dispatcher figures can swap on another seed.
- Input-port paths are not timed out of context. In the full design the `pay_used` compare and the `pay_ready` terms of the emit decision feed the dispatch and gearbox paths, and the shifter's `out_ready` feeds its step decision.
- No full-design place and route was run with these units.

## Core paths of the full-size runs

The routed reports of main at 9b74d71 (`flow/pnr.sh`, label seeds 1 and 2, overlay seeds 2 and 3) were read endpoint by endpoint from each run's SDF, with the arrival propagation of `flow/sta.py`, and every core endpoint under 1 ns of slack was listed with the register that launches it. Five kinds of failing path start or end in the dispatcher, the shifters or their payload FIFOs. None is long in logic. Each ties a far register, or a slow block RAM output, to a wide enable through a decision that the enable does not need.

```
-1.27  u_core.g_lane[0].u_shift.payload_fifo.read_next -> ...payload_fifo.write_pointer.DI   5 levels, overlay seed 3
-0.85  u_shell.g_lane_fifo[1].u_slice.in_ready -> u_core.g_lane[1].u_shift.out_data.LSR      7 levels, overlay seed 2
-0.70  u_core.g_lane[1].shift_flush -> u_core.g_lane[1].u_shift.cnt_set.CE                   5 levels, overlay seed 3
-0.17  u_shell.ingress_held_core -> u_core.u_dispatcher.record_offset[0].CE                  8 levels, label seed 1
-0.04  u_shell.u_order_slice.in_ready -> u_core.u_dispatcher.desc.CE                         4 levels, overlay seed 3
```

### Causes and fixes

The payload FIFO's write enable waited on its fill, the difference of the two pointers, and the write pointer's increment and the block RAM byte enables sat behind it (3.9 ns in the subtractor alone). The fill and the read flag are now registers of their own in `sync_fifo`, updated with the pointers, so the write enable and the read address start from flops. The ports give the same values in every cycle. This is the only change outside the dispatcher and the shifter, and the shifter is the only user of `sync_fifo`.

The shifter's step decisions waited on the ready of the lane output slice, a flop at the egress edge of the die, and every output, carry and payload stage register hung on them. The shifter now steps on the flag of a spare output register. A beat that finds the output register full waits there, and a beat passes straight through while the slice takes every beat, so no cycle is added. The far ready only moves beats between the two registers. On a flush only the youngest beat is withdrawn, an unended output beat with nothing behind it, so no packet loses a beat from its middle. The counter update fields load every cycle, because they only count with `cnt_valid`, and the second entry of the payload stage loads while it is free.

The dispatcher's wide registers (the descriptor of each lane, the payload beat, the 256-bit repack buffer and the frame sums) were enabled by the dispatch decision or by `emit_full`, which carry the flush and the order slice's ready. They now load from flags that leave those out. A beat is final exactly when the count test passes, a lane's descriptor register loads while it is free, and the registers that a flush leaves unused load on a flush-free accept. The record writes of the open frame no longer include the flush, because they only happen outside one. The count adds both possible takes before the take is known, and a full beat takes the room flag registered with the current lane. A slot is written whenever it is free, so the write-off bit from the FIFO's block RAM is off its enable. Dispatch waits for an empty order register instead of one being taken, as it already did for the descriptor register. Frames are at least six entries apart, so no rate is lost, and the order register is empty for the first frame into an idle engine.

Two tries were taken back. Registering the ingress hold again inside the dispatcher failed four of seven lane testbench scenarios (`link loss during A: 172 drop events for 169 frames not delivered whole and 2 lost in the ingress FIFO`), most likely because the lane testbench still presents an entry in the first cycle of the hold and the dispatcher then took it. The first spare register (b9d3b99) withdrew every unended beat from both registers, and a planted fault in that rule went unnoticed (see Planted faults), so it was reverted and the rule above replaced it.

### Results

Full-size runs, `bash flow/pnr.sh build/synth/<variant>-6/encap.json <out> <seed>`, figures from `flow/sta.py`. Lane units are the dispatcher, the shifters and the payload FIFOs.

| Run | RTL | Core (MHz) | Failing core endpoints | Of them in lane units |
|---|---|---|---|---|
| label seed 2 | 9b74d71 | 91.12 | 0 | 0 |
| label seed 2 | f2c45ef | 75.88 | 320 | 312 |
| label seed 2 | 1350476 | 95.01 | 0 | 0 |
| label seed 2 | 5fd7585 | 88.22 | 2 | 2 |
| label seed 2 | 25772dc | **95.17** | 0 | 0 |
| overlay seed 2 | 9b74d71 | 74.90 | 102 | 60 |
| overlay seed 2 | f2c45ef | 70.33 | 22 | 0 |
| overlay seed 2 | 1350476 | not routed | | |
| overlay seed 2 | 5fd7585 | 77.34 | 16 | 0 |
| overlay seed 2 | 25772dc | **79.19** | 20 | 0 |
| label seed 1 | 9b74d71 | 81.83 | 8 | 2 |
| label seed 1 | 1350476 | 94.52 | 0 | 0 |
| overlay seed 3 | 9b74d71 | 68.76 | 164 | 118 |
| overlay seed 3 | 1350476 | 81.20 | 18 | 4 launched in the shifters |

At f2c45ef the label run carried the far ingress hold and lane ready into the frame sums, the repack buffer and the payload stage (-1.62 ns from `ingress_held_core`, -0.83 ns from the slice ready into `skid_entry`), which 1350476 took off. At 5fd7585 the slice ready still reached the shifter's `state` (-0.22 ns), which the spare register of 25772dc removed. Overlay seed 2 at 1350476 did not finish routing. Its overuse swung between 2 and 87 wires from iteration 200 to 554, and it was stopped after 36 minutes. At 25772dc the failing core endpoints of both variants are all in the chain table and the chain core, and the label core meets 90 MHz with 0.60 ns to spare. The nearest lane paths are the shifter's payload rotate from `carry_bytes` into `out_data` (0.12 ns of slack, overlay) and the shifters' `drop_cause` into the host bridge's per-cause sum (0.35 ns overlay, 0.60 ns label, where it is the worst core path). The second failed by 0.36 ns on overlay seed 3 at 1350476. It ends in the shell, behind the sum over three drop ports that the bridge forms before its register, and it was not changed.

Out of context, with the yosys and nextpnr commands of `flow/ooc_lane.sh` (the script itself at 9b74d71, the same commands one run at a time at 25772dc), in MHz against 120:

| Run | 9b74d71 seed 1 | seed 2 | seed 3 | 25772dc seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| dispatcher-0 | 124.19 | 123.18 | 124.46 | **115.13** | 125.00 | 123.21 |
| dispatcher-1 | 123.64 | 121.91 | 123.26 | 126.49 | 124.55 | 129.45 |
| insert_shift | 153.61 | 140.67 | 136.46 | 145.45 | 166.81 | 166.14 |

The label dispatcher misses 120 MHz on seed 1. Its path runs from `entry_valid` through the room test and the accept into the `frame_cause` reset, 7 logic steps of 8.69 ns, of which 6.74 ns is routing. The figures move by up to 15 % between nearly equal netlists: at 1350476 the same runs gave 122.22, 120.76 and 123.27 (label) and 128.68, 110.98 and 125.68 (overlay), with the overlay miss in the repack gearbox. At 25772dc the dispatchers have 3,018 and 3,230 LUT4 (2,951 and 3,149 before) and the shifter 1,706 LUT4 and 864 flops (1,478 and 714). The full netlists grew by 488 LUT4 (label, 21,942) and 654 LUT4 (overlay, 25,323), and both by 301 flops.

### Testbenches

Every run below is at 25772dc.

| Check | Result |
|---|---|
| `flow/lint.sh` | clean |
| lane testbench, overlay seeds 1 to 4, label seeds 5 to 7 | 7 of 7 scenarios pass in every run |
| credit testbench (the credit driver, not changed) | 33 passed |
| top-level ci, burst, burst_long, stages, errors, flush_marker, reset_core, credit_lost, credit_invented, credit_withdraw, stall_long, both variants, seed 1 | 21 of 22 pass, overlay burst fails as before at 98.45 % egress use against 99 % |
| `flow/synth.sh`, both variants, then `flow/compare_shell.py` | 0 problems, shell 17,346 cells in both |
| top-level flush_stopped, reset_egress_loaded, reset_egress, reset_ingress, retrain, clock_loss, both variants, seed 1 | 11 of 12 pass, label retrain fails its drop counts as before (`DROP_COUNT1 to DROP_COUNT7 against the model, 2 wrong`) |

The `stages` scenario gives 612.3 ns (label) and 632.3 ns (overlay) of unloaded latency, the same as main, against the specification's T_u of 620.0 and 640.0 ns. No cycle was added between the first ingress word and the first egress word.

The payload FIFO, the shifter's loads and the dispatcher's beat, descriptor, slot, count and buffer loads leave the lane testbench's runs unchanged, each scenario ending at the same core cycle with the same number of owed-count checks as at 9b74d71. The open-frame report without the flush (f2c45ef) changed the runs from about core cycle 91 of overlay seed 1, where a walk report comes a cycle apart, although the expression equals the old one outside a flush. The cause of that difference was not found. 1350476 and 5fd7585 match f2c45ef cycle for cycle, and the spare register changes the cycles at the lane output by design.

### Planted faults

Each fault was planted in a scratch copy, and the lane testbench (overlay, seed 1) was run on it.

| Fault | Result |
|---|---|
| `sync_fifo` read flag compares the old read pointer | 0 of 2 passed, `frame 3 (S 808, H 400, kind 0) byte 400 is 00, expected 27` |
| dispatcher marks a final beat without bytes as not last | 0 of 2 passed, `owed words 184, model 186` |
| a beat that finds the output register full is lost instead of waiting in the spare | 0 of 2 passed, `frame 1 has 524 bytes, expected 684` |
| b9d3b99 withdraws the output beat in front of an ended spare beat | 7 of 7 passed, and so did top-level label flush_stopped, stall_long and reset_egress_loaded |
| 25772dc withdraws the output beat with a beat behind it | 7 of 7 passed, and so did top-level label flush_stopped |

The last two faults were not caught. No testbench reaches a flush while the spare register holds a beat, so the flush rule of the spare register is checked by reading only.

### Not checked

- A flush with a beat in the spare register is not reached by any testbench, as above.
- Only seed 2 of each variant was routed at 25772dc. The label seed 1 and overlay seed 3 runs are of 1350476.
- The ingress hold still reaches the dispatch decision from the shell's single register, and the shifters' drop events reach the host bridge's sum from across the die.
