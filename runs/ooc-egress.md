# Egress read side and merger

The merger now decides from head registers of its own. The order FIFO
and each lane output FIFO feed a head register with a spare register
behind it. A FIFO word moves into the spare whenever the spare is empty,
so each FIFO's ready is a flop (`!spare_valid`) and the read stages of
`async_fifo` no longer lie inside the merger's decision. All three
crossings keep `READ_STAGE` 1, and `rtl/lib/async_fifo.sv` is unchanged.

Only the flags that the decision reads pass through the head and spare
registers: three for the order entry (FLUSH, lane 1, lane 0) and eight
for each lane. They are decoded when the word is loaded and cleared
while the head is empty, so every decoded flag is a flop and no valid
gate lies ahead of the decision. The data, byte count and SOF of a lane
word (134 bits) stay in two slots, and a pointer names the head slot.
The decision therefore loads a few flag bits and one pointer for each
lane and never the wide word. A take of an empty head (in a fence) may
flip the pointer, which does no harm because both slots load the same
word while the head is empty.

The head registers add one egress cycle ahead of the decision. To keep
the latency of the first word, the merger lost its output register. It
offers its word straight from the heads, and the transmitter's input
register takes the place of the output register. The transmitter's
ready (`in_ready`) is now a flop, loaded with the next value of
`!taken_valid || advance`, so the decision no longer waits on the
pipeline enable's fanout. The word select reads its own copies of the
lane and phase flags (`select_order`, `select_sending`,
`select_phase`), and the take and its steps are kept as nets. In the
shell, the egress quiet counter reads the merger's offer through a flop
(`tx_offered`) and the new `busy` output of the merger, which is set
while a word waits in a head register. The FIFO valids alone no longer
show those words.

## Cause

In the routed runs of main at 9b74d71 every failing egress path went
from a read stage register of a lane or order FIFO through the merger's
decision back into a read stage, up to 10 LUT levels against 6.67 ns
(label seed 2, `flow/sta.py` on the routed SDF):

```
  path -2.01 ns into u_shell.g_lane_fifo[0].u_lane_fifo.g_stage.stage_valid_TRELLIS_FF_Q.DI
      0.40  u_shell.u_order_fifo.read_reset.held_TRELLIS_FF_Q.Q
      2.53  u_shell.u_merger.order_packet_LUT4_Z.F
      4.34  u_shell.u_merger.lane_next_LUT4_C.F
      7.19  u_shell.g_lane_fifo[0].u_lane_fifo.read_advance_LUT4_Z_D_LUT4_Z.F
      8.68  u_shell.g_lane_fifo[0].u_lane_fifo.g_stage.stage_valid_TRELLIS_FF_Q.DI
```

## Steps

Each step was timed alone with `SEED=<n> bash flow/ooc_lane.sh <folder>
egress_read` and `... merger` on seeds 1, 2 and 3 (200 MHz aim), and
at full size with `bash flow/synth.sh <variant> 6 <folder>` and `bash
flow/pnr.sh <netlist> <folder> <seed>`. The full-size figures of
9b74d71 were read from routed runs of that commit made with the same
commands.

| Commit | Step | egress_read, seeds 1, 2, 3 (MHz) | merger, seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| 9b74d71 | before | 173.73, 164.88, 183.15 | 262.19, 265.89, 268.60 |
| not committed | 141-bit head register loaded by the decision | 166.03, 161.97, 173.16 | not run |
| 489cf3f | flag heads, data slots, output into the transmitter | 189.32, 188.93, 183.49 | 222.02, 235.52, 216.03 |
| fc23abb | flags decoded and cleared, select copies, `tx_offered` | 188.54, 190.84, 190.66 | 231.64, 274.35, 267.67 |
| c45d3df | copy of the transmitter's enable for its ready | 180.67, 186.50, 189.14 | 231.64, 274.35, 267.67 |
| b907042 | transmitter's ready registered | 188.61, 188.93, 189.18 | 231.64, 274.35, 267.67 |
| fae5c56 | take and its steps kept as nets | 187.55, 185.80, 189.18 | 253.42, 253.49, 271.37 |

