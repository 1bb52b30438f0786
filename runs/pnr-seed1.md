# Closing the label variant on the committed seed

At 0feab46 the label variant met every clock on seed 3 only, and seed 1,
the committed seed, missed the core clock by 1.51 ns and egress by
0.13 ns (Release 1.0 runs, section Release run at 0feab46). This
record follows the failing paths of the chain table, the prefetch engines,
the table write sequencer and the transmitter back into the RTL and the
floorplan, and gives the routed figures of both variants after each
round. At 0711a0d the label variant meets every clock on all four seeds,
hold included, and the overlay variant on seed 1.

Every run was synthesized with `bash flow/synth.sh <variant> 6 <folder>`
and placed and routed with `bash flow/pnr.sh <netlist> <folder> <seed>`
(nextpnr 0.11.1, static placer, router2, stopped after 5400 s, no
allow-fail or allow-unconstrained option). Figures come from `flow/sta.py`
on the routed SDF, in MHz, against core 90, egress 150, ingress 150 and
SRAM 133.33. The runs at d11e06f reproduce the release figures of label
seeds 1 to 4 exactly, because the commits after 0feab46 change no RTL and
nextpnr is deterministic for one netlist and seed. No run of rounds 3,
4 and 7 has a hold violation (`flow/pnr_summary.py`).

## Causes and fixes

**Table syndromes.** The bank select copy of each half word drove its
36 merge LUTs, and the merge fed the syndrome tree in the same cycle, so
the select's route over the middle block RAM rows sat in front of eight
LUT levels:

```
label-seed1 core -1.51 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_24.DI
  routing  6.25  6.64 Net u_core.u_chain.table_banks.g_merge[4].g_half[1].select[1] (50,69) -> (53,68)
```

The table's block RAMs now run without their output register, and the
merge is registered in the fabric instead (`merged`, 576 flops). The read
latch comes out 4.1 ns after the clock where the output register took
0.7 ns, but only the two merge LUTs follow it, and the syndrome tree
starts from a register. The selects are the read enables one cycle on, so
the pointer word still leaves the table four cycles after its slot and
the corrected entry six (Encapsulation engine specification, D7). No
`word_check` path fails in any later label run.

**Pointer word write strobe.** Label seed 4 missed by 0.22 ns into a
block's CEA, from `write_row` through 7.6 ns of route to the word 0 row
compare. The write row drives the address pins of the pointer word and
the copies of both rows, so the compare now takes a copy of its own
(`strobe_row`).

**Transmitter fold.** Label seed 1 missed egress by 0.13 ns into
`fold_crc`, the fold copy of the frame CRC reaching the four-byte zero
tree through 4.4 ns of route ahead of three LUT levels. A third register,
`fold_padded_crc`, now holds the fold copy already run on over four zero
bytes, built in the frame stage from the fold copy and the term CRC, so
the fold is one LUT level. A first form built the padded term from the
word's data in the taken stage, where synthesis shared it with the
four-byte data tree six LUTs deep, and missed egress by 0.08 and 0.39 ns
on label seeds 1 and 4 (round 1 below). Later, `term_sof` (220 loads)
reached a frame CRC copy through 3.0 ns of route (-0.01 ns), so the
padded tree takes a copy of the start flag. The transmitter is meant to
send the same words as before. The link unit testbench (28,677 checks)
passes, and its egress transmitter bench fails on a copy whose padded
register takes the term CRC without the zero bytes (36 frames of 68 to 71
bytes with a wrong FCS).

**Write sequencer.** Three paths of `chain_core` into the table write
sequencer failed once the table closed:

* `write_pointer` through the table's write hit, `write_taken` and the
  scrubber's `host_hit` into the fetch registers (label seed 2, -0.04 ns,
  then seed 4, -0.31 ns). A write is only taken while `write_valid` holds
  the sequencer busy, so the scrubber's take never needed the host hit.
  The chain unit testbench now checks that no write is taken while the
  sequencer is idle, and fails on a copy whose busy flag leaves out
  `write_valid` (4,215 failures).
* `word_valid`, which enables the 576 flops of the write register across
  both rows, reached the busy decision through 6.0 ns of route (label
  seed 3, -2.36 ns). The shift now takes a copy (`word_shift`).
