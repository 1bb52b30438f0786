# Admission fixes: the split check, eg_fc holds and the credit loop

The scenarios of `runs/tb-admission.md` showed four faults of the
admission on the RTL of 4b96be7. This record gives the cause and fix of
each and the runs on the RTL of f88d821, whose RTL is that of 4c51312.

## Causes and fixes

**A frame counted in neither check.** A dispatched frame left the credit
price (`credit_thirds`) a core cycle before its raise reached the room
check, and the free check was registered from the price one cycle after
it, the room check two. In the cycle between, the free check no longer
counted the frame and the room check had its price but not its raise, so
an idle engine at H_max granted a fifth credit. Both flags are now formed
from the price sums in the cycle of each change, the frame stays priced
up to its seventh cycle after dispatch, and D10 states the cycle at which
each check takes the price. The price register is gone. The top-level
testbench checks both registered flags against the price written out in
one piece in every cycle. With `budget_fourth` planted to take the table
of the wrong outcome, `table_rate_max` failed that check (313 of 10,465
cycles differ).

**Payload that met eg_fc.** A frame word at the pins during `eg_fc`
withdrew every credit, so every one-word hold under traffic cost a full
withdraw (20 to 28 % of the limiting link), and a credit granted in a
3-word gap of a hold train still let the next frame begin while the long
frame's tail met the next hold. The shell now keeps a deficit in quarter
words: three for each frame word that met `eg_fc`, less four for each
word time that met none, less three for a frame word in it, never below
zero. While it is 4 words or more no credit pulse goes out, the grants
not yet pulsed are written off and the credits out are withdrawn once.
One hold in 20 words adds at most 3.75 words, which the words between pay
back. A first form also kept reserves of 34 and 23 words in the two
checks, which cost the fourth credit at H_max (`table_rate_max` 92.81 %
of egress at 8fb494b) and was dropped at 765853d. The Murphi credit
ledger fires its damage rule on the deficit and asks for no second
withdraw while withdrawn (36 of 36 pass, `doc/protocol_models.rst`).

**The credit loop at a 20-word sender.** With 64-byte frames on a
38-byte chain beside the 444-byte chain, the room check held the fourth
credit until it saw the oldest frame's cached charge, 6 core cycles after
that frame's dispatch. Forming the room from the price sums brings that
to 5 cycles, and a sender at 20 words keeps egress busy.

**Timing of the new sums.** The first forms put the late cache decision
and a three-term sum in front of wide adders. The figures are now formed
a cycle ahead for each outcome of the cache decision from the linear
charge table, the credits outstanding are read one-hot, a frame is priced
from the cache only while no other cached frame is in its fourth to
seventh cycle (so the figures keep one), the next table is taken from the
table in effect and no credit is granted in the cycle after a new limit
is priced. The deficit's limit is taken from its register.

## Scenarios before and after

Seed 1, Verilator 5.046. Before: RTL of 4b96be7 with the testbench of
790c6b7 (`table_rate_react20` at 20 words from 0c33e75). After: RTL of
f88d821 with the testbench of 0c33e75.

| Scenario | 4b96be7 | f88d821 |
|---|---|---|
| `credit_largest.clock1` to `.clock4` (overlay) | worst 2,010.2 to 2,012.1 ns, fail | worst 1,691.5 to 1,698.6 ns, pass |
| `credit_largest_fast.clock1` to `.clock4` | worst 2,057.0 to 2,058.8 ns, fail | worst 1,704.9 to 1,710.9 ns, pass |
| `eg_fc_gap` pinned, overlay (4 runs) | B 2,002.3 to 2,008.2 ns, fail | B 630.0 to 668.7 ns, pass |
| `eg_fc_gap` pinned, label depth 7 (4 runs) | B 1,972.4 to 2,006.3 ns, two fail | B 672.7 to 692.7 ns, pass |
| `eg_fc_rate20`, overlay | 25.64 % of egress, fail | 99.98 %, pass |
| `eg_fc_rate30`, overlay | 26.85 %, fail | 99.98 %, pass |
| `eg_fc_rate20`, label depth 7 | 22.49 % of ingress, fail | 100.02 %, pass |
| `eg_fc_rate30`, label depth 7 | 23.96 %, fail | 100.06 %, pass |
| `table_rate_react20.clock1` to `.clock4` (sender 20.0 words at the pins) | 97.48 to 97.51 %, fail | 99.98 %, pass |

