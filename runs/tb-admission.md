# Admission scenarios at the largest header and under eg_fc

Four groups of top-level scenarios test the admission against the
specification's figures in cases that the older scenarios do not reach.
Each judges every frame's latency less the time `eg_fc` is high against
2 µs (D8, D10), and a rate against 99 % of the limiting link (D12, D13).
On the RTL of 4b96be7 every pinned run fails except `table_rate_react20`,
and the eg_fc_gap runs with drawn delays pass (below).

| Scenario | Traffic | Judged |
|---|---|---|
| `credit_largest.clockN` | overlay, 300 frames of S = 64 back to back on one chain of the build's largest header (444 bytes), `HEADER_LIMIT` at its reset value, from an idle engine whose 4 credits the sender holds, sender at 16 words | every frame under 2 µs, egress use and the SOF spacing of frames 37 to 262 against 99 % |
| `credit_largest_fast.clockN` | the same frames in 25 bursts of 12, each sent once the engine is idle and the sender holds its 4 credits again, SOF in the word after each pulse | every frame under 2 µs |
| `eg_fc_gap`, `eg_fc_gap_START_END` | the `eg_fc_train` frames (A of S = 9,216 on one layer, B of S = 100 on the largest chain, C and D of S = 64 to 264), `eg_fc` 28 words high and 3 low from START ns after A's SOF until END ns after B's SOF, then low | A to D under 2 µs, and B begun under the train |
| `eg_fc_rate20`, `eg_fc_rate30` | 300 frames of S = 64 on the smallest one-layer chain, `HEADER_LIMIT` written to its header (38 overlay, 18 label), sender at 16 words, `eg_fc` high for one egress word in every 20 or 30 from a random word | the limiting link over frames 37 to 262 and over the run against 99 %, every frame under 2 µs |
| `table_rate_react20.clockN` | `table_rate_max` (300 frames of S = 64 on a 38-byte chain with the 444-byte chain linked, limit at its reset value) with the sender at 20 words (19 in the runs below, 20 from 0c33e75) | egress SOF spacing of frames 37 to 262 against 99 % (11.54 Mpps) |

A name may carry a clock case (`.clock1` to `.clock4`), and the overlay
variant runs at depth 6, the label variant at depth 7. The eg_fc_gap
delays are drawn from the seed (start 0 to 2 µs, end 0 to 1 µs) unless the
name pins them. Its train is cut at 150 µs only so that a stuck run ends.
The scenario stage of a release (`tb/top/run_all.sh`) runs every name in
the tables below.

Under one-word holds every P words egress needs `ceil((H + S) / 8)` x
P / (P - 1) word times a frame. The testbench picks the limiting link from
that and from 12 ingress words a frame. Egress is judged on its SOF spacing
less the time `eg_fc` is high. Ingress is judged on the same egress SOFs,
its words cut by (P - 1) / P, so that both sides leave that time out. In
the overlay variant egress limits (13.68 and 13.45 word times against 12),
in the label variant ingress (11.58 and 11.38 against 12).

## Checks added

| Check | Passes when |
|---|---|
| sender holds the credits of an idle engine before the first frame | the sender's count equals the idle credits of D10 once `ing_fc` has been low for 2 µs |
| every burst begun on the credits of an idle engine | the same before each burst, and every burst drained |
| HEADER_LIMIT left at its reset value (bursts) | bit 31 clear and both fields at H_max |
| eg_fc_gap: B begun under the train (from 0c33e75: or no credit pulse while it lasted) | B's SOF came before the train ended, or the engine sent no credit pulse during it |
| eg_fc holds made while the measured frames were sent | at least one hold |
| egress SOFs spaced by the ingress words of their frames | the ingress window above at 99 % or more |

## Results

You run each scenario with

    bash tb/top/run.sh --variant overlay --scenario credit_largest.clock1 --seed 1 --build build/tb/overlay
    bash tb/top/run.sh --variant overlay --scenario eg_fc_gap_2400_500.clock1 --seed 1 --build build/tb/overlay
    bash tb/top/run.sh --variant label --max-depth 7 --scenario eg_fc_rate20 --seed 1 --build build/tb/label

and so on for the other names. The RTL is that of 4b96be7, the testbench
that of 790c6b7, in Verilator 5.046. Every run below was made at seeds 1,
2 and 3 through a copy of `tb/top/run_all.sh` cut down to the new entries
(`SEED=N JOBS=6`), and takes 5 to 8 s once its build exists. The figures of
`credit_largest`, `credit_largest_fast` and `table_rate_react20` are the
same at the three seeds.