* The take decision reached the write pointer's 12 enables through 7.3 ns
  of route (overlay seed 2, -1.11 ns). The pointer is now loaded whenever
  the sequencer is idle, and the fetch stage rests at 7 between entries
  instead of being set by the take.

A select of the fetched word by sixteen registered flags, one a word and
source (2cab324, f0de92b), was meant for the overlay variant's
`word_data` path (overlay seed 4, -2.72 ns at 0feab46, -3.83 ns at
f37f7ec). It moved no failing path, its flag nets were among the most
congested of the overlay runs, and the runs with it routed worse: six of
the sixteen runs of rounds 5 and 6 had not routed after 5400 s, and the
round 6 label runs that did took 105 to 168 router iterations. 0711a0d
went back to the stage select, and its label runs routed in 79 to 89
iterations and its overlay runs in 92 to 178. The first form of the flags
(2cab324, 3ec1271) drove the fetch stage from two processes, which
Verilator, `make lint` and the unit testbenches accepted and nextpnr
refused. Yosys `check -assert` after `proc` finds the three conflicts on
3ec1271 and none on 3e32aff.

**Prefetch descriptor.** `walk_desc` took the start decision as the enable
of every descriptor bit, which reached it through 5.4 ns of route on
overlay seed 3 (-0.41 ns). A walk starts only in an idle slot, so each
slot's register now follows the pending descriptor while the slot is
idle. The chain unit testbench fails on a copy that loads it on every
cycle (1,637 failures, `done_desc differs`).

**Ingress count crossings.** After the table change three label runs
missed ingress by 0.25 to 1.09 ns from `rst_ingress` into the reset
handshake of `u_ingress_sofs_sync`, whose source side sat by the
dispatcher, 5.6 to 6.6 ns of route away. `flow/floorplan.py` now holds
the ingress side of the four counts that leave the ingress domain (114
registers) in the ingress strip, and fails when it finds none, as it does
on a netlist whose `count_gray` and `source_reset` cells were renamed.
`flow/crossings.py` passes on the routed runs, the frame start and entry
counts at 0.37 to 0.95 ns of skew against 6.67 ns.

## Runs

| Round | Commit | Change |
|---|---|---|
| 0 | d11e06f | as released (0feab46) |
| 1 | f135221 and the first transmitter form, not committed | table merge register, word 0 strobe row |
| 2 | 2c39b46 | transmitter fold register |
| 3 | f37f7ec | scrubber take without the host hit |
| 4 | 4ff4c36 | start flag copy, ingress count crossings held |
| 5 | f0de92b | word flags, write shift copy, idle pointer load |
| 6 | 7d1ceab | prefetch descriptor |
| 7 | 0711a0d | stage select back |

Label variant, core, egress, ingress and SRAM in MHz; a figure below its
target is a miss.

| Round | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 0 | 79.20, 147.19, 158.81, 155.59 | 85.66, 158.15, 152.14, 143.80 | **90.58, 157.75, 159.11, 146.54** | 88.25, 155.40, 154.32, 134.14 |
| 1 | 91.12, 148.24, 173.73, 156.64 | 88.50, 155.96, 166.75, 152.14 | **92.32, 150.51, 167.76, 160.00** | 88.00, 141.78, 159.85, 155.06 |
| 2 | **90.45, 161.73, 154.04, 156.42** | 91.12, 157.38, 149.90, 145.29 | 90.83, 163.37, 128.85, 157.88 | 87.57, 152.28, 151.98, 150.35 |
| 3 | 90.42, 149.81, 143.86, 146.03 | 82.95, 136.22, 158.60, 144.95 | 88.57, 156.15, 155.96, 165.84 | 94.37, 165.45, 137.23, 160.26 |
| 4 | 88.22, 159.18, 173.04, 134.88 | 86.90, 158.83, 155.35, 154.51 | 74.21, 163.64, 159.46, 143.23 | **91.73, 151.75, 158.93, 141.14** |
| 5 | not routed in 5400 s | 88.00, 162.50, 168.12, 142.23 | **94.59, 152.56, 153.16, 146.18** | 85.48, 163.29, 155.69, 154.82 |
| 6 | 92.23, 158.83, 173.01, 132.52 | **94.98, 151.19, 173.88, 145.52** | 89.79, 151.84, 174.06, 155.26 | not routed in 5400 s |
| 7 | **90.09, 157.08, 151.01, 146.52** | **96.89, 166.89, 165.18, 158.23** | **93.72, 154.42, 158.53, 154.11** | **92.11, 160.72, 172.15, 139.08** |

