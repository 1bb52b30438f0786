# Closing the clocks again after the release run at 942e68b

At 942e68b no run of `make release` met every clock (section Release run
at 942e68b of `runs/release-1.0.md`). The label variant had met every
clock on seeds 1 and 2 at 1938f88 (same record, section Place and route
again). This record follows the failing paths
of the eight release runs back into the RTL and the floorplan. Every run
below was placed and routed with `PNR_TIMEOUT=3600 bash flow/pnr.sh
<netlist> <folder> <seed>` (static placer, router2, nextpnr 0.11) on
netlists of `bash flow/synth.sh <variant> 6`, and its figures come from
`flow/sta.py` on the routed SDF, in MHz. Targets are core 90, egress 150,
ingress 150 and SRAM 133.33. No run has a hold violation
(`flow/pnr_summary.py`).

## Causes and fixes

**Merger take.** Label seed 1 missed egress by 0.45 ns. The lane take
was five LUTs deep behind the head flags, with the transmitter's ready
and the crossings' hold entering early:

```
  path -0.45 ns into u_shell.u_merger.spare_valid_TRELLIS_FF_Q.DI
      0.40  u_shell.u_merger.g_head[1].head_TRELLIS_FF_Q_7.Q
      1.67  u_shell.u_merger.lane_send_LUT4_Z.F
      2.31  u_shell.u_link_tx.advance_next_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
      2.82  u_shell.u_merger.lane_step_LUT4_Z.F
      4.34  u_shell.u_merger.lane_take_LUT4_Z.F
      6.11  u_shell.u_merger.lane_load_LUT4_Z_1.F
      7.12  u_shell.u_merger.spare_valid_TRELLIS_FF_Q.DI
```

The take is now one LUT of four kept terms made of flops alone (offer,
finish, other and the hold), and the frame end is taken from the finish
term. No merger path fails in any run after the change.

**Transmitter.** Label seed 4 missed egress by 0.15 ns into the input
register's clock enable (`taken_valid`), and overlay seed 1 by 0.75 ns
from `held_valid` into the pipeline enable through the FCS spill. The
input valid now enters the flop as its last input, because the ready is
high exactly when the register is free or moves on, and one flop holds
`held_valid && !held_abort && held_spill`. Two later runs failed in the
fold stages from registers with 56 and more loads (`term_four` into
`fold_two_crc`, then the frame CRC into `fold_crc` with 3.3 to 3.9 ns of
route), so the bytes of the short-word steps are picked a stage earlier
and the fold stages take their own copy of the frame CRC.

**SRAM controller and update FIFO.** Overlay seed 1 missed SRAM by
1.10 ns from the start decision into the 20 clock enables of the access
address. The address is now loaded on every cycle, because the SRAM
ignores it while its chip enable is high. Label seeds 2 and 3 missed
SRAM in the update FIFO's read, where synthesis had chained the 5-bit
gray compare five LUTs deep in front of the read address and the
distributed RAM. The read side's compares are now built two bits to a
kept LUT.

**Credit driver.** Label seed 2 missed ingress by 0.13 ns from the
crossing's hold through the ledger's adders, and label seed 3 by 0.14 ns
on the lost-credit backlog, whose compare was shared with the 32 clock
enables of the shell's count and sat 2 ns of route from the adders each
way. The ledger now tests the receiver's report without the clear, which
it takes first anyway, and the event output comes from a copy of the
backlog.

**Gray decode and stage flags of the FIFOs.** Overlay seed 3 missed
ingress by 1.07 ns in the ingress FIFO's decode of the synchronized read
pointer, built as a nine-LUT chain. Each bit is now decoded from its own
reduction. Later runs failed egress in a lane FIFO's read stage, where
`hold_used` drove over a hundred data loads and sat 2 ns of route ahead
of the fetch decision. The data registers and the output select now take
a copy of the stage flags.

