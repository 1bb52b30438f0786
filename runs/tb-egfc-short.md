# One-word eg_fc holds at the admission bound

The `eg_fc_short` scenario holds `eg_fc` for one egress word at a time
while back-to-back frames of S = 64 on the two largest chains of the build
keep the admission at its bound. `HEADER_LIMIT` stays at its reset value,
which is the largest chain's header (50 bytes in the label variant and 444
in the overlay variant at depth 6). The testbench raises `eg_fc` 0.5 ns
after an edge of the egress word clock and lowers it 0.5 ns after the next
edge, so the transmitter takes each hold on exactly one edge. A hold is
due 30 words after the last one. Under the first 400 frames every hold is
placed between two core clock edges, where no core edge samples it. Once
those frames have left and egress has been quiet for 3 µs, the last 200
frames are sent with every hold placed over a core edge.

In the device the core and egress clocks come from the same reference,
3 core cycles to 5 word times, so holds a multiple of five words apart keep
one phase to the core clock. The clock models drift from rounding, by
about 1 ps every three core cycles on seed 1, so a hold whose word would
lose the wanted phase waits for the next word. At most 8.4 percent of the
holds waited.

## Checks

| Check | Passes when |
|---|---|
| holds placed between core edges | the first part had holds, and no core edge met any of them |
| holds placed over a core edge | the second part had holds, and a core edge met every one |
| latency under 2 µs, one check for each part | every frame of the part is out and under 2 µs less the time `eg_fc` was high |
| first part drained | egress is quiet for 3 µs within 100 µs of the first part |

Every standing check also runs, among them the byte-for-byte comparison
with the reference model, the latency check over all 600 frames, the
`ing_fc` run lengths, the egress stop distance and the credit ledger. The
run reports the number of holds in each part, the time `eg_fc` was high
and the egress use outside the holds.

## Results on the current RTL

You run it with

    bash tb/top/run.sh --variant overlay --scenario eg_fc_short --seed N --build build/tb-overlay
    bash tb/top/run.sh --variant label --scenario eg_fc_short --seed N --build build/tb-label

and add `--max-depth 7` for depth 7. The testbench is that of b364925 and
the RTL that of 33c4919, in Verilator 5.046. A run takes 16 to 19 s once
its build exists. In every run below all holds of each part fell as
planned, and every frame matched the reference model.

| Build | Seed | Holds between edges | Over 2 µs | Worst (ns) | Egress use | Holds over an edge | Worst (ns) | Result |
|---|---|---|---|---|---|---|---|---|
| overlay, depth 6 | 1 | 883 | 363 of 400 | 7,213.8 | 99.6 % | 450 | 1,677.7 | 29 passed, 2 failed |
| overlay, depth 6 | 2 | 885 | 344 of 400 | 7,165.1 | 99.6 % | 450 | 1,675.6 | 29 passed, 2 failed |
| overlay, depth 6 | 3 | 885 | 344 of 400 | 7,119.3 | 99.6 % | 450 | 1,656.9 | 29 passed, 2 failed |
| overlay, depth 7 | 1 | 1,008 | 368 of 400 | 7,992.1 | 99.6 % | 514 | 1,537.1 | 29 passed, 2 failed |
| label, depth 6 | 1 | 793 | 0 | 677.2 | 26.0 % | 397 | 684.3 | 31 passed |
| label, depth 6 | 2 | 796 | 0 | 693.1 | 25.9 % | 397 | 695.7 | 31 passed |
| label, depth 6 | 3 | 796 | 0 | 661.9 | 25.9 % | 396 | 656.6 | 31 passed |
| label, depth 7 | 1 | 797 | 0 | 739.6 | 25.9 % | 397 | 725.3 | 31 passed |

The two failures of each overlay run are the first part's latency check
and the standing one. No frame of the second part went over 2 µs.

```
[  313.17 us] eg_fc_short: 883 holds over 177.30 us, eg_fc high 5.89 us in all, 400 frames out, egress use 99.6 percent outside the holds
[  313.17 us] PASS: eg_fc_short: holds placed between core edges, 883 of 883 holds met no core edge, 74 waited a word to keep their phase
[  313.17 us] FAIL: eg_fc_short, holds between core edges: latency under 2 us, frames 0 to 399, 400 out, worst 7213.8 ns (frame 397), 363 over
[  408.27 us] eg_fc_short: 450 holds over 90.10 us, eg_fc high 3.00 us in all, 200 frames out, egress use 98.0 percent outside the holds
[  408.27 us] PASS: eg_fc_short: holds placed over a core edge, 0 of 450 holds met no core edge, 7 waited a word to keep their phase
[  408.27 us] PASS: eg_fc_short, holds over a core edge: latency under 2 us, frames 400 to 599, 600 out, worst 1677.7 ns (frame 403), 0 over
```

