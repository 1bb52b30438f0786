# Sender stopped by dense one-word eg_fc holds

With one-word `eg_fc` holds 20 egress words apart or closer, the
`eg_fc_short` traffic stopped. In the overlay variant at seed 1 only 2 of
400 frames came out in 1 ms at one hold in every 5 words, and 8 at one in
every 10, with egress idle more than 99 percent of the time. The engine
itself was not stuck. The sender held every credit that the admission
allowed and never restarted.

## Cause

Every `eg_fc` hold asks the credit driver for a pause
(`pause_request <= ingress_full_ingress || eg_fc_ingress` in the shell).
A pause is held for PAUSE_MIN (6 words), ends, and after the 2-word gap
the next hold starts the next one. With holds 5 words apart the pin
showed runs of 6 words high and 4 low for the whole millisecond (14,914
high runs of 6 words and 14,797 low runs of 4 in the trace below). Each run is a pause to the
sender, and a sender resumes up to 24 words after a pause ends (data
formats document, Ingress flow control). The testbench sender resumes
22 words after it reads the end, and every new pause cancels the restart, so once
the sender has stopped it stays stopped. Short pauses alone do not stop
it, because they end before its 20-word stop delay. What stopped it was
the withdraw that the first frame word under a hold causes: the driver
forced a run of 48 words, the sender stopped 20 words after it read the
run and cleared its credits on the 36th sample, and from then on the gaps were never long
enough.

The ledger settled in a state that no rule leaves. The driver pulsed 4
fresh credits in the 4-word gaps, the sender kept them (it sends IDLE, so
no IDLE_EMPTY is ever conclusive and nothing is written off), and 4
credits at the largest overlay charge cost 684 thirds, so `credits_fit`
stayed low and the dispatcher granted no more. The horizon was 0 and
`grant_room` high, so admission was not the limit. No frame word came
in, so no further withdraw was asked for, and no run reached the 32
words that would make a pause a withdraw. The condition that never
cleared is the sender's restart: `ing_fc` was never low for the 22 words
it needs. Lines of the scratch trace (ingress word clock, one line a
word):

```
  135.93 lvl=0 unused=3 dreq=0 egfc=1 fw=1 out=4 fit=0 snd=3   SOF under a hold
  135.94 lvl=1 unused=3 dhold=1 dreq=1 egfc=0 fw=1 out=4 snd=3  damage, withdraw forced
  136.18 lvl=1 frc=1 unused=2 needc=1 out=3 fit=1 snd=0         sender clears its credits
  600.01 lvl=1 frc=0 unused=4 needc=0 out=4 fit=0 snd=4         pause, 6 words
  600.05 lvl=0 frc=0 unused=4 needc=0 out=4 fit=0 snd=4         gap, 4 words
  600.08 lvl=1 frc=0 unused=4 needc=0 out=4 fit=0 snd=4         next pause
```

The second part of the scenario carried its 200 frames at the same
cadences because its sender started on credits that it spent at once, so
no withdraw came and the 6-word pauses never stopped it. With the
`damage_request` tied low in a scratch copy of the RTL, the first part
at one hold in every 5 words came out whole (400 frames in 213.9 µs), but
390 frames exceeded 2 µs less `eg_fc` time (worst 18,074.3 ns), which is
the case that the withdraw closes.

## Fix

`eg_fc` now starts a pause only once `ing_fc` has been low for
RESTART_WORDS (32) words since the last run, which is longer than the
24 words in which a sender must resume. It may still extend a run that
is on the pin, from the run's third word, so a long hold pauses and
becomes a withdraw as before, and a hold that starts inside the 32 words
pauses as soon as they end. A run is told from a 2-word credit pulse by
its length at the pin. The pause for a full ingress FIFO and every
withdraw are unchanged, and a frame word that meets `eg_fc` in the 32
words still withdraws every credit, so no credit priced before that
payload starts a frame.

## Results

Overlay and label variants at depth 6, seed 1, with the cadence changed
in a scratch copy of the scenario's plan. "Before" is the RTL at 76eb3e5.

The sender figure counts the words in which the sender was stopped over
the whole run, both parts and the drains included.

| Variant, hold every | Before: first part out | Before: sender stopped | After: first part out | After: egress use | After: over 2 µs, worst | After: sender stopped |
|---|---|---|---|---|---|---|
| overlay, 5 words | 2 of 400 in 1 ms | 152,329 words | 400 in 213.9 µs | 99.7 % | 355, 13,425.5 ns | 15,151 words |
| overlay, 10 words | 8 of 400 in 1 ms | 152,224 words | 400 in 200.2 µs | 94.7 % | 0, 1,327.7 ns | 23,089 words |
| overlay, 20 words | 5 of 400 in 1 ms | | 400 in 183.2 µs | 98.0 % | 167, 4,794.6 ns | 18,341 words |
| overlay, 30 words | 400 in 177.3 µs | 2,436 words | 400 in 177.3 µs | 99.6 % | 362, 7,154.0 ns | 2,403 words |
| label, 5 words | 2 of 400 in 1 ms | 302,353 words | 400 in 171.7 µs | 29.1 % | 0, 561.0 ns | 17,927 words |
| label, 10 words | 14 of 400 in 1 ms | 301,709 words | 400 in 176.2 µs | 25.2 % | 0, 616.2 ns | 18,151 words |
| label, 20 words | | | 400 in 160.5 µs | 26.2 % | 0, 648.9 ns | 16,411 words |
| label, 30 words | 400 in 159.1 µs | 21,265 words | 400 in 159.0 µs | 26.0 % | 0, 677.2 ns | 16,270 words |