**Table.** The core clock failed in the table's syndrome registers
(`word_check`), with the bank select reaching its merge LUTs through 4.5
to 7 ns of route, and in the pointer word's row copies (`loop_row`),
which sat 3.6 to 4 ns of route from the loop's row decision. The
pointer word's row is now one register, and the read row match of words
1 to 7 is taken a cycle ahead from the registers behind the row copies.
A floorplan that held each later word's merge and syndrome in a box
beside its blocks was tried and dropped (below).

**Copies merged by synthesis.** Label seed 4 of run 5 missed egress by
0.51 ns from `select_phase` into the merger's take, with 3.5 ns of route.
The merger's copies of `phase`, `sending` and `order_head[1]` for the
word select carried the replica attribute, but the flops of the decision
did not, so `opt_merge` folded each pair into the kept copy and the
decision read the flop that drives all 64 select loads. The same had
happened in run 4 to the new copies of the frame CRC and the credit
backlog. Both flops of every such pair now carry the attribute, and the
synthesized shell holds them apart.

**Reset of the ing_fc synchronizers.** Overlay seed 4 and label seed 4
of the second run missed ingress by 1.20 and 0.63 ns from `rst_ingress`
into the reset of `u_egress_reset_sync`, whose first stage sat by its
source on the far side of the die. The floorplan now holds the five
`ing_fc` hold source synchronizers in the ingress strip.

## Runs

Runs 1 to 4 were made on the working tree before the commits that
record them, and run 5 on the RTL and floorplan as committed.

| Run | Changes since the run before |
|---|---|
| 1 | merger take, transmitter input register and spill flag, SRAM address, gray decode |
| 2 | read compares, credit driver, byte pick, table row register and match, word boxes |
| 3 | stage flag copies, synchronizer hold; run 3n is run 3 without the word boxes |
| 4 | word boxes left out, fold copy of the frame CRC |
| 5 | replica attribute on the frame CRC and the backlog, whose copies synthesis had merged back in run 4 |
| 6 | replica attribute on the merger's decision flops (`order_head`, `sending`, `phase`) |