Overlay variant, rounds 0 and 3 to 7 (rounds 1 and 2 were not run on it):

| Round | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 0 | 82.00, 159.72, 151.93, 155.28 | 81.34, 164.50, 172.68, 160.95 | 81.02, 160.31, 160.95, 149.48 | 72.32, 136.28, 161.03, 161.00 |
| 3 | 87.23, 158.23, 152.09, 145.96 | **91.72, 162.34, 154.37, 148.06** | **92.57, 159.67, 165.62, 148.50** | 66.95, 158.38, 143.08, 147.69 |
| 4 | 78.31, 157.95, 166.22, 142.43 | 81.79, 149.41, 167.62, 152.14 | 71.30, 152.25, 156.96, 136.15 | 80.45, 165.67, 163.32, 158.68 |
| 5 | not routed in 5400 s | not routed in 5400 s | 86.78, 154.34, 167.31, 139.04 | not routed in 5400 s |
| 6 | not routed in 5400 s | 81.71, 157.51, 169.98, 125.06 | 64.70, 171.17, 154.85, 137.99 | 82.12, 154.18, 162.63, 137.02 |
| 7 | **91.27, 163.77, 174.40, 142.57** | 90.28, 166.42, 171.76, 115.35 | 84.55, 154.18, 164.91, 148.77 | 70.65, 152.84, 162.97, 120.77 |

Round 0 of the overlay variant is the release run at 0feab46. The runs
that did not route were stopped with 494 (round 5, label seed 1), 921 to
1,639 (round 5, overlay), 2,041 (round 6, label seed 4) and 2,005
(round 6, overlay seed 1) wires overused. The round 5 runs shared the
machine with eight other nextpnr processes, which slows them but does not
change their result. A bitstream was packed from each of the five runs of
round 7 that meet every clock.

The worst failing path of each label run from round 2 on, where it is not
one of the paths above:

```
round 2  seed 2  ingress -0.00 ns into u_shell.u_link_rx.dropping_next_LUT4_C_Z_TRELLIS_FF_DI.DI
round 3  seed 2  core    -0.94 ns into u_shell.u_host_bridge.increment_q_TRELLIS_FF_Q_11.DI
round 3  seed 2  egress  -0.67 ns into u_shell.u_link_tx.term_crc_TRELLIS_FF_Q_2.DI
round 3  seed 3  core    -0.18 ns into u_core.u_dispatcher.sofs_read_TRELLIS_FF_Q_2.CE
round 3  seed 4  ingress -0.62 ns into u_shell.u_link_rx.dropping_next_LUT4_C_Z_TRELLIS_FF_DI.DI
round 4  seed 1  core    -0.22 ns into u_core.u_dispatcher.slot_TRELLIS_FF_Q_20.M
round 4  seed 2  core    -0.40 ns into u_core.u_dispatcher.credit_table[2]_TRELLIS_FF_Q.CE
round 5  seed 2  core    -0.25 ns into u_core.g_lane[0].u_shift.state_TRELLIS_FF_Q_2.DI
round 5  seed 4  core    -0.59 ns into u_core.u_dispatcher.slot_TRELLIS_FF_Q_20.M
round 6  seed 1  SRAM    -0.05 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
round 6  seed 3  core    -0.03 ns into u_core.g_lane[0].u_asm.label.datapath.image_TRELLIS_FF_Q_193.LSR
```

## Units alone

| Unit | Command | Before (d11e06f) | After |
|---|---|---|---|
| chain core, seeds 1 and 2 | `flow/ooc_chain.sh <folder> 1 2`, aim 120 | 133.96, 134.95 | 147.51, 147.25 |
| link_tx, seeds 1 and 2 | `UNITS=link_tx flow/ooc_link.sh <folder> 1 2`, aim 200 | 233.21 (seed 1) | 229.73, 230.04 |

## Checks on the final RTL

`make lint`, the unit testbenches of `chain` (25,019 checks), `walk`
(24,028) and `link` (28,677), and `bash tb/top/run.sh --scenario ci` of
both variants pass, and `make mutants` catches 4 of 4 live planted
faults (3 listed as equivalent). `--scenario stages` gives the same unloaded latency as
before the change (label 633.7, 643.4 and 599.9 ns on testbench seeds 1 to
3, overlay 653.7 ns on seed 1). On the eight runs of round 7,
`flow/pnr_summary.py` finds no hold violation, `flow/crossings.py` passes
(0 problems each), `flow/budgets.py` passes (0 of 8 runs failed) and
`flow/compare_shell.py --synth ... --runs ...` finds the two shell
netlists identical (18,583 cells) and every held shell cell in its region.

