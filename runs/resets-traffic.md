# Resets that meet traffic

Five faults let a reset of one domain meet a frame in flight and leave it doubled, uncounted, counted wrongly or late. All of them were found at commit b88b76f and mended in `link_rx`, `encap_shell`, `credit_driver` and `dispatcher`.

## Causes and fixes

**Ingress FIFO written more than once.** The FIFO took its write on `rx_valid` while the receiver watched `rx_ready`, which comes from a registered room flag and rises two ingress cycles after the FIFO's own ready at the end of a hold. A first entry held in the receiver's output register was written on each of those cycles and once more, so one frame opened three in the dispatcher. The FIFO is now written on `rx_valid && rx_ready`.

**Frames across a hold of the write side.** The receiver kept its output entry through a hold and wrote it when the crossing returned, so the frame was dispatched on a credit granted after the reset. A frame refused whole gave its credit back and raised `event_overflow`, which reached no counter. The receiver now takes the write side's hold. While it is high no word passes the frame decode, the open frame is cut through its end and every entry not yet written is dropped. Each frame whose first entry the hold kept out steps the never-reset frame-start count, so the dispatcher counts it with the frames lost in the FIFO. A frame that a full FIFO refuses whole is written later as a lone SOF entry with a flush end, which the dispatcher drops and counts, spending the frame's credit, so the credit is no longer given back.

**Sent words credited with their own jump.** The egress word count crossed without a valid bit, read zero while a core reset held the crossing, and on reopening the dispatcher credited the whole count when it was below 256. The count is now 15 bits under a constant valid bit, and a step is credited only between two valid samples.

**Good frame counted as flushed.** At a core reset the dispatcher added the frames waiting for egress to the flush count, but the transmitter still sent a frame whose EOF it had taken, `waiting` wrapped to 65,535, and the next core reset counted that many. The waiting frames are now counted once egress is found quiet after the crossing reset.

**Frame waiting out an egress reset.** The dispatcher dropped a frame only when its first FIFO entry arrived while the egress crossings were held. The receiver now marks the first entry of a frame whose SOF it decodes while the egress domain is in reset or its crossings are held (flush cause, no end), and the dispatcher drops that frame whenever the entry arrives.

## Results

Unit testbenches, seed 1, on the mended design, and on copies of the tree with one planted fault or an older file:

| Run | Before (fault or old file) | After |
|---|---|---|
| Link loopback, receiver keeps its output entry through a hold | 1,461 passed, 28 failed | 1,465 passed, 0 failed |
| Link loopback, refused frames not written | 1,460 passed, 2 failed | as above |
| Link loopback, egress mark not set | 1,463 passed, 1 failed | as above |
| Link loopback, open frame not cut at the frame decode | 1,464 passed, 319 failed | as above |
| Lane, first sent sample credited as a step | 7 passed, 2 failed | 9 passed, 0 failed |
| Lane, waiting frames counted at the reset | 8 passed, 1 failed | as above |
| Lane, marked first entry not recognised | 7 passed, 2 failed | as above |
| Lane, dispatcher of b88b76f | 3 passed, 6 failed | as above |

```
[426970000] write hold sweep done, 44 of 96 frames discarded whole
FAIL  frame 310 cut by a hold written after it            (output entry kept)
FAIL  1 frames refused whole: 0 flushed starts, 3 credits spent
ERROR at core cycle 174685: 65535 frames counted as waiting for egress
  frame end waiting at egress: 273 frames not delivered whole, 1114 drop events, 882 under DROP_FLUSH
ERROR at core cycle 177573: second core reset: 4 credits of 57 words outstanding at idle, above the limit of 191
ERROR at core cycle 170713: frame 1912 of kind 5 ended good   (marked frame dispatched)
```

The old dispatcher with the new testbench also fails the earlier scenarios, because it reads the sent count without its valid bit. The lane testbench's sink now holds taken words while egress is stopped, as the transmitter does, and counts a frame as sent with its last word.

Top-level scenarios, seed 1, at the final receiver (`bash tb/top/run.sh --variant V --scenario S`):