| Run | Core | Egress | Ingress | SRAM | Worst failing path |
|---|---|---|---|---|---|
| 942e68b label 1 | 94.03 | 140.45 (miss) | 153.80 | 136.04 | egress -0.45 ns, u_shell.u_merger.spare_valid |
| 942e68b label 2 | 88.91 (miss) | 151.88 | 147.19 (miss) | 131.25 (miss) | core -0.14 ns, u_core.u_chain.table_banks.word_check |
| 942e68b label 3 | 90.98 | 153.99 | 146.95 (miss) | 133.17 (miss) | ingress -0.14 ns, u_shell.u_link_rx.(frame decode) |
| 942e68b label 4 | 90.08 | 146.78 (miss) | 152.23 | 145.14 | egress -0.15 ns, u_shell.u_link_tx.taken_valid |
| 942e68b overlay 1 | 80.35 (miss) | 134.83 (miss) | 150.60 | 116.27 (miss) | core -1.33 ns, u_core.u_chain.table_banks.word_check |
| 942e68b overlay 2 | 88.04 (miss) | 157.63 | 156.74 | 136.05 | core -0.25 ns, u_core.u_chain.table_banks.word_check |
| 942e68b overlay 3 | 86.14 (miss) | 140.11 (miss) | 129.25 (miss) | 138.47 | ingress -1.07 ns, u_shell.u_ingress_fifo.read_bin_wr |
| 942e68b overlay 4 | 82.05 (miss) | 153.26 | 127.19 (miss) | 137.27 | ingress -1.20 ns, u_shell.u_egress_reset_sync.stages |
| 1 label 1 | 90.32 | 153.68 | 146.28 (miss) | 143.88 | ingress -0.17 ns, u_shell.u_link_rx.r_term |
| 1 label 2 | 81.31 (miss) | 156.62 | 164.37 | 136.09 | core -1.19 ns, u_core.u_chain.lane[0].engine.depth |
| 1 label 3 | 88.27 (miss) | 151.61 | 158.96 | 135.96 | core -0.22 ns, u_core.u_chain.table_banks.loop_row |
| 1 label 4 | 67.64 (miss) | 158.91 | 155.30 | 134.12 | core -3.67 ns, u_core.u_chain.table_banks.word_check |
| 1 overlay 1 | 82.45 (miss) | 160.08 | 172.38 | 140.04 | core -1.02 ns, u_core.g_lane[0].u_shift.carry |
| 1 overlay 2 | 86.79 (miss) | 148.88 (miss) | 124.08 (miss) | 129.22 (miss) | ingress -1.39 ns, u_shell.u_egress_reset_sync.stages |
| 1 overlay 3 | 87.01 (miss) | 155.76 | 169.18 | 146.48 | core -0.38 ns, u_core.g_lane[1].u_asm.overlay.datapath.next_image |
| 1 overlay 4 | 92.34 | 144.76 (miss) | 151.22 | 153.16 | egress -0.24 ns, u_shell.g_lane_fifo[0].u_lane_fifo.read_address |
| 2 label 1 | 90.73 | 158.40 | 163.43 | 147.15 | none |
| 2 label 2 | 95.55 | 145.07 (miss) | 147.19 (miss) | 162.18 | egress -0.23 ns, u_shell.g_lane_fifo[1].u_lane_fifo.read_address |
| 2 label 3 | 83.82 (miss) | 145.82 (miss) | 160.51 | 156.72 | core -0.82 ns, u_core.u_dispatcher.record_words[0] |
| 2 label 4 | 97.05 | 161.92 | 137.01 (miss) | 148.52 | ingress -0.63 ns, u_shell.u_egress_reset_sync.stages |
| 2 overlay 1 | 85.17 (miss) | 161.81 | 159.31 | 161.50 | core -0.63 ns, u_core.g_lane[1].u_asm.hdr_data |
| 2 overlay 2 | 85.49 (miss) | 138.75 (miss) | 174.06 | 157.21 | core -0.59 ns, u_core.u_chain.table_banks.word_check |
| 2 overlay 3 | 75.44 (miss) | 156.35 | 157.70 | 137.21 | core -2.14 ns, u_core.u_chain.table_banks.word_check |
| 2 overlay 4 | 84.36 (miss) | 157.88 | 152.63 | 151.98 | core -0.74 ns, u_core.u_chain.scrub_stale |
| 3 label 1 | 93.17 | 162.71 | 147.12 (miss) | 164.55 | ingress -0.13 ns, u_shell.u_link_rx.(frame decode).DI |
| 3 label 2 | 86.99 (miss) | 153.40 | 143.08 (miss) | 154.23 | core -0.38 ns, u_core.u_dispatcher.slot |
| 3 label 3 | 91.16 | 134.64 (miss) | 151.31 | 132.56 (miss) | egress -0.76 ns, u_shell.u_link_tx.fold_crc |
| 3 label 4 | 74.92 (miss) | 151.75 | 132.26 (miss) | 142.69 | core -2.24 ns, u_core.u_chain.table_banks.word_check |
| 3n label 1 | 82.99 (miss) | 149.14 (miss) | 144.65 (miss) | 156.72 | core -0.94 ns, u_core.u_chain.table_banks.bank[1].word[0].slice[0].block.CEA |
| 3n label 2 | 86.42 (miss) | 161.29 | 171.32 | 143.55 | core -0.46 ns, u_core.u_chain.table_banks.word_check |
| 3n label 3 | 90.23 | 160.93 | 140.51 (miss) | 139.22 | ingress -0.45 ns, u_shell.u_link_rx.(entry state) |
| 3n label 4 | 92.73 | 151.10 | 164.50 | 145.39 | none |
| 4 label 1 | 97.95 | 152.53 | 165.59 | 149.63 | none |
| 4 label 2 | 87.18 (miss) | 153.00 | 148.37 (miss) | 139.66 | core -0.36 ns, u_core.g_lane[1].u_asm.label.datapath.image |
| 4 label 3 | 86.84 (miss) | 152.05 | 171.14 | 158.03 | core -0.40 ns, u_core.u_chain.table_banks.word_check |
| 4 label 4 | 89.31 (miss) | 159.82 | 158.08 | 164.83 | core -0.09 ns, u_core.u_chain.table_banks.word_check |
| 4 overlay 1 | 84.25 (miss) | 172.32 | 147.80 (miss) | 156.15 | core -0.76 ns, u_core.u_chain.table_banks.word_check |
| 4 overlay 2 | 83.17 (miss) | 158.00 | 144.63 (miss) | 154.75 | core -0.91 ns, u_core.u_chain.table_banks.word_check |
| 4 overlay 3 | 92.58 | 151.49 | 153.68 | 154.58 | none |
| 4 overlay 4 | 94.88 | 128.73 (miss) | 161.66 | 152.72 | egress -1.10 ns, u_shell.u_link_tx.fold_crc |
| 5 label 1 | 88.96 (miss) | 152.05 | 150.35 | 140.31 | core -0.13 ns, u_core.u_chain.table_banks.word_check |
| 5 label 2 | 89.48 (miss) | 158.10 | 169.52 | 155.09 | core -0.06 ns, u_core.u_chain.table_banks.word_check |
| 5 label 3 | 92.82 | 149.01 (miss) | 147.47 (miss) | 142.57 | ingress -0.11 ns, u_shell.u_link_rx.r_term |
| 5 label 4 | 96.38 | 139.31 (miss) | 157.90 | 143.51 | egress -0.51 ns, u_shell.u_merger.closing |
| 5 overlay 1 | 82.38 (miss) | 138.95 (miss) | 164.55 | 148.90 | core -1.03 ns, u_core.u_chain.table_banks.word_check |
| 5 overlay 2 | 79.76 (miss) | 166.17 | 129.40 (miss) | 138.45 | core -1.43 ns, u_core.u_chain.table_banks.loop_check |
| 5 overlay 3 | 77.67 (miss) | 155.01 | 162.58 | 147.75 | core -1.76 ns, u_core.u_dispatcher.count (reset term) |
| 5 overlay 4 | 89.28 (miss) | 155.06 | 153.52 | 123.08 (miss) | SRAM -0.62 ns, u_shell.u_counters.u_ctrl.head_in_write |
| 6 label 1 | 83.11 (miss) | 145.29 (miss) | 150.69 | 158.58 | core -0.92 ns, u_core.u_chain.table_banks.word_check |
| 6 label 2 | 91.39 | 164.55 | 141.36 (miss) | 145.79 | ingress -0.41 ns, u_shell.u_link_rx.(entry state) |
| 6 label 3 | 86.04 (miss) | 154.27 | 163.48 | 149.41 | core -0.51 ns, u_core.u_dispatcher.frame_cause |
| 6 label 4 | 88.42 (miss) | 160.08 | 142.57 (miss) | 153.68 | ingress -0.35 ns, u_shell.u_link_rx.(entry state) |
| 6 overlay 1 | 87.67 (miss) | 164.83 | 167.22 | 147.58 | core -0.29 ns, u_core.g_lane[0].u_asm.overlay.datapath.total |
| 6 overlay 2 | 92.39 | 153.37 | 154.23 | 121.02 (miss) | SRAM -0.76 ns, u_shell.u_counters.u_ctrl.head_in_write |
| 6 overlay 3 | 79.33 (miss) | 166.03 | 155.13 | 153.52 | core -1.49 ns, u_core.u_chain.table_banks.word_check |
| 6 overlay 4 | 83.88 (miss) | 165.40 | 159.39 | 155.40 | core -0.81 ns, u_core.u_chain.table_banks.word_check |

