# Label variant core clock at full size

At 4e6792d the label variant met every clock on seed 5 alone of seeds 1
to 8, and the committed seed 1 missed the core clock by 0.04 ns (Release
1.0 runs, section Release run at 4e6792d). This record follows the failing
core paths of those eight runs, and of each round after them, back into
the chain core and the dispatcher, and gives the routed figures of every
round.

Every netlist was synthesized with `bash flow/synth.sh label 6 <folder>`
and placed and routed with `bash flow/pnr.sh <netlist> <folder> <seed>`
(nextpnr-ecp5 0.11.1, static placer, router2, no allow-fail or
allow-unconstrained option). Figures come from `flow/sta.py` and
`flow/hold.py` on the routed SDF, in MHz, against core 90, egress 150,
ingress 150 and SRAM 133.33.

## Causes and fixes

The failing paths of the release runs were long routes through the
congested tiles beside block RAM row 46, in front of logic that could
be taken off them. Each change below keeps the engine's behaviour, and
only the scrubber moves by a cycle. Rounds 2 and 3 took the paths that
the round before them named.

**Scrubber pointer.** Label seeds 1 and 4 missed on the scrubber's
pointer enable, from the write pointer through the table's collision
compare, the take and the host hit:

```
label-seed4  core -1.44 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_2.CE
      0.40  u_core.u_chain.write_pointer_TRELLIS_FF_Q_4.Q
      6.45  u_core.u_chain.write_taken_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
      9.37  u_core.u_chain.write_taken_LUT4_D.F
     12.55  u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_2.CE
```

The scrubber now sees a taken write one cycle late: a host write from
the registered `wr_done` and a registered compare of the two pointers,
its own write-back from a flag of its own (fecc43e). The sequencer keeps
its pointer in the cycle after a take, so the late hit equals the hit of
the cycle before. A host write taken in the cycle of a scrub read still
marks the entry stale, in the first cycle of the read and six cycles
before its result. A read or a pending write-back that meets a host hit
leaves a cycle later, and the scrubber's take is held off in that cycle.
A write-back also ends a cycle later. A clean entry steps in the same
cycle as before, so the scrub rate of an idle table (Encapsulation
engine specification, D20) is unchanged, and nothing else waits on the
scrubber. The collision compare also takes row and bank copies of its
own beside the sequencer's copy of the read row, and every word's write
row is loaded from the write pointer, which holds for at least ten
cycles before the first attempt (2d114a6). Fed from the pointer word's
row, the other words' copies had drawn it 24 tiles from its blocks
(label seed 6, 10.6 ns of route into a write address pin).

**Walk correction.** Label seeds 2 and 3 missed into `stage_queue`,
where the head record, selected by the queue head, met the lane's walk
length in one carry chain:

```
label-seed2  core -1.03 ns into u_core.u_dispatcher.stage_queue[0]_TRELLIS_FF_Q_31.M
      0.40  u_core.u_dispatcher.queue_head[0]_TRELLIS_FF_Q.Q
      8.22  u_core.g_lane[0].u_shift.walk_dropped_LUT4_B_Z_LUT4_Z_C_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_S0_CCU2C_S1_B1_LUT4_Z.F
     10.18  u_core.g_lane[0].u_shift.walk_dropped_LUT4_B_Z_LUT4_Z_11_C_CCU2C_S0$CCU2_COMB0.F
     12.14  u_core.u_dispatcher.stage_queue[0]_TRELLIS_FF_Q_31.M
```

The walk length and the head record are now registered as they are,
with the report's kind, and summed in the next cycle, so the second
stage gets the same correction in the same cycle as before (64adb6b).
The raising and lowering terms are sorted by the sign bit, which gives
the same sums because a zero correction adds nothing either way. This
is not the head record held in registers that 044f61b tried, because no
record is read ahead of its report. A frame's end record is now also
written when its walk reports in the same cycle, and in a flush or reset
cycle (a844d07, 57a039d). Such a record is never read: the report takes
the frame off its queue as the open frame, and a flush or reset empties
the queues, whose slots are each written at their own frame's end before
they are read. This took the lane's walk flag (label seed 3, -1.02 ns),
the dispatcher's reset copy and the flush (label seed 7 of round 1,
-0.93 ns) off the records' 704 enables.

**Cache fall.** Label seed 6 missed by 0.61 ns from the shell's
`ingress_held_core` through the flush and the cache decision into the
fourth stage's carry chain. Both sums are now formed, with and without
the fall, and the decision picks with gates (121fd3c).