| Scenario | Label | Overlay |
|---|---|---|
| `reset_core` | 30 passed | 30 passed |
| `reset_egress` | 29 passed | 29 passed |
| `reset_ingress` | 27 passed | 27 passed |
| `reset_egress_loaded` | 25 passed | 25 passed |
| `credit_lost` | 27 passed | 27 passed |
| `credit_withdraw` | 26 passed | 26 passed |
| `ci` | 30 passed | 30 passed |
| `burst` | 25 passed | 24 passed, 1 failed (egress busy 93.64 % against 99 %, known issue 2) |

The same eight overlay scenarios gave the same counts at b88b76f, with `burst` failing the same check. `reset_core`, `reset_egress` and `reset_egress_loaded` also pass on seeds 2 and 3 in both variants (30, 29 and 25 checks), and `make fourstate` passes 7 of 7 in both variants.

The dispatcher timed alone (`flow/ooc_lane.sh`, 120 MHz). The change adds about 20 LUT4 and 2 FF, and the spread between seeds is larger than any shift it causes:

| Dispatcher | LUT4 | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| label, b88b76f | 3,018 | 1,616 | 115.13 MHz | 125.00 MHz |
| label, after | 3,039 | 1,618 | 125.58 MHz | 121.62 MHz |
| overlay, b88b76f | 3,230 | 1,676 | 126.49 MHz | 124.55 MHz |
| overlay, after | 3,233 | 1,678 | 123.09 MHz | 121.71 MHz |

The receiver timed alone (`flow/ooc_link.sh`, 200 MHz). The first build summed the purged starts in one adder behind the output registers, with its worst path from `out_sof` into the count. Summing them over two more registers put the worst path back in the word pick. The start seen at the frame decode during a hold was first registered once before the sum, and is now added in the cycle after its decode, so that a SOF in the last cycle of a hold reaches the count crossing's gray register two ingress cycles (13.3 ns) after the write side is released. The core side of the crossing takes its first sample more than two core cycles (22.2 ns) after that release.

| Receiver | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| b88b76f | 1,528 | 1,044 | 233.86 MHz | not run | not run |
| one adder | 1,557 | 1,058 | 174.76 MHz | not run | not run |
| purge sum registered | 1,552 | 1,070 | 216.78 MHz | 221.98 MHz | 223.02 MHz |
| after, decode start added at once | 1,575 | 1,069 | 224.72 MHz | 222.67 MHz | 223.96 MHz |

At the final commit both variants synthesize (`make synth`, 18,097 shell cells in each, `compare_shell` 0 problems), `make lint` is clean, every unit testbench passes (`flow/unit.sh`, the link loopback on seeds 1, 6 and 12 and the seven skew patterns with 1,459 to 1,468 checks each), the lane testbench also passes 9 of 9 in the label variant on seed 5, and `make mutants` catches 4 of 4 live planted faults.

## Not checked

No top-level scenario sweeps a reset across a frame's arrival, because the top-level testbench is written apart from this change. The shell's write enable and the receiver's discard count meeting the dispatcher's first sample after a core reset were therefore only exercised by the existing reset scenarios. That the last discard of a hold reaches the count before the core's first sample after it rests on the handshake's cycle counts above. A throwaway Verilator harness (not kept in the tree) of the FIFO, the count crossing, the reset copies and the dispatcher's sample condition, with a discard at every held ingress edge, swept the core reset's release over 76 points of the clocks' common period at 6 core clock offsets. With the final latency every one of the 456 first samples held every discard, as it did with one ingress cycle more, while three cycles more missed discards in 305 runs. Simulation has no metastability, so a synchronizer resolving a cycle early on either side is not covered. In 151 runs the first sample also held a write made at the earliest cycle after the hold. In the engine that write cannot be a frame start, because the hold clears the driver's credits and no pulse follows for at least 32 words, so any SOF in that time is uncharged and writes nothing. A frame that missed the sample would be counted at the next crossing reset. The crossings check was not run, because nothing was placed and routed, so the sent count's new top bit has not been seen in `flow/crossings.py`. The receiver keeps at most 15 frames refused whole, and frames cut at the core-egress crossings are counted only when egress is next quiet, so under traffic with no gap of 32 word times their count is late.

## Receiver timing in the full design