The word boxes gave no clear gain. With them, the select nets still took
6 to 7 ns to merge LUTs a few tiles away on the same side of the row, and
the mean core figure of the four label seeds was 86.6 MHz against
88.1 MHz without them, so they were left out.

## What failed or was not checked

No run of the committed state (run 6) meets every clock, so the
sign-off rule is not met. Label seed 1 met every clock in runs 2 and 4
(90.73, 158.40, 163.43 and 147.15 MHz, then 97.95, 152.53, 165.59 and
149.63 MHz, bitstreams packed), and overlay seed 3 in run 4, but changes
that only kept register copies apart moved every placement, and seed 1
misses the core and egress clocks in runs 5 and 6. Across runs 4 to 6 of
the label variant the core clock ranges from 83.11 to 97.95 MHz on the
same RTL of the table, which is the clearest sign that the figures sit
within routing noise of the targets rather than with margin.

What still fails in run 6, by unit:

* Table syndromes (`word_check`), core clock, in most runs. The bank
  select reaches its merge LUTs through 5 to 7 ns of route even when the
  LUTs are placed a few tiles from it on the same side of the block RAM
  row, so the cause is congestion beside the middle rows and neither the
  one-LUT merge nor the word boxes removed it.
* Receiver entry state (`u_link_rx`), ingress clock, label seeds 2 and 4
  (-0.41 and -0.35 ns). The path starts at the ingress FIFO's write hold,
  which reaches the receiver through its output ready
  (`rx_ready = ingress_room && !ingress_wr_held` in
  `rtl/shell/encap_shell.sv`) and so enters `slot_free` ahead of the
  whole entry decision. The receiver already gates every write and state
  step with `write_held`, so passing `ingress_room` alone would take the
  hold off that path. The shell file was not changed here.