After the horizon took the transmitter's stop count (19ef15b, the
same testbench), every overlay run at depth 6 passes 31 checks, with
the first part at worst 1,670.8, 1,693.3 and 1,655.4 ns on seeds 1 to 3
and egress use 99.6 percent outside the holds. The label runs give the
same figures as before.

## Cause

The core learns of `eg_fc` only through a two-flop synchronizer on its own
clock. A hold that falls between two core edges stops egress for a word
that the admission horizon never stands still for, so the horizon runs one
word ahead of egress with every such hold (specification, D9). At the
bound the engine therefore admits one word more than egress can send for
every 30 words, and the backlog grows for as long as the traffic lasts.
On seed 1 the 883 holds of the first part hid about 5.9 µs of stopped egress
from the horizon, and its worst frame took 7.2 µs less `eg_fc` time. The
same traffic under holds over a core edge passes, because there the
horizon stands still for a whole core cycle for each one-word hold.

This is the case of the design review, row 7.16, which saw 262 of 400
frames over 2 µs with one hold in every five words. The engine now
withdraws every credit on a frame word that meets `eg_fc` (D10, Egress
flow control), and that changes which cadence reaches the case. The label
variant never reaches its bound under these holds. Its sender holds
credits all the time, and at the bound its frames would fill 80 percent of
the ingress word times, so most holds meet a frame word. `ing_fc` showed
312 to 316 withdraws a run, the sender was stopped for about 21,000 of its
words and egress was busy 26 percent of the time. The scenario therefore shows the fault only in the overlay
variant.

## Hold cadence

Overlay variant at depth 6, seed 1, with only the cadence changed in the
scenario's plan.

| Hold every | First part out | Worst (ns) | Over 2 µs | Egress use |
|---|---|---|---|---|
| 5 words | 2 of 400 in 1 ms | 876.3 | 0 | 0.1 % |
| 10 words | 8 of 400 in 1 ms | 1,298.3 | 0 | 0.4 % |
| 20 words | 5 of 400 in 1 ms | 1,324.4 | 0 | 0.2 % |
| 25 words | 400 in 287.5 µs | 2,412.8 | 23 | 61.8 % |
| 30 words | 400 in 177.3 µs | 7,213.8 | 363 | 99.6 % |
| 40 words | 400 in 175.8 µs | 5,704.1 | 322 | 99.6 % |

At 20 words or less the sender was stopped for about 152,000 words,
almost the whole first part, and the engine never came near its bound. The
second part, sent after the first had drained, carried its 200 frames at
84 to 97 percent of egress at the same cadences. A scratch copy of the
testbench that swapped the parts at 5 words stopped in the first part with
its holds over a core edge (2 of 400 out) and went through the second with
its holds between the edges (worst 18,080.1 ns), so the stop depends on
how the traffic starts and not on the phase. It was not analysed further.
Thirty words is the closest cadence, in multiples of five, at which the
first part keeps egress busy.

## Checks seen to fail

A temporary change to the testbench, run as overlay seed 1, started every
hold on time whatever its phase and cut the drain's time-out to 1 ns.
The placement check of the first part failed with 370 of 886 holds met by
no core edge and that of the second with 176 of 444. The drain check
failed with 400 of 400 frames out, and the first part's latency check
failed with 23 frames over 2 µs (worst 2,078.7 ns). The latency check of
the first part fails on the current RTL as shown above.

## Not run and weak points

Of the other scenarios only `ci` was run with the testbench of
b364925, on seed 1 in both variants at depth 6, and both pass with 33
checks.
`make scenarios` was not run, and nothing ran in coverage, on the netlist
or in Icarus.

The label variant passes without reaching the case, so it covers only the
holds and the traffic, not the fault. The placement depends on the
testbench timing the core clock at `dut.clk_core` and the egress word
clock inside the shell. The stop of the sender under holds 20 words apart
or closer is recorded above but not explained.