Timed alone the receiver still met 200 MHz, but place and route of both variants on seeds 1 to 4 with this receiver missed the 150 MHz ingress clock in all eight runs (123.69 to 148.24 MHz). Almost every failing endpoint was in `u_link_rx`, on two groups of paths of eight to ten LUT levels, here from label and overlay on seed 1:

```
Clock $glbnet$u_shell.clk_ingress: period 6.67 ns, 5390 endpoints, 16 failing, worst slack -1.42 ns (123.69 MHz), total -5.6 ns
  path -1.42 ns into u_shell.u_link_rx.dropping_next_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_DI.DI
Clock $glbnet$u_shell.clk_ingress: period 6.67 ns, 5390 endpoints, 16 failing, worst slack -1.20 ns (127.19 MHz), total -6.2 ns
  path -1.20 ns into u_shell.u_link_rx.code_sof_LUT4_C_Z_TRELLIS_FF_Q.DI
```

The first group ran from the write-side hold through the refused-frame count's decrement, saturation test, increment and zero test into `entry_due` and `back_clear`. The second ran from the decoded code flops through the frame-state check into the frame-state stage, which also takes the lock, credit and hold terms. Each frame code is now judged a stage earlier against each frame state it can meet (`bad_hunt`, `bad_outside`, `bad_inside`, beside the existing look-ahead decode), so the frame-state stage only selects one flag. Whether a refusal stays pending is now taken from the count being one or full, and the count steps by one either way through a mux, so no adder lies ahead of the look-ahead registers. No cycle moved. A Yosys equivalence check of the receiver at 340b5ab against the new one (`equiv_make`, `equiv_simple -seq 4`, `equiv_induct -seq 4`) proves all 3,468 matched signals, so the discard count still reaches the count crossing two ingress cycles after the write side is released, as argued above. The same check reports 4 unproven signals with the saturation bound planted at 14 and 1 with a SOF dropped from the OUTSIDE check.

The deepest LUT4 path into each group of receiver flops was counted in the shell netlist that `flow/synth.sh` maps on its own, from any flop or port of the shell, with each carry chain counted once. A first version that registered the one and full flags from the new count put the entry state at 9 levels, so the flags are decoded from the registered count instead.

| Receiver flops | Before | After |
|---|---|---|
| frame state and word hand-off | 10 | 8 |
| entry state and look-ahead | 8 | 7 |
| discard count | 6 | 3 |
| length stage | 6 | 5 |
| word pick | 6 | 5 |

The receiver timed alone (`UNITS=link_rx flow/ooc_link.sh`, 200 MHz). Its worst path stays in the CRC terms and the length stage, with four or five logic levels on every seed before and after:

| Receiver | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 340b5ab | 1,575 | 1,069 | 224.72 MHz, 4 levels | 222.67 MHz, 5 levels | 223.96 MHz, 5 levels |
| after | 1,558 | 1,068 | 232.50 MHz, 4 levels | 238.27 MHz, 5 levels | 220.65 MHz, 5 levels |

After the change `make lint` is clean, the link unit testbench passes 28,677 checks with 0 failed (the loopback on seeds 1, 6 and 12 and the seven skew patterns, 1,459 to 1,468 checks each), and the loopback on seed 1 fails with the pending refusal planted to outlast its count (1,761 passed, 5 failed, `1 frames refused whole: 154 flushed starts, 3 credits spent`). The top-level scenarios on seed 1 pass in both variants with the same counts: `ci` 30, `reset_core` 30, `reset_ingress` 27, `retrain` 28, `clock_loss` 30, `credit_withdraw` 26, `reset_core_sweep` 129, `reset_core_third` 59 and `reset_egress_paused` 52. The four-state run in Icarus (`tb/top/run_icarus.sh`) passes 7 of 7 in both variants. The new decode flags have no reset, like the code flops they replace, and are loaded on every clock.

Place and route of the full design was not run after the change, so whether the ingress clock now meets 150 MHz on seeds 1 to 4 is not known. Eight LUT levels remain in the frame-state stage, where the lock, credit and write-hold terms still meet the selected flag, and a credit driver path from the write-side hold failed by 0.66 ns on label seed 3 and is not touched here.