**Repack buffer.** Label seeds 3, 4 and 7 missed from the beat
decisions (`count_beat`, `room_kept`) through the full-beat flag. Its
net drove 501 LUTs across the dispatcher, most of them on the way to
the buffer's 256 flops. The buffer now takes four copies of the room flag
of its own, one a quarter (dec09b0). Round 1 then named the buffer
itself on label seed 1 (-0.93 ns), with the take six LUTs before the
buffer, and round 2 on label seed 3 (-1.14 ns), with the full beat's
select ahead of the byte shifter. The merge and the placed bytes are now
kept nets, so that synthesis takes the take and the full beat's select
last (17c530f, 09a85c3).

**Dispatch decision.** Round 2 missed on label seeds 1 and 4 from the
lane's room through the dispatch into the queue flags (-0.22 ns) and
into `frame_cause` (-0.72 ns). The queue flags are formed with and
without a dispatch on kept nets and picked by it (f866b69). A frame's
end fields (`padded_bytes`, `frame_error`, `frame_cause`) are loaded from
an EOF entry that the frame or the next one would take, before the take
is decided (e123256). What they are formed from does not move until the
entry is taken, and an entry that is never taken belongs to no frame
whose end is still to be sent.

**Write sequencer.** Round 1 missed on label seed 6 from `write_host`
into the flip decode (-1.17 ns, 5.8 and 4.4 ns of route) and on label
seed 7 from the shift's word flag into the 576 write register enables
(-0.47 ns, 11.2 ns of route). The word select and the flip decode now
take copies of the source flag, and each 72-bit shift stage its own copy
of the word flag (95af0fa).

## Runs

| Round | Netlist | Changes since the round before |
|---|---|---|
| 0 | 4e6792d | as released |
| 1 | dec09b0 | scrubber, collision copies, cache fall, walk correction, end record, buffer room copies |
| 2 | 17c530f | sequencer flag copies, end record outside the flush, buffer merge kept |
| 3 | f866b69 | placed bytes kept, end fields loaded ahead, queue flags |
| 4 | 7a7c9bc | final beat's flag in a register, taken back at be65a7b |

Label variant, core, egress, ingress and SRAM in MHz. A run in bold
meets every clock, and no run has a hold violation (worst +0.317 ns in
every run but round 2 seed 1, +0.359 ns).

| Seed | Round 0 | Round 1 | Round 2 | Round 3 |
|---|---|---|---|---|
| 1 | 89.67, 151.98, 163.53, 148.46 | 83.03, 161.00, 173.07, 158.63 | 88.27, 146.84, 164.93, 156.37 | **91.63, 164.10, 166.89, 167.45** |
| 2 | 82.37, 154.11, 166.22, 143.37 | **95.10, 164.42, 160.41, 146.31** | **92.80, 158.25, 162.42, 140.21** | 85.34, 167.70, 168.12, 132.54 |
| 3 | 81.76, 160.23, 168.07, 155.28 | 77.75, 159.69, 165.70, 140.35 | 81.63, 158.91, 164.12, 157.18 | 88.42, 149.86, 159.03, 152.14 |
| 4 | 79.65, 162.63, 156.08, 149.01 | **95.35, 162.18, 153.99, 151.75** | 84.51, 169.41, 171.76, 154.15 | **90.20, 165.45, 168.63, 141.94** |
| 5 | **93.18, 156.47, 171.14, 150.97** | 89.93, 165.84, 157.08, 153.09 | not run | **90.65, 167.73, 161.58, 149.43** |
| 6 | 85.35, 163.96, 172.21, 156.54 | 81.39, 156.40, 158.48, 153.30 | not run | 89.81, 161.66, 141.88, 144.59 |
| 7 | 88.13, 151.65, 149.50, 143.45 | 83.04, 161.94, 168.55, 154.89 | not run | **93.95, 163.96, 154.01, 146.65** |
| 8 | 93.07, 148.30, 158.45, 140.43 | 85.30, 148.57, 133.07, 149.03 | not run | 89.09, 154.63, 172.03, 140.06 |

Round 0 is the release run at 4e6792d with label seeds 5 to 8 routed
from its netlist. At f866b69 the label variant meets every clock on
seed 1, then the committed seed, and on seeds 4, 5 and 7, and a bitstream was packed from
each of those runs. `flow/crossings.py` and `flow/budgets.py` pass on
seeds 1 and 4 (0 problems, 0 of 2 runs failed). The worst failing paths
of the other round 3 runs:

