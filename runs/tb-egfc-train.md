# eg_fc hold train over a long frame

The `eg_fc_train` scenario sends frame A (S = 9,216, one-layer chain) into
an idle engine at the reset value of `HEADER_LIMIT`, with the sender
holding the credits of an idle engine. Three frames of S = 64 to 264
follow A on the credits the sender already holds, the first of them (B,
S = 100) on the largest chain of the build. From 0.8 µs after A's SOF at
the pins, the MAC ASIC holds `eg_fc` high for 28 egress words and low for
3, over and over, until 1 µs after B's SOF or for 49 µs at most. The hold
in progress is finished, and `eg_fc` then stays low. Once these four
frames have left, twelve more are sent on new credits.

The sender reacts to a credit in 20 words, stops within 24 words of a
pause and restarts 2 words after a pause ends at the pins. The data
formats document (section Links, Ingress flow control) allows any restart
up to 24 words. The short restart is needed to reach the case, because a
sender that takes 8 words or more never restarts inside the 3-word gaps
(see the sweep below).

## Checks

| Check | Passes when |
|---|---|
| `HEADER_LIMIT` at its reset value | bit 31 clear and both fields at the build's H_max |
| sender holds the credits of an idle engine | the sender's count equals the specification's idle credits (D10) |
| sender stop distance and restart within 24 words | at most 24 words at the pins for both over the whole run |
| frames sent before and under the train under 2 µs less `eg_fc` time | every one of A to D is out and under 2 µs, each figure printed |
| engine admits frames again after the train | all twelve later frames are out within 50 µs of their release |

Every standing check also runs, so each frame is compared with the
reference model and every latency is judged again. The run also reports
the `ing_fc` runs seen during the train, the ingress frame words that
reached the pins while `eg_fc` was high and the credits the sender held.

## Results on the current RTL

You run it with `bash tb/top/run.sh --variant overlay --scenario
eg_fc_train --seed N --build build/overlay`, and with `--variant label`
and `--max-depth 7` for the label variant at depth 7. The testbench is
that of a69d838 and the RTL that of d11e06f, in Verilator 5.046. Every run
below fails with 27 passed and 2 failed, the scenario's own latency check
and the standing one. All other checks pass.

| Build | Seed | A (ns) | B (ns) | C (ns) | D (ns) | B's SOF after train start (µs) |
|---|---|---|---|---|---|---|
| overlay, depth 6 | 1 | 424.1 | 6,250.7 | 6,684.1 | 6,757.5 | 11.39 |
| overlay, depth 6 | 2 | 433.3 | 6,260.2 | 6,693.6 | 7,187.0 | 11.38 |
| overlay, depth 6 | 3 | 436.1 | 6,258.6 | 6,692.0 | 7,185.4 | 11.38 |
| label, depth 7 | 1 | 395.0 | 6,217.3 | 6,330.7 | 6,444.0 | 11.38 |
| label, depth 7 | 2 | 417.6 | 6,237.8 | 6,351.2 | 6,444.6 | 11.38 |
| label, depth 7 | 3 | 412.6 | 6,222.2 | 6,335.5 | 6,455.6 | 11.38 |
| overlay, depth 7 | 1 to 3 | 415.0 to 432.6 | 6,244.0 to 6,261.1 | 6,744.1 to 6,761.2 | 6,895.7 to 6,921.3 | 11.38 |
| label, depth 6 | 1 to 3 | 404.1 to 416.1 | 6,224.0 to 6,226.8 | 6,330.7 to 6,333.5 | 6,490.7 to 6,526.9 | 11.38 to 11.39 |

Latency is measured at the pins less the time `eg_fc` was high. In every
run the train held `eg_fc` 60 times over 12.38 µs, every `ing_fc` run was
28 or 29 words long, and the sender read no withdraw. Between 1,480 and
1,514 of A's 1,538 ingress words reached the pins while `eg_fc` was high.
The later twelve frames were all out 2.4 to 5.6 µs after their release.

