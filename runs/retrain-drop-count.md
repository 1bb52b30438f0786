# Drop count of a frame cut by a bit slip

In label `retrain`, seed 1, the receiver lost lock at 80.35 µs and counted an EOF and S mismatch 10 ns later, so `DROP_COUNT6` read 1 and `DROP_COUNT7` read 0. The specification (section Links) counts a frame cut by loss of lock under `DROP_FLUSH`.

## Cause

The testbench slips the whole ingress link by one bit inside a long frame. After a slip the frame pair's code is read across two sent words. With the sender's DATA (0x3) and HOLD (0x4) codes, a one-bit late slip reads DATA as 0x6 (IDLE_EMPTY), which costs lock at once, but reads a HOLD after DATA or HOLD as 0x8, a valid EOF with one byte. `link_rx` then ends the frame there, the length stage finds it short of S and sets `DROP_MISMATCH`, and only the next word, now outside a frame, breaks the grammar and costs lock. Which of the two happens depends on the word where the slip falls, which is why earlier runs saw the fault come and go.

The receiver cannot tell such an EOF from the end of a bad frame when it decodes it. It knows one or two words later, when lock is lost. The end entry leaves the receiver's output stage three clocks after its word is decoded, and `locked` is then already low if either of the two following words broke the grammar, so the decision costs no latency.

## Fix

`link_rx` counts a frame that ends in error (CRC or mismatch) under `DROP_FLUSH` when `locked` is low as its end entry is written, that is, when lock was lost on one of the two words after its last word. A good end keeps its EOF. The specification (section Links) and the data formats document (section Unit interfaces) now give this rule, and say that a frame whose lock loss comes later keeps its own cause, so every frame lost to a link loss is still read in `DROP_COUNT5` to `DROP_COUNT7`.

The alignment testbench (`tb/unit/link/tb_rx_align.sv`) gains slip trials. A frame of 120 bytes with HOLD words at 40 percent is slipped by -2, -1, +1 and +2 bits at every bit from its second word to two words past its end. The testbench reads the frame grammar itself from the words at the offsets the receiver held before the slip, finds the frame's last word and the word that costs lock, and demands `DROP_FLUSH` when the loss lies within two words of the end, `DROP_CRC` or `DROP_MISMATCH` when it lies further, and `DROP_FLUSH` for any frame that slipped words open. The receiver must then relock and pass a frame.

The top-level testbench judges every errored EOF end of the receiver in `retrain` and `clock_loss` against the lock loss after it, with the same rule, and moves a frame cut by the slip that keeps its own cause from the expected `DROP_COUNT7` to `DROP_COUNT5` or `DROP_COUNT6`.

## Results

Unit runs are `bash tb/unit/link/run.sh build/unit/link` at commit 133da32. Top-level runs are `bash tb/top/run.sh --variant V --scenario S --seed N` at commit 133da32, and on the old receiver with the new testbench (the `link_rx.sv` of 9b74d71 in a copy of the tree).

| Run | Old receiver | New receiver |
|---|---|---|
| Alignment testbench, slip trials | 4,623 passed, 274 failed | 4,897 passed, 0 failed |
| Label `retrain`, seed 1 | 26 passed, 2 failed | 28 passed, 0 failed |
| Label and overlay `retrain`, seeds 1 to 3 | not run | 28 passed, 0 failed each |
| Label and overlay `clock_loss`, seeds 1 to 3 | not run | 30 passed, 0 failed each |
| Label and overlay `ci`, `reset_ingress`, `errors`, seed 1 | not run | 30, 27 and 23 passed, 0 failed each |

```
[1606659000] slips done, 507 trials, 224 cut, 272 ended early by an EOF, 272 of those flushed and 0 far from the lock loss, 1 frames opened by a slip
FAIL  slip of -2 at bit 4: frame ended at word 2, lock lost at word 3, cause 6, expected DROP_FLUSH
[   83.33 us] FAIL: frames ended in error count as flushed only next to a lock loss, 1 errored EOF ends, 1 of them next to a lock loss, 1 wrong, 0 cut by a slip under their own cause
[  155.84 us] FAIL: DROP_COUNT1 to DROP_COUNT7 against the model, 2 wrong, 1 frames flushed, 0 of them lost on the link before the receiver
```

The first line is from the new receiver and the other three from the old one. On the new receiver the label `retrain` seed 1 frame was the only errored EOF end, next to its lock loss, and it counted under `DROP_FLUSH`. No other run of the table met an errored EOF end near a lock loss.

## Timing of the receiver alone

`link_rx` at 12 pairs was synthesized and placed alone with the commands of `flow/ooc_link.sh` (`--out-of-context --placer static --freq 200`), seeds 1 to 3 side by side, for the receiver of 9b74d71 and the one of 133da32. The new receiver misses 200 MHz on seeds 2 and 3. Its worst path runs from the frame stage through the write-off and entry select into `out_data`, a path the change does not touch, while the old receiver's worst path lies in the data CRC.

| Receiver | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 9b74d71 | 1,630 | 1,040 | 215.01 MHz | 215.84 MHz | 219.68 MHz |
| 133da32 | 1,622 | 1,040 | 211.77 MHz | 197.51 MHz | 197.43 MHz |

A variant that registers the lost-lock condition for the output stage (`!locked || violation` a clock earlier, the same two words) gave 211.19, 209.60 and 194.14 MHz, so it was not taken.

## Not checked

No slip trial ended a frame in error more than two words before the lock loss, so the branch of the rule in which a frame keeps its own cause has not been seen in simulation. It needs slipped words that first read as a SOF. The trials used one frame length and zero skew between pairs, and no slip fell inside the SOF word. The full netlists were synthesized again but not placed and routed after the change, so the ingress clock in the device was not measured.