| Run | Figure | Result |
|---|---|---|
| `credit_largest.clock1` to `.clock4` | frame 4 (the first on a fresh credit) 2,010.2, 2,011.5, 2,012.1, 2,010.9 ns | 30 passed, 1 failed |
| `credit_largest_fast.clock1` to `.clock4` | the fifth frame of all 25 bursts over 2 µs, worst 2,057.0, 2,058.3, 2,058.8, 2,057.6 ns | 27 passed, 1 failed |
| overlay `eg_fc_rate20`, seeds 1 to 3 | egress 25.64, 25.56, 22.77 % in the window, 25.38, 25.86, 22.69 % over the run | 30 passed, 2 failed |
| overlay `eg_fc_rate30` | 26.85, 25.49, 28.36 %, over the run 26.86, 26.11, 28.41 % | 30 passed, 2 failed |
| label `eg_fc_rate20`, depth 7 | ingress 22.49, 22.42, 19.97 %, over the run 22.35, 22.76, 19.98 % | 30 passed, 2 failed |
| label `eg_fc_rate30`, depth 7 | 23.96, 22.75, 25.31 %, over the run 24.13, 23.31, 25.23 % | 30 passed, 2 failed |
| `table_rate_react20.clock1` to `.clock4` | 99.07, 99.10, 99.10, 99.03 %, reaction 19.0 words at the pins | 30 passed |
| the same at 20 words (0c33e75's testbench, seed 1) | 97.48, 97.48, 97.51, 97.51 %, reaction 20.0 words at the pins | 28 passed, 2 failed |

In the eg_fc_rate runs every frame stays under 2 µs (worst 484.0 ns),
and the two failures are the rate over the run and the window. The holds
withdraw the sender's credits again and again (148 withdraws and 8,364
sender words stopped in overlay `eg_fc_rate20`, seed 1):

```
[  142.18 us] eg_fc_rate20: 796 holds of one word over 106.23 us, eg_fc high 5.31 us in all, 333 of the holds met no core edge
[  142.18 us] FAIL: egress, the limiting link, carries a frame in 99 percent of its word times, 25.38 percent
[  207.48 us] FAIL: egress SOFs spaced by their frames in 99.00 percent of word times in every window, worst frames 37 to 262, 25.64 percent, 2.81 Mpps
[  201.50 us] FAIL: egress SOFs spaced by the ingress words of their frames in 99.00 percent of word times in every window, worst frames 37 to 262, 23.96 percent, 2.99 Mpps
```

The last line is label `eg_fc_rate30`. At a clock case the fifth frame of
`credit_largest` is the only late one:

```
[  211.84 us] ingress frame 4: latency 2010.2 ns
[  211.84 us] FAIL: latency under 2 us, 300 frames, best 656.5 ns (ingress frame 0) of the 300 that met no eg_fc, mean 1545.3 ns, worst 2010.2 ns, 1 over
[  352.87 us] credit_largest_fast: worst latency by place in the burst, ns: 670.0, 1016.7, 1363.5, 1710.2, 2057.0, 1683.7, 1690.5, 1683.9, 1686.2, 1690.7, 1684.2, 1690.9
```

With drawn clocks (no clock case) `credit_largest` gave 2,008.1 and
2,017.7 ns at seeds 1 and 2 and passed at seed 3 (1,994.1 ns), and
`credit_largest_fast` failed at all three (2,047.1 to 2,059.0 ns). The
label variant holds 8 credits at a charge of 8 words and never runs out
of credits in either form (`credit_largest.clock1` 31 passed,
`credit_largest_fast.clock1` worst 865.3 ns), so it is not in the list.

### eg_fc_gap

No start delay from 0 to 2 µs failed. The sweep ran start delays of 0 to
2,000 ns in 100 ns steps, end delays of 0 to 1,000 ns in 250 ns steps,
the four clock cases and both variants (840 runs, train cut at 49 µs as in
`eg_fc_train`), then 796 runs with the train held until B: 25 ns steps
from 1,600 to 2,000 ns, 60 seeds with drawn clocks, and a scratch copy of
the testbench that also took the sender's reaction (0, 10 and 20 words),
stop distance (4 to 20 words) and restart (3, 5 and 7 words) from the
plan. B's SOF came 46 to 68 µs into the train. B's worst was 1,930.9 ns in
the overlay variant (start 2,000 ns, seed 9) and 1,910.4 ns in the label
variant at depth 7. B's latency grows with the start delay, and from about
2.35 µs on B goes over 2 µs at some clock cases and seeds. The family
therefore pins four such delays in each variant, at start delays outside
the 0 to 2 µs of the drawn runs, and keeps `eg_fc_gap` and
`eg_fc_gap.clock2` with drawn delays.