## What failed or was not checked

The overlay variant still misses on seeds 2 to 4 of round 7:

```
overlay-seed2  SRAM  -1.17 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
overlay-seed3  core  -0.72 ns into u_core.g_lane[1].u_asm.hdr_data_TRELLIS_FF_Q_100.DI
overlay-seed4  core  -3.04 ns into u_core.u_chain.table_banks.bank[1].word[1].slice[1].block.DIA17
               routing 13.58 ns Net u_core.u_chain.write_coded[125] (33,47) -> (51,46)
overlay-seed4  SRAM  -0.78 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
```

The write register's route into the table blocks on overlay seed 4 is
congestion beside row 46, where the write stages of words 2 and 1 sit,
and was not worked on. The SRAM head compare in `rtl/shell/sram_ctrl.sv`
also missed on label seed 1 of round 6 (-0.05 ns) and is not a file of
this work. Across the rounds the label misses that remain lie in the
dispatcher, the assemblers and shifter, the host bridge, the receiver and
the SRAM controller (list above), and the figures of one netlist move by
a nanosecond or more from one change to the next, so the round 7 result
is a single sample of that spread.

The transmitter's taken stage (`term_crc`, -0.67 ns on label seed 2 of
round 3, and -0.67 ns on overlay seed 4 at 0feab46) was not changed. In
the shell netlist synthesis maps its CRC trees six to seven LUTs deep,
where link_tx alone maps them four deep, most likely because ABC maps
the whole shell to the depth of its deepest paths (eleven LUTs on the
reference clock). The transmitter change was checked by the link unit
testbench only. A SymbiYosys miter of the old and new transmitter with
the full CRC was tried (`abc pdr` and `abc bmc3`) and stopped after
30 minutes without a result. The top-level scenarios other than `ci` and `stages`, `make
rates`, `make coverage`, `make smoke`, `make fourstate`, `make formal`
and place and route at `MAX_DEPTH` 7 were not run.

## With the split admission check

The rounds above ran on the tree before the split admission check and
the withdraw on a frame word during `eg_fc`. That change added the
credit price register `credit_thirds`, the worst core path of label
seeds 2 and 3 at 2103538 (-1.25 and -0.71 ns, Release 1.0 runs,
section Release run at 2103538). The commits above were merged with it
and the rounds below were placed and routed in the same way, all eight
runs side by side.

**Credit price.** The price summed the charge table at the credits
priced, with the cache decision of the cycle among its index terms, and
the cached charges, and the cache decision took the shell's flush. It
is now formed for each outcome of the decision and picked last, with
the fourth- and fifth-cycle terms summed a cycle ahead (33c4919), the
cached charge tripled as it is looked up, and the pick made with gates
so that synthesis cannot share one adder behind the late decision
(f473090). The top-level testbench checks the register against the sum
written out in one piece in every cycle. Out of context the dispatcher
reaches 115.18 MHz (label) and 120.44 MHz (overlay) against 120
(`flow/ooc_lane.sh`, seed 1), from 110.31 and 115.63 MHz before
f473090.

**Loop liveness.** Label seed 1 of round A missed by 1.11 ns from the
phase counter through a prefetch engine's sequence compare into the
table's read row, with 4.9 ns of route on the liveness net. Each engine
now decides its slot's liveness a cycle ahead from the next values of
its terms (0701c51); the chain unit bench checks it against the direct
form.

**Stop count.** The horizon's pause from the transmitter's stop count
(`runs/egfc-stops.md`) was first summed in one core cycle and was the
worst path of every run of round B (-2.80 to -4.10 ns); it now steps
through one adder (df4a852).

**Event ports.** The shifters' drop ports reached the host bridge's
event decode from across the core (label seed 3 of round C, -0.15 ns);
they are now registered first (b0dde7f).

| Round | Commit | Change |
|---|---|---|
| A | 33c4919 | timing rounds merged, credit price split |
| B | ac6de8a | stop count (first form), loop liveness |
| C | df4a852 | stop count through one adder, price picked by gates |

