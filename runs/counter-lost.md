# COUNTER_LOST at a core reset that meets an update write

A core reset that begins within a core cycle after a lane writes an update
into its FIFO could make `COUNTER_LOST` jump by 256 (or 257 with one
update lost). The SRAM side takes a FIFO's losses as its write count less
its read count while both sides are seen held. The write side's hold rises
at once with the reset, but a write in the cycle before reaches
`written_gray` two core edges later, so for one SRAM cycle the hold was
seen beside the old count. When the reader had already taken the new word,
written less read fell by one, the modulo-256 total fell with it, and
`lost_sram`, which only steps up, went round 256 to meet it.

The fix is in `rtl/shell/counter_shell.sv`. The hold that crosses to the
SRAM side now comes from a core register (`held_final`) that rises a core
cycle after the written count has settled and falls a core cycle before a
new write can reach it. The loss count also follows only a total that is
less than 128 ahead of it, so a total that seems to fall never steps it.
The count still catches up within 86 SRAM cycles after the 43 updates that
one reset can lose on the SRAM side.

## Checks

The SRAM unit bench has a phase of 24 core resets asserted 0.5 to 10.4 ns
after a FIFO write on either lane. The top-level scenario
`reset_core_updates` sends the same burst of three frames (S = 64 to 200,
three chains) in every trial, each frame counting into a set of its own.
A timing trial finds the burst's update writes, then the `CONTROL` reset
write (0x101, held 2.3 µs, then 0x100) steps 25 ns a trial from 50 ns
before the first write to 50 ns after the last, in three passes 8 ns
apart. Both benches check that `COUNTER_LOST` rises by the updates missing
from the SRAM (the top level also against the updates seen on the lanes'
ports) and that the SRAM side's modulo-256 total never steps back.

```
[  290.42 us] SRAM-side loss total stepped back from 0 to 255
[  292.67 us] reset_core_updates trial 3: first SOF -329.2 ns after the write's last edge, core reset from 477.1 ns (aimed at 474) to 2773.5 ns after it, 3.8 ns after lane 0's last update write and 52563.6 ns after lane 1's
[  303.36 us] FAIL: reset_core_updates trial 3: COUNTER_LOST rises by the updates the counter shell lost, COUNTER_LOST +256, 1 updates offered to the counter shell, 1 added to their sets, 0 sets above their updates
```

## Runs

Verilator 5, `MAX_DEPTH` 6, RTL of 93c3792 before and f0a09f3 after, for
example `bash tb/top/run.sh --variant overlay --scenario reset_core_updates --seed 2 --build build/tb/overlay`.

| Run | Before | After |
|---|---|---|
| SRAM unit bench, seed 1 | 339 passed, 10 failed (+258 for 2 refused and none missing in 3 trials, total stepped back in 6) | 349 passed, 0 failed |
| overlay seed 1, 82 trials | 1 step back, 5 lane-port misses | no step back, 5 lane-port misses |
| overlay seed 2, 115 trials | +256 with none lost (trial 3), 5 steps back, 4 lane-port misses | no step back, 4 lane-port misses |
| overlay seed 3, 97 trials | 1 step back, 5 lane-port misses | no step back, 5 lane-port misses |
| label seed 1, 46 trials | +256 with none lost (trial 4), 2 steps back | 472 passed, 0 failed |
| label seed 2, 76 trials | +256 with none lost (trial 16), 1 step back, 4 lane-port misses | no step back, 4 lane-port misses |
| label seed 3, 70 trials | no reset within a core cycle of a write, 6 lane-port misses | same |

After the fix every trial of every run has `COUNTER_LOST` equal to the
updates that the counter shell lost. `ci`, `reset_core`, `reset_sram` and
`reset_core_sweep` pass on seeds 1 to 3 in both variants, `make lint`,
`make unit`, `make synth`, `make resets`, `make pack` and the four-state
runs of both variants pass. Timed alone (`flow/ooc_sram.sh`, seeds 1 to
3), the SRAM clock reaches 180.60, 195.81 and 187.41 MHz against 178
(196.27, 193.76 and 196.31 before), with the worst paths in the
controller and the FIFO read, not in the new logic. The shell grows by 4
flops, 2 LUTs and 4 carry cells.

## Other count crossings

The other places where a count crosses under a hold and is subtracted or
chased were read, and none was changed:

* The read count of each update FIFO steps in the cycle of a read, and the
  read side's hold blocks the next read at once, so it is final.
* The SRAM reset case of the same write count took a non-final count too,
  but there the reader is held first, so the total only rose a cycle
  late. The new hold covers it.
* The controller's loss (`taken_count - written_count` while its pipeline
  is empty) and the counts that cross to the reference domain for
  `COUNTER_LOST` stay in one domain or carry no hold.
* The dispatcher's `fifo_lost` takes the first sample of the frame-start
  count after the crossing returns, drops a difference above 512 rather
  than wrapping, and is added once, never chased. Whether a discard in
  the last cycle of the write side's hold always reaches that first sample
  was not derived again here.
* The sent-word count restarts at its first valid sample, and the frame
  counts are stepped against their last valid sample and harvested only
  after 32 quiet egress cycles.
* The credit driver chases the grant count, which is frozen through its
  own reset and reads as not valid while the driver clears its pulses.

## Failed or not checked

* In 4 to 6 trials of every run except label seed 1, an update seen on a
  lane's port never reaches the counter shell and is not counted. The
  register in front of the counter FIFOs in `rtl/shell/encap_shell.sv`
  clears it when the core reset begins in the cycle before. With that
  clear removed in a scratch copy, overlay seed 1 passed 832 of 832. That
  is not a fix, because an unknown lane output would then reach the
  refused count in a four-state run. The shell's register now passes such
  an update on to the counter shell, which counts it as refused, and is
  cleared only in the first core cycle after configuration (9ccd67b).
  With that, `reset_core_updates` passed on label seeds 1 and 2 (472 and
  772 checks) and overlay seeds 1 and 2 (832 and 1,162 checks), and at
  the release run of f4fb2c2 on every seed but label seed 3;
  `make fourstate` passes 7 of 7 in both variants there.
* In label seed 3 no reset began within a core cycle of a write. The
  writes fell 4 to 17 ns after a reference clock edge, and a `CONTROL`
  reset starts on one, so the coverage check fails there.
* The fix relies on the held level reaching the SRAM side no more than a
  core period (11.1 ns) ahead of the written count. The crossings check
  bounds each path but not their difference. Place and route and
  `make crossings` were not run.
* SRAM resets at a write were not swept, and `make scenarios`, coverage
  and the planted faults were not run.
