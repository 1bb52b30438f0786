# Withdraw on payload that arrives while eg_fc is high

The admission prices a credit on the assumption that payload arriving
after the grant takes at least 4/3 of a word time per egress word
(specification, D10). Payload that arrives while the MAC ASIC holds
`eg_fc` arrives in excluded time, so it breaks that assumption. The
engine turned `eg_fc` into a pause on `ing_fc`, and a pause became a
withdraw only once one unbroken run reached 32 words. A train of holds of
28 egress words with 3-word gaps never got there. In the overlay variant
at depth 6, with a 9,216-byte frame under way and three short frames
sent behind it on credits held from before, every hold let up to about
30 ingress words of the long frame in for free, and the first short
frame found that backlog ahead of it, well past the 2 µs bound less the
time `eg_fc` was high (design review row 7.7).

The engine now withdraws every credit when a frame word (SOF, DATA, EOF
or ABORT) reaches the ingress pins while `eg_fc` is high and a credit it
has granted is still unspent. The receiver reports each frame word at its
frame state stage, and the shell flags it while `eg_fc_ingress` is high
or was high within the last 9 words. A scratch copy of the link loopback
bench measured 6.25 to 7.00 words from the start of a SOF word at the
pins to that stage (348 SOFs on each of seeds 1, 6 and 12 and skew
patterns 0, 4, 5 and 6). With the synchronizer's 1 to 3 words that gives
the 9 words, the receiver's 7 plus the synchronizer's spread of 2. The
registered request makes the credit driver force a run of at least 48
words whatever the length of the hold. At the same word the driver moves
every grant that it has not yet pulsed into its unused count, so the
next conclusive IDLE_EMPTY writes it off like an unspent credit, marked
as withdrawn and never counted as lost. Until withdrawn is set, the
request and its hold keep the report from being conclusive. A hold with
no frame word stays a pause.

## Model

The credit ledger model gained the rule "frame word during eg_fc", which
moves the waiting grants into the unused credits and marks them
withdrawn, and "damage becomes a withdraw", which sends the withdraw
later, with conclusive IDLE_EMPTY words allowed in between. Three planted
rules were added. The planted liveness fault (variant 7) ran past the
five-minute limit with the rule in, and past it on this machine under
load even without (267 s for the committed model, 280 s with the rule
left out), so it now searches with one-word frames only.

`MODEL_THREADS=3 make model` at 5f4f2f9 passed 36 of 36 runs in 10 min
42 s of wall time. The credit lines:

```
PASS credit-0: 6684355 states, 32928602 rules fired in 187s. (187 s wall)
PASS credit-7: counterexample as expected, 106 steps, 447597 states, 2161972 rules fired in 36s.
PASS credit-8: counterexample as expected, 10 steps, 2772 states, 7146 rules fired in 0s.
PASS credit-9: counterexample as expected, 4 steps, 97 states, 168 rules fired in 0s.
PASS credit-10: counterexample as expected, 10 steps, 3568 states, 9179 rules fired in 0s.
36 passed, 0 failed
```

| Credit ledger model | Before, d11e06f | After |
|---|---|---|
| design run | 5,780,145 states, 147 s | 6,684,355 states, 187 s |
| planted liveness fault (variant 7) | 3,243,836 states, 267 s | 447,597 states, 36 s |
| planted rules | 7 | 10 |
| `make model` runs | 33 | 36 |

| Planted rule | Caught by | Steps |
|---|---|---|
| 8, waiting grants stay waiting and are pulsed after the withdraw | grant priced before a damage pulsed after its withdraw | 10 |
| 9, waiting grants dropped without a write-off | invariant "credit counts agree" | 4 |
| 10, grants marked withdrawn only once the withdraw is sent | credits of a damage withdraw written off as lost | 10 |

## Unit bench

`bash tb/unit/credit/run.sh` passes 53 checks, 33 before. The new checks
cover a frame word in a 20-word hold and during a pulse (withdraw of at
least 48 words, after the pulse and its 2-word gap), a 20-word hold with
no frame word (a pause of 20 to 22 words, and the next grant pulsed with
no write-off), two waiting grants written off as withdrawn and never
pulsed, also with IDLE_EMPTY in the same word as the request or 1 or 2
words later and after a conclusive IDLE_EMPTY late in a hold of about 100 words,
no lost credit counted, and grants pulsed again under a pattern of 20
words high and 20 low. There both pulses came within 88 words of the
first IDLE_EMPTY after the frame's end.