* Dispatcher (`frame_cause`, `slot`, `record_words`), core clock, and the
  assemblers, core clock, which were not changed here.
* SRAM head compare (`u_ctrl.head_in_write`), overlay seed 2 and run 5
  overlay seed 4 (-0.76 and -0.62 ns).
* The SRAM update FIFO's read still fails by 0.04 ns in run 3 label seed
  3 with the compare at one LUT level, because the distributed RAM read
  after the address mux takes 2.7 ns.
* The order FIFO's read stage (run 6 label seed 1, -0.22 ns) from the
  synchronized write pointer through the fetch decision.

Each unit alone, against the aim a third above its clock (`flow/ooc_lane.sh
<folder> merger egress_read credit_driver`, `flow/ooc_link.sh`,
`flow/ooc_sram.sh`, `flow/ooc_chain.sh`, seed 1, committed RTL):

| Unit | Before, 942e68b | After | Aim |
|---|---|---|---|
| merger | 253.42 | 221.43 | 200 |
| egress read path | 188.93 | 186.05 | 200 |
| credit driver | 234.80 | 271.52 | 200 |
| link_rx | 232.50 | 232.50 | 200 |
| link_tx | 241.96 | 233.21 | 200 |
| counter SRAM shell, SRAM clock | 196.27 | 189.79 | 178 |
| chain core | 142.69 | 133.96 | 120 |

The egress read path still misses its aim on the lane FIFO block RAM's
clock-to-output (README, known issue 5).

Checked on the committed RTL: `make lint`, the unit testbenches of
`lib`, `lane`, `link`, `credit`, `chain` and `sram`, `bash
tb/top/run.sh --scenario ci` and `--scenario stages` of both variants on
testbench seeds 1 to 3 (12 of 12 pass, unloaded latency 633.7, 643.4,
599.9 ns in the label variant and 653.7, 670.0, 619.9 ns in the overlay
variant, the same as at 942e68b for the label runs, so no latency
changed), `make formal` (41 runs, no problem, every planted fault
caught), `flow/compare_shell.py` on the synthesized netlists (identical
shell, 18,353 cells) and on the eight run 6 placements (every held shell
cell in its region). `flow/crossings.py` passes on run 6 label seeds 1
and 2 and overlay seeds 1 and 2 (0 problems each, the longer level paths
into the synchronizers within their three ingress cycles), and
`flow/budgets.py` on run 6 label and overlay seed 1. The new floorplan
check fails as it should on a netlist whose five synchronizers were
renamed (`no ing_fc hold source synchronizers for the ingress region`).

Not run: the other top-level scenarios, `make rates`, `make coverage`,
`make smoke` and `make fourstate`, the crossing and budget checks on the
other run 6 placements, place and route at `MAX_DEPTH` 7, and seeds
beyond 4.