The wide head register missed because the decision drove the clock
enable of 141 flops, and the placer spread them (1.2 ns on each side of
the enable's LUT). At c45d3df and b907042 the merger alone synthesizes to
the same netlist as at fc23abb. Commit 0f2ecce differs from b907042
only in how the ready's sum is written, and its runs were stopped.

| Commit | Run | Egress (MHz) | Failing egress endpoints | Core (MHz) | Ingress (MHz) | SRAM (MHz) |
|---|---|---|---|---|---|---|
| 9b74d71 | label seed 1 | 124.29 | 88 | 81.83 | 151.01 | 129.63 |
| 9b74d71 | label seed 2 | 115.23 | 86 | 91.12 | 149.99 | 128.87 |
| 9b74d71 | overlay seed 2 | 114.61 | 70 | 74.90 | 146.24 | 130.01 |
| 9b74d71 | overlay seed 3 | 120.08 | 40 | 68.76 | 142.15 | 132.22 |
| 489cf3f | label seed 2 | 130.53 | 18 | 78.67 | 144.99 | 132.08 |
| fc23abb | label seed 2 | 151.79 | 0 | 76.82 | 142.57 | 122.73 |
| fc23abb | overlay seed 2 | 159.01 | 0 | 67.57 | 142.76 | 115.49 |
| c45d3df | label seed 1 | 141.74 | 8 | 90.25 | 141.32 | 128.11 |
| c45d3df | label seed 2 | 126.89 | 60 | 82.73 | 150.44 | 129.00 |
| b907042 | label seed 2 | 149.37 | 2 | 89.73 | 136.89 | 125.82 |
| b907042 | overlay seed 2 | 150.20 | 0 | 81.18 | 124.01 | 120.53 |
| fae5c56 | label seed 1 | 141.52 | 2 | 75.14 | 140.75 | 119.01 |
| fae5c56 | label seed 2 | 146.95 | 2 | 88.88 | 144.93 | 129.89 |

At 489cf3f the remaining failures were the merger's `open`, `closing`
and `waiting` flags, built on a valid gate of each head, and the quiet
counter's enable, which read the merger's offer. At c45d3df the copy of
the enable was placed beside the transmitter's pipeline:

```
  path -1.21 ns into u_shell.u_merger.head_valid_TRELLIS_FF_Q.DI
      0.40  u_shell.u_link_tx.ready_advance_TRELLIS_FF_Q.Q
      3.64  u_shell.u_link_tx.in_ready_LUT4_Z.F
      7.88  u_shell.u_merger.head_valid_TRELLIS_FF_Q.DI
```

At b907042 the label run missed by 0.03 ns on a lane's `head_valid`,
eight LUT levels from `waiting`, where synthesis had shared the take
with the offer to the transmitter.

## What still fails

At fae5c56 no merger path is within 0.35 ns of the egress period in
label seed 2, and in label seed 1 the merger's worst path keeps 0.30
ns. Both runs miss 150 MHz on the transmitter's tail alone, which its
own pipeline computes from the byte count of the last word (seed 2):

```
  path -0.14 ns into u_shell.u_link_tx.held_data_TRELLIS_FF_Q_46.DI
      0.40  u_shell.u_link_tx.close_bytes_TRELLIS_FF_Q_3.Q
      2.60  u_shell.u_link_tx.held_code_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_1.F
      6.69  u_shell.u_link_tx.tail_LUT4_Z_58.F
      6.80  u_shell.u_link_tx.held_data_TRELLIS_FF_Q_46.DI
```

The same tail and CRC paths (`close_bytes` into `held_data`,
`taken_data` into `term_crc`) failed by up to 0.88 ns in the runs of
9b74d71 and by 0.39 ns in label seed 1 at c45d3df. They were not
changed.

Overlay seeds 2 and 3 at fae5c56 did not finish routing. Router2's
overuse grew to 1,561 wires at iteration 144 (seed 2) and 863 at
iteration 200 (seed 3), and both runs were stopped after about 55
minutes, so the overlay variant has no routed figure at fae5c56. Its
last routed run, seed 2 at b907042, met 150 MHz on egress with 0.01 ns
to spare. The overlay variant already failed to route on seed 1 at the
release.

The egress read path still misses 200 MHz out of context on every seed.
On each seed its worst path is a block RAM output of a lane FIFO into
its landing register, inside `async_fifo` (fae5c56, seed 1):

```
  clk-to-q  4.26  4.26 Source g_lane_fifo[0].u_lane_fifo.memory.0.3.DOB3
   routing  1.07  5.33 Net g_lane_fifo[0].u_lane_fifo.g_stage.memory_data[129]
```

The clock to output of a block RAM without its output register leaves
0.74 ns of route at 200 MHz, and no seed placed every landing flop that
close. Moving the landing register into the block RAM's output register
would need a change of `async_fifo`, which was not made. At 150 MHz
these paths keep 0.91 to 0.98 ns of slack (seed 2 of both variants at
b907042).

The core, ingress and SRAM clocks moved by several MHz between runs, in
both directions, and no run met every clock, so no bitstream was
packed.

## Behaviour

The checks below were run at 9b74d71 and at fae5c56, seed 1. Every
figure is the same at both commits, so the head registers cost no
egress cycle and no word time with frames back to back.

| Check | 9b74d71 | fae5c56 |
|---|---|---|
| `burst`, label | 25 passed, egress 99.88 %, unloaded 613.8 ns | the same |
| `burst`, overlay | 24 passed, 1 failed, egress 98.45 % against 99 %, unloaded 633.8 ns | the same |
| `burst_long`, label | 24 passed, best 429.5 ns, 8,120 data and 1,623 HOLD words | the same |
| `burst_long`, overlay | 24 passed, best 629.0 ns, 10,240 data and 0 HOLD words | the same |
| `stall_long`, both | 24 passed, at most 3 data words after `eg_fc` | the same |
| `ci`, `flush_marker`, `reset_egress`, `reset_egress_loaded`, `clock_loss`, both | not run at 9b74d71 | all pass |
| `tb/unit/lane/run.sh` | | 7 passed, 0 failed |
| `tb/unit/lib/run.sh` | | 60 passed, 0 failed |
| `tb/unit/link/run.sh` | | 12,607 passed, 0 failed |

The lane testbench now also counts a word in the merger's heads
(`merge.busy`) as not quiet and not drained.

## Planted faults

| Fault, planted in a scratch copy | Commit | Result |
|---|---|---|
| slot pointer flipped by every take, also of an empty head | fc23abb | lane passes, equivalent, the term was then removed |
| `busy` tied low | fc23abb | lane, label `ci` and label `flush_marker` pass: not caught |
| lane spare loaded only while full | fc23abb | lane 0 passed, 2 failed |
| order spare kept full by an OR for an AND | fc23abb | lane 0 passed, 2 failed |
| copy of the transmitter's enable with an OR for an AND | c45d3df | link 9,921 passed, 321 failed |
| M007 on its rewritten line, `python3 flow/mutants.py run --only M007` | b907042 | caught by the link unit, 10,977 passed, 332 failed |

Fault M007 of `tests/cases/mutants.csv` now names the rewritten ready
line. Turning its first AND into an OR again lets the transmitter take
a word into its full, stalled input register. The `busy` fault is not
caught because no testbench leaves a word in a head for the 32 cycles
of the quiet counter while both FIFOs read empty.

## Not checked

At fae5c56 only label seeds 1 and 2 were routed, and the overlay runs
did not finish. The Murphi dispatch model was not changed, because the
head registers only add two places of buffering to each crossing, which
the model's queues already allow. `make mutants`, the coverage run, the
rate runs and the four-state run of the overlay variant were not run.
The four-state run of the label variant passed at fae5c56 (`bash
tb/top/run_icarus.sh --variant label`, 7 passed, no unknown control
after the reset window).

## Earlier work at fb7e87b

The merger and the egress read path (the read sides of the two lane
output FIFOs and the order FIFO, the merger and the transmitter) were
timed alone with `bash flow/ooc_lane.sh <folder> merger egress_read`
(`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer
static`, 200 MHz), on seeds 1 to 3 through `SEED`. The figures before
are from commit 88c4dad, the figures after from commit fb7e87b.

| Run | Aim (MHz) | Before, seeds 1, 2, 3 (MHz) | After, seeds 1, 2, 3 (MHz) | Cells before | Cells after |
|---|---|---|---|---|---|
| merger | 200 | 199.04, 232.13, 213.04 | 259.61, 233.70, 260.55 | 273 LUT4, 98 FF | 281 LUT4, 100 FF |
| egress read path | 200 | 160.41, 162.10, 156.74 | 173.73, 172.03, 176.80 | 2,256 LUT4, 1,969 FF, 9 EBR | 2,419 LUT4, 1,976 FF, 9 EBR |

The merger now meets its aim on every seed. The egress read path
gained 12 to 20 MHz and still misses 200 MHz on all three seeds, so
`flow/ooc_lane.sh` exits with 1.

### Cause

The worst egress path at 88c4dad ran from the fetch pointer of a lane
FIFO through the 10-bit gray compare into the fetch decision, which
drove the block RAM address and the load enables of both 138-bit stage
slots (6.23 ns, seed 1). Behind it lay the loop that the full-size runs
name: the stage's `take_slot` chose the head among two slots, the merger
took six LUT levels through a priority chain of its states to decide a
word, and its ready came back into `take_slot`.

### Fix

The read stage of `rtl/lib/async_fifo.sv` (`READ_STAGE`) now has a
landing register, loaded from the block RAM whenever the stage is not
full, and a hold register, loaded from the landing register whenever it
is free, so every block RAM output drives one register and no load
enable depends on the reader. The fetch follows from a registered flag
of words behind the stage, taken from the synchronized write pointer a
cycle earlier, so the gray compare no longer lies ahead of the block
RAM address. After a cycle without a fetch, the landing register already
holds the fetch head, and a fetch then makes it valid at once. The first
word into an empty FIFO therefore shows in the same cycle as before.

Three flags travel with each lane word in spare bits of the 144-bit
block RAM word: data beat, beat of at most 8 bytes and good frame end.
They are worked out at the crossing's registered slice in
`rtl/encap_top.sv`. The merger keeps one flag for each mode (waiting,
sending on lane 0 or 1, closing, fencing) and writes each flag update as
its own sum of terms. A frame ending in error and a frame left open by a
hold now share the closing mode. The merger enters a fence a cycle after
it shows and leaves it a cycle after its last discard, which changes no
word, because it can neither send nor skip while FLUSH or a marker waits
at the head it needs.

```
88c4dad  path from u_lane_fifo.g_stage.fetch_gray to stage_word1 CE    6.23 ns, 6 LUT
fb7e87b  path from u_lane_fifo.g_stage.land_word to g_stage.taken      5.76 ns, 6 LUT
```

### What still fails

The worst paths of the egress read path at fb7e87b, seed 1, counted with
the endpoint report of `flow/sta.py` adapted to take the clocks from the
netlist:

| Unit | Failing endpoints | Worst slack (ns) | Path |
|---|---|---|---|
| lane 0 FIFO read stage | 98 | -0.76 | landing flag bit, head select, merger decode, ready, `taken` |
| merger | 10 | -0.68 | landing flag bit, head select, order and drop decode, `closing` |
| transmitter | 14 | -0.47 | `close_bytes` through the CRC tail select into `held_data` |
| lane 1 FIFO read stage | 118 | -0.43 | order FIFO hold, merger decode, `hold_used` |
| order FIFO read stage | 6 | -0.32 | block RAM output into the landing register |

Most failing endpoints of the read stages are block RAM outputs into
the landing registers (4.26 ns to the pin, then 0.9 to 1.2 ns of
route). The head select and the crossing's hold each add a LUT level
before every lane flag in the merger. The transmitter's CRC fold and
tail paths fail by 0.2 to 0.7 ns in this run on every seed, while the
transmitter alone reaches 220.12 MHz (Link units out of context). A
lane or order FIFO that exposed registered head flags would need new
ports on `async_fifo`, which was not done.

### Behaviour

The following were run at 5628b7e and gave the same results as at
88c4dad. Commit fb7e87b changes one term of the read stage that is
equal in every state, and the lib and lane testbenches were run again
on it.

| Check | 88c4dad | 5628b7e and fb7e87b |
|---|---|---|
| `tb/unit/lane/run.sh` | 7 passed, 0 failed | 7 passed, 0 failed |
| `tb/unit/lib/run.sh` | 60 passed, 0 failed | 60 passed, 0 failed |
| `tb/unit/link/run.sh` | 6,280 passed, 0 failed | 6,280 passed, 0 failed |
| `ci`, label and overlay | 23 passed, 0 failed each | 23 passed, 0 failed each |
| `burst`, label | 600.5 ns unloaded, 99.8 % egress | 600.5 ns unloaded, 99.8 % egress |
| `burst`, overlay | 620.5 ns unloaded, 71.1 % egress | 620.5 ns unloaded, 71.1 % egress |
| `make mutants` | not run | 4 of 4 caught, 3 equivalent (started at 5628b7e) |

The `burst` runs fail their unloaded latency check before and after, as
listed among the known issues. The unloaded latency did not change, so
no egress cycle was added or removed. The lane output FIFO and its read
stage still take 1 core and 4 egress cycles and the merger 2 egress
cycles.

The new read stage was also driven beside the old one in a scratch
Icarus bench (not kept), with the same writes and the reader always
ready. With a reader that takes a word every other cycle, as the merger
takes a full beat, every word showed in the same cycle as before. With
a reader that takes a word every cycle, the word after one handed over
early comes a cycle later, and the words behind it keep that cycle
until the FIFO drains (5,414 of 24,022 words at 90 to 150 MHz). The lib
testbench still reads a full FIFO back to back.

### Planted faults

| Fault, planted in a scratch copy | Commit | Result |
|---|---|---|
| read stage valid flag without the word handed over early | fb7e87b | lib 40 passed, 20 failed; lane 0 passed, 2 failed |
| early term of the landing flag dropped (equal in every state) | 5628b7e | lib and lane pass, the term was then removed |
| fence left while an ABORT is still to be sent (`!open` dropped from `fence_clear`) | fb7e87b | lane passes: not caught |

The last fault is not caught by the lane testbench, which never holds
egress long enough for a fence to finish before the open frame's ABORT
leaves. The merger at 88c4dad has the same condition, so this is a gap
of the testbench and not of the change.

### Full size

The egress FIFOs were moved to the rightmost block RAM columns of the
outer rows in `flow/floorplan.py`: lane 0 to row 22 at x 111 to 118,
the order FIFO to row 22 at x 120 and lane 1 to row 82 at x 114 to 120.
The transmitter's bank 2 and 3 pins run down the right edge from row 17
to row 92, and the middle rows 46 and 70 stay with the table. Both
variants were synthesized from fb7e87b with `flow/synth.sh` and placed
and routed with `bash flow/pnr.sh <netlist> <folder> <seed>`. Every run
routed. Frequencies are nextpnr's figures, failing egress endpoints from
`flow/sta.py` in brackets, and the figures before are from commit
0dcd6b1 (Full-size routing of both variants after the timing work).

| Run | Egress before (MHz) | Egress after (MHz) | Core after (MHz) | Ingress after (MHz) | SRAM after (MHz) |
|---|---|---|---|---|---|
| label seed 1 | 109.90 (712) | 137.57 (64) | 82.27 | 139.37 | 132.07 |
| label seed 2 | 109.00 (200) | 124.64 (28) | 86.81 | 160.62 | 125.94 |
| overlay seed 1 | 127.05 (42) | 121.12 (36) | 85.68 | 165.56 | 121.58 |

Egress still misses 150 MHz in all three runs. The failing paths now
stay inside the right edge, from a head register of the order FIFO or a
lane FIFO through the merger's decode into a read stage flag or a merger
flag, and take 8 to 10 LUT levels as mapped in the full netlist against
6 out of context (label seed 2 and overlay seed 1):

```
  path -1.36 ns into u_order_fifo.g_stage.stage_valid_TRELLIS_FF_Q.DI
      0.40  u_order_fifo.g_stage.land_word_TRELLIS_FF_Q_1.Q
      2.13  u_merger.order_packet_LUT4_Z.F
      5.77  u_order_fifo.read_advance_LUT4_Z_D_LUT4_Z.F
      8.02  u_order_fifo.g_stage.stage_valid_TRELLIS_FF_Q.DI
  path -1.59 ns into u_merger.phase_TRELLIS_FF_Q.DI
      0.40  u_order_fifo.g_stage.hold_used_TRELLIS_FF_Q.Q
      2.37  u_merger.order_packet_LUT4_D.F
      5.09  u_merger.out_valid_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D.F
      8.26  u_merger.phase_TRELLIS_FF_Q.DI
```

In label seed 1 the lane FIFO cells sit around rows 26 and 79, by their
block RAMs, and the merger around row 51, so the loop between a read
stage and the merger crosses about 25 rows each way. The nextpnr logs
hold no hold violation message. No run met every clock, so no bitstream
was packed.

### Not checked

Seeds 3 and 4 of both variants and seed 2 of the overlay variant were
not run. The formal proof of `async_fifo` was not run on the new read
stage.