Each new check was seen to fail on a scratch copy of the driver:

| Driver | Result | Checks that failed |
|---|---|---|
| committed driver with an unused request port | 39 passed, 14 failed | every withdraw and write-off check, no lost credit |
| hold set by any pause with credits out | 50 passed, 3 failed | hold with no frame word, grant after it, resume under 20 and 20 |
| hold never cleared | 39 passed, 14 failed | every withdraw, write-off and resume check |
| withdrawn not set by the hold | 51 passed, 2 failed | frame word late in a long hold, no lost credit |
| report not held off by the request | 51 passed, 2 failed | IDLE_EMPTY 1 word after the frame word, no lost credit |
| waiting grants not moved | 43 passed, 10 failed | write-off of the waiting grants, never pulsed, and 8 more |

## Timing

The new compares sit on registers, and the request is registered in the
shell beside the other hold sources. There is no flow that times the
shell alone, so the driver and the receiver were timed alone at the
200 MHz aim, and both variants were placed and routed on seed 1.

| Run | Before, d11e06f | After |
|---|---|---|
| credit driver alone (`flow/ooc_lane.sh`, seed 1) | 271.52 MHz, 104 LUT4, 49 FF | 243.13 MHz, 123 LUT4, 50 FF |
| link_rx alone (`flow/ooc_link.sh`, seeds 1, 2) | 232.50, 238.27 MHz | 222.02, 207.60 MHz |
| ingress clock, label seed 1 (`flow/pnr_all.sh`) | 158.81 MHz at 0feab46 | 174.49 MHz |
| ingress clock, overlay seed 1 | 151.93 MHz at 0feab46 | 155.38 MHz |

The worst receiver paths alone are in the entry logic and the CRC
(`dropping_next` into `refused_next`, `b_data` into `r_term`), and the
worst routed ingress paths start in `u_link_rx`, not in the new logic.
The overlay run misses the core clock (82.80 MHz), as in the README's known issue 1,
and the label run meets every clock. The crossing check passes on both
runs, and both shells are identical (18,396 cells) and lie in their
regions.

## Other runs

`make lint` is clean and `make test` passes at 5f4f2f9, in 6 min 45 s
with the synthesis of the same RTL kept from a run at f810016, which took
15 min 33 s from an empty build folder on a shared machine. These top-level scenarios pass on testbench seed 1 in both
variants: `ci`, `burst_long`, `burst_stall`, `stall_long`,
`credit_withdraw`, `header_limit_raise`, `header_limit_reset_fc`,
`reset_egress_paused` and `reset_core_stalled`. In the overlay variant
`burst_stall` and `stall_long` give the same figures as before, because
their holds already become withdraws. `header_limit_reset_fc`, whose
holds are 20 words high and 20 low, now sends more credit pulses, and
each frame waits longer for its credit:

| Overlay `header_limit_reset_fc`, seed 1 | Before, d11e06f | After |
|---|---|---|
| checks | 33 passed | 33 passed |
| latency, mean and worst, less `eg_fc` time | 409.1, 506.5 ns | 375.4, 506.5 ns |
| credit path, mean and worst | 11.5, 62.8 words over 66 pulses | 358.8, 1,262.0 words over 103 pulses |
| time of the final report | 83.27 µs | 88.87 µs |

## Not checked

The top-level scenario of the hold train itself was not run here. The
rate runs under `eg_fc` patterns, the other scenarios, seeds 2 and 3,
place and route on seeds 2 to 4, coverage, the netlist smoke test and the
four-state run were not run. Frame words that reach the pins within 6
words before `eg_fc` rises or after it falls can also cause a withdraw,
which costs rate only. A frame word that arrives near the end of a short
hold is flagged about 8 words later, after the pause run may have ended,
so `ing_fc` can be low for a few words before the withdraw. A sender
whose frame ended in the hold can begin a frame on a credit held from
before in that gap. Holding the pause for the 9-word stretch would close
the gap, but it would turn holds of 23 words or more into withdraws
against the 32 of the specification (D10, Egress flow control). The
grants moved into the unused count keep `credit_available` high until
they are written off, so in that time a frame begun on an invented
credit is charged instead of dropped as uncharged.