```
seed 2  core    -0.61 ns into u_core.u_chain.table_banks.g_merge[2].g_half[1].merged_TRELLIS_FF_Q_19.DI
                 (the select copy's output reaches its merge LUT's output 10.70 ns later)
seed 2  SRAM    -0.04 ns into u_shell.u_counters.g_lane[1].u_update_fifo.rd_data_TRELLIS_FF_Q_37.DI
seed 3  core    -0.20 ns into u_core.u_dispatcher.room_left_TRELLIS_FF_Q_12.DI
seed 3  egress  -0.01 ns into u_shell.u_link_tx.taken_data_TRELLIS_FF_Q_4.DI
seed 6  core    -0.02 ns into u_core.u_dispatcher.room_left_TRELLIS_FF_Q_11.DI
seed 6  ingress -0.38 ns into u_shell.u_ingress_fifo.memory.0.0.ADA1
seed 8  core    -0.11 ns into u_core.u_dispatcher.room_kept_LUT4_D_Z_TRELLIS_FF_Q_1.DI
```

The overlay variant was placed and routed from the netlist of f866b69
(`bash flow/synth.sh overlay 6`) on seeds 1 to 4. It misses the core
clock on every seed as before, by less than at 4e6792d on each of them:

| Seed | 4e6792d | f866b69 | Worst core path at f866b69 |
|---|---|---|---|
| 1 | 77.29, 168.15, 162.89, 152.21 | 84.09, 167.53, 172.86, 147.89 | -0.78 ns into `u_chain.word_data` |
| 2 | 85.93, 156.52, 146.97, 150.76 | 87.22, 162.42, 159.64, 162.02 | -0.35 ns into `g_lane[0].u_shift.carry` |
| 3 | 83.94, 159.11, 170.13, 147.04 | 86.33, 165.32, 145.60, 138.01 | -0.47 ns into `table_banks.feed_enable` |
| 4 | 84.88, 158.03, 168.86, 158.23 | 87.34, 148.39, 165.15, 149.01 | -0.34 ns into `table_banks.entry_lost` |

Overlay seed 3 also misses ingress (-0.20 ns into the ingress FIFO's
write address) and seed 4 egress (-0.07 ns in the transmitter's
`term_four`), both in the shell. No overlay run has a hold violation.

## Units alone

`bash flow/ooc_lane.sh <folder> dispatcher`, seed 1, against 120 MHz:

| RTL | Label | Overlay | Worst path |
|---|---|---|---|
| 4e6792d | 112.76 | 107.02 | (release figures) |
| f866b69 | 112.91 | 103.17 | the lane's room through the dispatch into the count, in both |

| 7a7c9bc | 120.03 | 115.02 | the same loop |

## Final beat flag, taken back

Round 3 left the dispatch loop as the worst path of the dispatcher alone
and of label seed 8. 7a7c9bc kept the final beat's flag, which stands
for `UP_TO_16[count]`, in a register beside the count, loaded from the
table entry of each next count on kept nets and picked as the count is.
Its label scenario logs are identical to those of f866b69, and the
dispatcher alone reached 120.03 MHz (label) and 115.02 MHz (overlay).
At full size it met the core clock on label seeds 2, 3, 4, 5 and 7, and
every clock on seeds 5 and 7 alone. On seeds 1 to 4 the shell missed on
every one:

| Seed | Round 4 | Worst failing path |
|---|---|---|
| 1 | 89.17, 165.84, 163.85, 130.80 | core -0.10 ns into the repack buffer, SRAM -0.14 ns into `u_ctrl.write_merged` |
| 2 | 92.00, 135.12, 161.52, 128.62 | egress -0.73 ns into `u_link_tx.term_crc`, SRAM -0.27 ns in the update FIFO |
| 3 | 94.04, 137.21, 159.26, 139.53 | egress -0.62 ns into `u_link_tx.term_four` |
| 4 | 95.27, 145.33, 143.37, 135.03 | egress -0.21 ns into `u_link_tx.term_crc`, ingress -0.31 ns into the ingress FIFO |

Seeds 5 and 7 met every clock (91.37, 160.62, 170.53, 164.18 and 90.69,
161.50, 173.67, 138.41). Seed 6 missed the core clock by 0.10 ns into
`charge_header`, and seed 8 by 0.25 ns into `sofs_read` and egress by
0.50 ns into the order FIFO's read address. No round 4 run has a hold
violation.

The shell netlist is the same in every round, so these misses most
likely come from where the core's placement left room for the shell's
routes. The change
was taken back at be65a7b, whose RTL is that of f866b69, so that the
committed netlist is the one that meets seeds 1 and 4.

## Simulations