Core, egress, ingress and SRAM in MHz:

| Round | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| A | label | 81.81, 163.72, 156.84, 148.88 | **90.24, 154.42, 158.08, 150.83** | **93.85, 160.59, 153.63, 160.85** | **94.84, 164.04, 170.91, 145.35** |
| A | overlay | 91.60, 148.85, 161.29, 144.84 | **92.72, 157.21, 162.71, 146.05** | **90.68, 162.13, 190.88, 161.00** | 94.72, 138.54, 181.46, 164.93 |
| B | label | 67.47, 160.18, 171.12, 143.99 | 66.02, 161.11, 177.97, 138.70 | 67.94, 164.58, 163.99, 162.71 | 65.74, 164.42, 174.16, 144.78 |
| B | overlay | 71.89, 144.86, 164.58, 140.85 | 69.27, 154.73, 145.07, 139.00 | 68.32, 166.33, 161.52, 136.30 | 70.36, 165.76, 165.45, 137.53 |
| C | label | **96.03, 168.21, 174.95, 158.65** | 84.52, 153.28, 161.42, 136.26 | 88.79, 147.91, 181.23, 144.36 | 89.49, 163.75, 170.27, 149.34 |
| C | overlay | 84.08, 169.41, 180.90, 145.99 | 87.17, 145.39, 169.09, 150.42 | 74.51, 149.16, 169.75, 149.59 | 87.45, 151.40, 161.71, 137.32 |

The worst failing paths of rounds A and C:

```
A label-seed1   core   -1.11 ns into u_core.u_chain.table_banks.feed_enable_TRELLIS_FF_Q_2.M
A overlay-seed1 egress -0.05 ns into u_shell.u_link_tx.term_four_LUT4_D_Z_LUT4_Z_29_A_TRELLIS_FF_Q.DI
A overlay-seed4 egress -0.55 ns into u_shell.u_link_tx.term_four_LUT4_D_Z_LUT4_Z_23_A_TRELLIS_FF_Q.DI
C label-seed2   core   -0.72 ns into u_core.u_dispatcher.padded_bytes_TRELLIS_FF_Q.DI
C label-seed3   core   -0.15 ns into u_shell.u_host_bridge.increment_q_TRELLIS_FF_Q_16.DI
C label-seed3   egress -0.09 ns into u_shell.u_link_tx.term_crc_TRELLIS_FF_Q_30.DI
C label-seed4   core   -0.06 ns into u_core.u_dispatcher.count_TRELLIS_FF_Q_5_DI_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_LSR.LSR
C overlay-seed1 core   -0.78 ns into u_core.u_chain.word_data_TRELLIS_FF_Q_21.DI
C overlay-seed3 core   -2.31 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_10.CE
C overlay-seed4 core   -0.32 ns into u_core.u_dispatcher.record_sum[0]_TRELLIS_FF_Q_58.CE
```

Two more rounds, one with the event ports registered and one with the
restart time of `runs/egfc-dense.md` as well, were stopped during
placement, so that the release run could use the machine; the release
run at 3ae2015 placed and routed the same netlist as the second of them
(Release 1.0 runs, section Release run at 3ae2015).

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| release 3ae2015, label | 89.18, 158.68, 173.07, 150.38 | 89.51, 136.28, 157.46, 153.49 | 85.90, 153.07, 174.55, 135.80 | 91.37, 149.54, 184.71, 152.25 |
| release 3ae2015, overlay | 87.21, 156.62, 169.69, 147.15 | 86.51, 150.69, 173.16, 152.70 | **93.40, 154.73, 170.18, 147.58** | 85.54, 168.78, 169.09, 138.93 |
| D 960fd3f, label | 95.79, 148.70, 167.34, 127.16 | 88.43, 154.46, 175.07, 151.49 | 88.32, 154.30, 161.47, 148.48 | 83.53, 134.99, 154.20, 149.72 |

Round D registered the merger's slot enables, the worst egress path of
label seed 2 of the release (-0.67 ns). It met no seed either, and was
taken back (eed1138). Across rounds A to D and the release, each label
seed met every clock in some round and missed in another, by 0.02 to
1.1 ns, at paths that move from one netlist to the next: the repack's
byte count, the record and chain table enables, the scrubber's pointer
enable, the merger and the transmitter CRC. No round met seed 1 and
another seed together.