The 20-word figures before the fix are those of the earlier record of
`eg_fc_short`, which did not run the label variant at that cadence.
Before the fix the label variant stopped in the second part too (2 and
26 of 200 frames in 1 ms at 5 and 10 words). The overlay run at 5 words
after the fix:

```
[  349.77 us] eg_fc_short: 6397 holds over 213.90 us, eg_fc high 42.66 us in all, 400 frames out, egress use 99.7 percent outside the holds
[  485.17 us] PASS: ing_fc runs at the pin, 1163 credits, 765 pauses, 288 withdraws, 0 wrong
```

The overlay runs at 5, 20 and 30 words still fail their latency checks. That
is the known issue of holds that fall between two core clock edges, which
the horizon never sees (design review, row 7.16). It now shows at 5 and 20
words as well, because the traffic flows there. At 5 and 10 words one more
check fails in both variants: "ingress FIFO entries not yet charged at
SOF outside eg_fc" judged 0 SOFs, because with holds that close every SOF
falls near one. Before the fix it judged the frames that drained after
the 1 ms time-out, with no holds.

| Scenario, seed 1 | Overlay before | Overlay after | Label before | Label after |
|---|---|---|---|---|
| `eg_fc_short` (30 words) | 29 passed, 2 failed | 29 passed, 2 failed | 31 passed | 31 passed |
| `eg_fc_short` (20 words) | not run | 29 passed, 2 failed | not run | 31 passed |
| `eg_fc_short` (10 words) | 29 passed, 2 failed | 30 passed, 1 failed | 29 passed, 2 failed | 30 passed, 1 failed |
| `eg_fc_short` (5 words) | 29 passed, 2 failed | 28 passed, 3 failed | 29 passed, 2 failed | 30 passed, 1 failed |
| `eg_fc_train` | 31 passed | 31 passed | 31 passed | 31 passed |
| `credit_withdraw` | 29 passed | 29 passed | 29 passed | 29 passed |
| `credit_lost` | 30 passed | 30 passed | 30 passed | 30 passed |
| `ci` | 33 passed | 33 passed | 33 passed | 33 passed |

Every scenario run after the fix was repeated at 7d34f5c, whose RTL
differs from that of the first runs in a comment only, with the same
figures. The 20-word runs were made there only.

In `eg_fc_train` the frames under the train kept their latencies (worst
1,324.3 ns in the overlay variant, 1,344.3 ns in the label variant), and
the overlay run showed 118 `ing_fc` runs during the train against 182
before. The credit unit testbench (`bash tb/unit/credit/run.sh`) passes
53 of 53, as the driver is unchanged. The credit ledger model has no rule
for the sender's pause and restart (its sender begins a frame whenever
it holds a credit), so no rule of it changed.
`bash model/murphi/run.sh build/murphi` passed 36 of 36 runs, the design
run of the credit model with 6,684,355 states in 144 s.

## Not run and weak points

The committed `eg_fc_short` holds every 30 words, where the stop does not
show. The scenario `eg_fc_dense` (12ce746) runs the same traffic with one
hold in every 20 words, where the FIFO charge check still judges SOFs;
its figures before and after the fix are in the section below. Only seed
1 and depth 6 were run above. Place and route, coverage, the netlist smoke test and the four-state run were not
run, and the new counter on the ingress clock was not timed. The
specification (D10, Egress flow control) and the data formats document
(Ingress flow control) state the restart time (3cf1eee). Inside the 32
words, a sender that was not stopped can begin frames on
held credits under a hold until the withdraw of the first such frame word
reaches it, by estimate about 15 words later. That was not measured.

## eg_fc_dense

`bash tb/top/run.sh --variant V --scenario eg_fc_dense --seed 1`, one
hold in every 20 words, depth 6. "Before" is a copy of 3ae2015 with the
restart time taken out of `rtl/shell/encap_shell.sv`.

| Variant | Before: first part | Before | After: first part | After: egress use | After |
|---|---|---|---|---|---|
| overlay | 5 of 400 in 1 ms | 29 passed, 2 failed | 400 in 189.4 µs, worst 1,605.7 ns | 94.8 % | 31 passed |
| label | 17 of 400 in 1 ms | 29 passed, 2 failed | 400 in 160.5 µs, worst 648.9 ns | 26.2 % | 31 passed |

Both runs after the fix also carry the horizon's stop count (README,
status), so the overlay frames stay under 2 µs less `eg_fc` time. The
label variant still carries only about a quarter of egress under these
holds, because most holds meet a frame word and withdraw its credits.