Each change was checked by `bash flow/lint.sh` (clean), the chain
unit testbench (`bash tb/unit/chain/run.sh`, 25,019 checks, its scrubber
races in the read, pending and write states among them) and the lane
unit testbench (`bash tb/unit/lane/run.sh`, VARIANT 0 and 1, SEED 1 to
3) on the RTL of each round. The lane testbench passes 20 of 20 in five
of its six runs. Overlay seed 3 fails one check (`2 of 3 writes taken in
the first cycle after a reset`), and the dispatcher of 76a0db4 fails it
the same way, with a log that is identical line for line.

The top-level scenarios were run on testbench seed 1 with `bash
tb/top/run.sh --variant V --scenario S --seed 1 [--max-depth 7] --commit
f866b69`. Every log but one is identical, line for line and
with every latency, to the release run of the same scenario at 4e6792d
where that run exists, and the label logs at f866b69 are identical to
those at 17c530f. The exception is label `scrub_race`, in which every race
round has the same outcome and the same read and write times against
its gate, and the rounds from the seventh on start 40 ns later, since
each write-back and each host hit costs the scrubber a core cycle more.

| Scenario | Label, depth 6 | Label, depth 7 | Overlay, depth 6 |
|---|---|---|---|
| `ci` | pass 35/0, worst 670.3 ns | pass 35/0, worst 1,027.7 ns | pass 35/0, worst 1,593.1 ns |
| `rate_mix` | pass 29/0, ingress 99.4 % | pass 29/0, ingress 99.6 % | pass 29/0, egress 93.8 % |
| `end_cache_fall` | pass 69/0 | pass 69/0 | pass 69/0 |
| `end_early_bursts` | pass 509/0 | pass 509/0 | pass 509/0 |
| `credit_withdraw` | pass 32/0 | pass 32/0 | pass 32/0 |
| `header_limit_raise` | pass 38/0 | pass 38/0 | pass 38/0 |
| `table_rate_react20.clock1` | not run | not run | pass 32/0, egress 99.87 % |
| `eg_fc_train_long` | pass 36/0, worst 1,949.4 ns | pass 36/0, worst 1,933.3 ns | pass 36/0, worst 1,996.6 ns |
| `reset_core_sweep` | pass 134/0 | pass 134/0 | pass 134/0 |
| `flush_marker` | pass 29/0 | pass 29/0 | pass 29/0 |
| `scrub_race` | pass 49/0 | pass 49/0 | pass 49/0 |
| `table_write_traffic` | pass 35/0 | pass 35/0 | pass 35/0 |
| `walk_slots` | fail 28/1, D8 check as at 4e6792d | not run | not run |

The worst latency is given where the scenario judges latency against
2 µs, and each passes that check.

## What failed or was not checked

Label seeds 2, 3, 6 and 8 still miss at f866b69, by 0.61, 0.20, 0.02
and 0.11 ns on the core clock (list above), and seeds 2, 3 and 6 also
miss the SRAM, egress or ingress clock in the shell by 0.01 to 0.38 ns.
The admission's room (`room_left`, from the credits outstanding through
the charge table and two subtractions) and the table's bank select
routes were not changed. The overlay variant misses the core clock on
every seed. Label seeds 1, 2, 4, 5 and 7 each met every clock in one
round and missed in another, and the core figure of one netlist still
spreads over up to 18 MHz across the seeds (round 1), so a round is one
sample of that spread.

The dispatcher alone still misses its aim of 120 MHz at f866b69, in
both variants, on the dispatch loop. Its overlay figure at
f866b69 is 3.85 MHz below the release figure on the same seed, and only
seed 1 was run. The change that met the aim in the label variant
(7a7c9bc) was taken back for the shell misses of its full-size runs.

At f866b69 the lane unit testbench fails one check on overlay seed 3,
and `walk_slots` fails its D8 check in the label variant, both as they do
at 76a0db4 and 4e6792d with identical logs. Both are mended in the
release at 9c5fde8 (`runs/walk-slot-reuse.md`). No new check was written, so none had to be seen to fail.

That a record written in a cycle of its frame's report, a flush or a
reset is never read, and that the end fields loaded ahead of the take
are the ones the take would load, is argued from the RTL and shown only
by the identical scenario logs, with no white-box check of its own.

Not run: `make rates`, `make coverage`, `make smoke`, `make fourstate`,
`make formal`, `make mutants`, `flow/compare_shell.py`, testbench seeds
2 and 3, the overlay variant at depth 7, `table_rate_react20` at clock
cases 2 to 4, the label seeds 5 to 8 of round 2, and the overlay
variant of rounds 1 and 2.

These rounds were routed without the walk slot and lane mends of
`runs/walk-slot-reuse.md`. The netlist with both (3c4e366) met every
clock on label seeds 3, 5 and 8 of seeds 1 to 8; its figures are in the
release run at 9c5fde8 (`runs/release-1.0.md`).