| Run | B at seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| overlay `eg_fc_gap_2400_500.clock1` | 2,004.5 ns, fail | 2,001.7, fail | 2,004.6, fail |
| overlay `eg_fc_gap_2400_500.clock2` | 2,005.8, fail | 2,003.0, fail | 2,006.0, fail |
| overlay `eg_fc_gap_2550_500.clock2` | 2,002.3, fail | 2,012.8, fail | 2,022.4, fail |
| overlay `eg_fc_gap_2550_500.clock4` | 2,008.2, fail | 2,012.1, fail | 2,021.7, fail |
| label `eg_fc_gap_2400_500.clock3`, depth 7 | 2,003.1, fail | 1,968.3 | 1,970.3 |
| label `eg_fc_gap_2450_500.clock3` | 2,006.3, fail | 1,998.2 | 2,000.2, fail |
| label `eg_fc_gap_2500_500.clock3` | 1,996.3 | 2,001.5, fail | 2,003.4, fail |
| label `eg_fc_gap_2550_500.clock2` | 1,972.4 | 2,023.9, fail | 2,022.9, fail |
| overlay `eg_fc_gap`, `eg_fc_gap.clock2` | 1,520.1 and 1,516.3 (start 0.30 µs) | 1,784.0, 1,784.5 (1.57 µs) | 1,514.6, 1,516.4 (0.28 µs) |
| label `eg_fc_gap`, `eg_fc_gap.clock2` | 1,694.9, 1,694.6 (1.31 µs) | 1,237.7, 1,241.7 (0.05 µs) | 1,762.8, 1,721.4 (1.45 µs) |

A failing run has 30 passed and 2 failed, the scenario's latency check
and the standing one:

```
[  131.23 us] eg_fc_gap_2400_500: B's SOF 42.74 us after the train began, 0.64 us before it ended, 2 frames begun by then
[  137.23 us] FAIL: eg_fc_gap_2400_500: frames sent before and under the train under 2 us less eg_fc time, A 411.0 ns, B 2004.5 ns, C 1700.7 ns, D 1354.0 ns, worst 2004.5 ns, 1 over
```

In a scratch trace of overlay seed 9 at 2,000 ns, B's credit was granted
with the horizon at 274.33 words and nothing in the ingress FIFO, A having
ended 30 µs before, and B left egress 289.6 words after its SOF less
`eg_fc` time, where the horizon at that SOF was 271.0 words.

### table_rate_react20

The sender model reacts in whole words of its own clock, 2 words of
synchronizer and sampling after its own delay. A delay of 17 words gives
19.0 words at the pins at the four clock cases, and 18.5 or 19.0 words at
reference phases from 0 to 38 ns in 2 ns steps, where every window carried
99.03 to 99.98 %. With the plan's reaction raised to 20 words at the pins
(a delay of 18 words) the same runs give 97.48, 97.48, 97.51 and 97.51 %.
At clock case 1, 21 words gave 94.52 % and 18 words 99.98 %. The scenario
therefore passes on this RTL, 0.03 to 0.10 % above its target, and shows
no fault. D11 places the limit between 19 and 20 words, because four
credits of 13 words cover 52 words of a 53-word loop at ρ = 20.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| latency under 2 µs (standing) and eg_fc_gap's own | the RTL of 4b96be7 | as above |
| rate of the limiting link, egress and ingress | the RTL of 4b96be7 | as above |
| sender holds the credits of an idle engine | `credit_largest.clock1` with the plan's `limit_kept` 0 and `header_limit` 100 | holds 8, 4 expected |
| every burst begun on the credits of an idle engine, HEADER_LIMIT at reset | a scratch testbench that writes 100 to `HEADER_LIMIT` before the first burst and 444 before the fourth | reads 00640064; 3 of 25 bursts begun with 8 credits |
| eg_fc_gap: B begun under the train | the plan's `train_longest_ns` 20,000 | B not begun, the train ran 20.03 µs |
| eg_fc holds made | the plan's `hold_every` 100,000 | 0 holds |
| table_rate_react20 window | the plan's `sender_reaction` 20 | 97.48 % |

With `hold_every` at 100,000 the eg_fc_rate20 runs passed their rate
checks (overlay 99.98 %, label at depth 7 100.02 % on the ingress words at
the egress SOFs), so both ways of judging under holds pass a run at full
rate. Plan edits were made to a copy of the vectors and run on the built
model.

With the testbench of 790c6b7, `ci`, `eg_fc_train`, `eg_fc_short`,
`burst_header_small` and `header_limit` in both variants, `eg_fc_train` at
depth 7, and overlay `eg_fc_dense`, `table_rate_max`, `table_rate_phase`
and `rate_table_max_fast.clock1` pass at seed 1. The vectors of eight older
scenarios, in both variants, are the same byte for byte as those of
4b96be7.

## Not run and weak points

`make scenarios` was not run in full, nor coverage, the netlist or
Icarus. Overlay at depth 7 was not run in these scenarios.

- No eg_fc_gap start delay within 0 to 2 µs fails, so the pinned cases lie
  at 2.40 to 2.55 µs. The label ones fail at some seeds only, and the drawn
  ones have passed at every seed run.
- `table_rate_react20` passes. It fails with a sender at 20 words at the
  pins, and the sender model, which reacts in whole words of its clock,
  gives 19.0 or 20.0 words at the clock cases and nothing between.
- The pin reaction of the rate runs is sampled only where a pulse ends with
  the sender holding no credit and no frame under way, once in a
  `table_rate_react20` run.
- The hold phase drifts against the core clock over a run (185 to 466 of
  467 to 883 holds met no core edge), so one run covers a mix of phases.