In every `eg_fc_gap` run after the fix the train ran its 150 µs with no
credit pulse, B began after it, and the premise check takes that case:

```
[  237.87 us] eg_fc_gap_2400_500: B not yet begun when the train ended
[  237.87 us] eg_fc_gap_2400_500: ing_fc during the train: 362 runs of 28 to 59 words, 0 credit pulses, 1 withdraws read by the sender
[  243.37 us] PASS: eg_fc_gap_2400_500: frames sent before and under the train under 2 us less eg_fc time, A 411.0 ns, B 628.7 ns, C 962.1 ns, D 975.5 ns, worst 975.5 ns, 0 over
```

The whole scenario set of seed 1 (`bash tb/top/run_all.sh`, 89 runs
before the new scenarios were added) passed at bf579eb with no failure.

## Dispatcher alone

`bash flow/ooc_lane.sh DIR dispatcher`, seed 1, against 120 MHz.

| RTL | Label | Overlay | Worst path |
|---|---|---|---|
| f473090 (release) | 115.18 | 120.44 | credit count to `credit_thirds` |
| 8f16978 | 106.29 | 106.26 | cache decision through a three-term sum |
| bdc7b4d | 95.79 | 99.16 | limit decision into the next table |
| cd9f080 | 113.66 | 111.37 | count outstanding through the table |
| bf579eb | 117.94 | 108.53 | count outstanding through the table into the free flag |
| 3c51847 (and f88d821) | 115.85 | 114.22 | flush count (label), room (overlay) |

## Place and route rounds

`flow/synth.sh V 6`, then `flow/pnr.sh` on seeds 1 to 4, worst core slack
in ns and other clocks that failed. A dash is a run that was stopped.

| RTL | Label 1 | 2 | 3 | 4 | Overlay 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|
| 765853d | -1.57, SRAM | -1.11 | -0.60, ingress | -1.42 | -0.57, egress | - | -0.67 | - |
| 8f16978 | -1.16 | -0.90, ingress | -1.45 | -0.84 | -0.51, egress | -0.99 | -1.01 | -1.40 |
| cd9f080 | -1.82 | -2.10 | -1.13, ingress | -0.64 | -1.53 | -1.10 | -0.46 | -2.87 |
| bf579eb | met, ingress -0.10 | met | met | -2.21 | -1.02 | -1.41 | -1.55 | -0.68 |
| f88d821 (release at 4c51312) | -0.20, SRAM -0.30 | met | met | -0.96 | -0.52 | met, SRAM -0.27 | -0.65 | -0.18 |
| 044f61b | -1.40 | met | -0.86, egress | -0.56, egress, ingress | - | - | - | - |
| 4f46d1f | -1.36, egress | ingress -0.03 | -2.42 | egress -0.24 | -1.06, egress, SRAM | -0.32 | -1.68 | -1.58 |
| 26fb637 | -0.13 | -0.57, SRAM -0.16 | -1.46 | -0.76 | -0.51 | -0.13, egress | -0.67 | egress -0.42 |

The ingress miss of bf579eb's seed 1 was the deficit's limit taken
through its adders, which f88d821 takes from its register. At f88d821
label seed 1 misses on the dispatcher's lowering correction (the queue
head's record offset read across to the lane's walk length) and on the
counter SRAM controller's merge decision, both paths that the admission
work did not touch; the release run at 4c51312 repeats the label runs
exactly and gives the overlay runs (`runs/release-1.0.md`). 044f61b kept
each lane's head record in registers, which took the first of those
paths away, and 4f46d1f stepped the scrubber's pointer a cycle after its
entry settles, whose enable had missed by up to 1.57 ns in five of the
runs above. Both met fewer seeds (label seed 1 missed by 1.40 and
1.36 ns, on the scrubber's pointer and elsewhere) and were taken back at
8a902c8. 26fb637 took the head records again with a replica of the
counter SRAM controller's frame end, whose route from the write stage's
wide enables made the SRAM miss of seed 1 at f88d821. No label seed met
every clock with it (seed 1 -0.13 ns, on the repack's padded byte count),
and it was taken back at e63121d.

## Not checked

The deficit's reaction after it reaches its limit (up to 40 ingress
words) is argued, not run. No scenario holds `eg_fc` so that all of it
meets a credit granted at a check's limit. Under a train of holds whose
gaps are 3 words or shorter the deficit never pays back, so the engine
grants no credit until the train ends (`eg_fc_gap`, 150 µs). The label
variant of `credit_largest` is not run, since its eight credits never run
out.