```
[   98.63 us] eg_fc_train: 60 holds of 28 words with 3-word gaps over 12.38 us, from 0.80 us after A's SOF
[   98.63 us] eg_fc_train: B's SOF 11.39 us after the train began, 0.99 us before it ended, 4 frames begun by then
[   98.63 us] eg_fc_train: ing_fc during the train: 59 runs of 28 to 29 words, 0 credit pulses, 0 withdraws read by the sender
[   98.63 us] eg_fc_train: 1486 ingress frame words reached the pins while eg_fc was high, sender held 4 credits at A's release and 0 at the end
[  108.63 us] FAIL: eg_fc_train: frames sent before and under the train under 2 us less eg_fc time, A 424.1 ns, B 6250.7 ns, C 6684.1 ns, D 6757.5 ns, worst 6757.5 ns, 3 over
[  117.03 us] FAIL: latency under 2 us, 16 frames, best 413.6 ns (ingress frame 4) of the 13 that met no eg_fc, mean 2109.6 ns, worst 6757.5 ns, 3 over
```

## Cause

No hold of the train reaches the 32 words that turn a pause into a
withdraw, so the sender keeps its credits. It restarts in every 3-word
gap and sends until its stop distance runs out in the next hold, which
brings about 25 ingress words of A in during each hold, in excluded time.
The ingress FIFO held at most 5 entries, far below its threshold of 480
(D15), because the lane FIFOs behind it take A's payload. Egress meanwhile sends 3 words in every 31,
about 180 of A's roughly 1,160 egress words over the train. B is sent on
a credit granted before A arrived, reaches the engine 11.4 µs into the
train and finds the rest of A ahead of it, which egress needs about 6 µs
to send once the train ends. That time is not excluded, so B misses
the 2 µs limit of the specification (D8 and D10, Egress flow control) by
more than 4 µs. The case is the one in the design review, row 7.7, which
estimated a wait of 2.23 µs after the train by hand. The measured wait is
longer because almost all of A gets in under the holds.

## Sender restart

Overlay at depth 6 and label at depth 7, seed 1, with only the plan's
restart changed.

| Restart at the pins | Overlay B (ns) | Label depth 7 B (ns) | B's SOF | Result |
|---|---|---|---|---|
| 2 words | 6,250.7 | 6,217.3 | 11.4 µs into the train | fail |
| 5 words | 6,111.0 | 6,077.6 | 12.9 µs into the train | fail |
| 7 words | 5,984.5 | 5,957.8 | 14.1 µs into the train | fail |
| 8 words | 647.6 | 652.1 | after the train | pass |
| 12 words | 647.7 | 672.1 | after the train | pass |
| 24 words | 654.4 | 678.8 | after the train | pass |

From 8 words on, the next hold is read before the restart is due, so the
sender stays stopped. Only 28 to 48 of A's words reach the pins during
the holds, the train runs its full 49.17 µs and B is sent after it.

## Checks seen to fail

Each bad input was a temporary change to the testbench, run as overlay
seed 1 at depth 6.

| Check | Bad input | Result |
|---|---|---|
| frames sent before and under the train under 2 µs | the current RTL | B 6,250.7 ns, 3 over |
| `HEADER_LIMIT` at its reset value | 100 written to `HEADER_LIMIT` before the check | reads 00640064, 444 expected |
| sender holds the credits of an idle engine | the same write | holds 8, 4 expected |
| sender stop distance and restart within 24 words | the sender's stop delay raised by 4 words | stop 28 words |
| engine admits frames again after the train | every credit pulse lost from the release of the later frames | 4 of 12 out |

## Not run and weak points

Nothing here ran on RTL with a fix. Of the other scenarios, only `ci` and
`burst_stall` were run, on seed 1 in both variants at depth 6, and all
four pass. `make scenarios` was not run in full, and nothing ran in
coverage, on the netlist or in Icarus.

The case rests on the sender's restart. A sender at the 24 words that the
data formats document allows passes on the current RTL, so the scenario
sets the restart to 2 words. Runs at 8 words or more would not show the
fault. The `ing_fc` run lengths are measured in egress word times and the
count of A's words under `eg_fc` is taken where the sender starts each
word, so both can be off by a word at each edge.
