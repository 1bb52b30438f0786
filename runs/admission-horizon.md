# Admission horizon and the header limit under traffic

The dispatcher admitted frames on an owed-word count, L = 300 - T_u - 15
words, with every credit and every frame in the engine charged at the
header limit, and a new limit took effect only when the engine was found
empty. Three faults came out of that. A raise under back-to-back frames
withdrew every credit until the engine emptied, while the sender held its
open frame for the withdraw, so the limit never took effect and traffic
stopped. After a core reset under an `eg_fc` pattern of 20 words high and
20 low the engine was never found empty, so no frame was admitted. And
with a 228-byte chain linked beside a 38-byte one, 64-byte frames on the
small chain kept egress busy only 79.20 % of word times.

The count is replaced by the admission horizon (specification, D8 to
D10). It bounds how long egress stays busy with the frames dispatched,
each ready no later than T_u after its SOF at the pins, so the words of a
frame that arrived long ago no longer carry T_u again. A credit is
granted while max(horizon, T_u) + n x Q + 1.5 x e <= 275 words. The
limit is priced within five core cycles, a lower limit is in effect at
once, and a raise recalls the credits granted at the lower one with a
short withdraw that the credit driver stretches, repeated every 255 core
cycles until none is left. The egress quiet flag no longer needs `eg_fc`
low, and the words-sent crossing is gone. The engine gained two
crossings: the entries written into the ingress FIFO (a gray count) and
`eg_fc` into the core (a two-flop level).

The first horizon pipeline closed at 73.57 MHz alone against 120. The
floor and the step now come from eight registered stages, so the
horizon's loop is one add and one compare side by side.

A design review of the specification alone found that payload read but
not yet in the horizon, and the receiver's stages, were counted nowhere
(about 25 to 30 words against the 12 allowed). An entry now leaves the
waiting count 10 core cycles after its read, and the budget allows 22
words (B = 275 rather than 285). The review also found a train of short
`eg_fc` holds that defeats the pause-to-withdraw rule (design review row
7.7, not mended here). The lane unit bench, rewritten from the
specification, found three places where the RTL differed from it (the
waiting entries priced against the horizon only, a lowering kept behind
a waiting raise, and a recall period of 272 cycles), all mended. Realigned to
the final pipeline, the bench then found that the change was doubled
through an unsigned concatenation, so every fall arrived 2^21 high and
the floor never took over after a lowering. The horizon could then fall
below the frames behind a lowered one. The runs of the table below at
39d9b49 had that fault; the mixed-table runs were repeated at ab073c2
with it mended.

## Rate runs, seed 1

`bash tb/top/run.sh --variant V --scenario S --seed 1 --limit-us 40000`.
Before is the RTL of 1256678 (the limit scenarios' record and the
release record at 942e68b); after is the horizon at 39d9b49.

| Run | Before | After |
|---|---|---|
| overlay `rate_table_mixed` (38 and 228 linked, limit 228, S = 64 on 38) | 79.20 % of egress, 9.14 Mpps | 91.02 %, 10.50 Mpps; 90.42 %, 10.43 Mpps at ab073c2 |
| overlay `rate_table_max` (38 and 444 linked, limit 444) | 37.20 %, 4.29 Mpps | 62.34 %, 7.19 Mpps; 54.60 %, 6.30 Mpps at ab073c2 |
| overlay `rate_table_mixed_traffic` | 96.01 % | 99.98 % |
| overlay `rate_small` (H = 444, S = 64) | 93.65 % | 99.98 %, also at ab073c2 |
| overlay `rate_header_small`, `_mix`, `_74`, `_deep` | 99.97 to 99.98 % | 99.98 % each |
| label `rate_table_mixed` | 100.00 % of ingress | 100.00 % of ingress |
| S = 1,600 and 9,216, both variants | 100.00 % of ingress | 100.00 % of ingress |

The mixed-table figure is still short of 99 %. A probe of the run
(horizon, credits priced and entries waiting sampled every core cycle
from 120 to 260 µs) found the horizon at 168.7 words on average against
about 110 for frames charged at their own header. 1.78 frames on average
had been dispatched and not yet reported by the header assembler, each
held at the limit (37 words against 13) for about 15 core cycles, and
with the waiting entries (11.0 words) that left room for four credits of
30 words against a loop of about 57.

## Scenarios

Before is 1256678. After is seed 1 at 73fb233 for the limit scenarios,
f2d2c2f for label `burst` at depth 7 and 39d9b49 for `credit_invented`.
The release record gives every scenario on seeds 1 to 3 at the release
commit.

| Scenario | Before | After |
|---|---|---|
| `header_limit_raise`, both variants, seed 1 | limit pending 100 µs after the write, no frame moved | in effect 0.92 to 0.99 µs after the write, read at 1.54 µs |
| `header_limit_reset_fc`, both variants, seed 1 | no frame admitted in 150 µs | first SOF 0.63 µs after the release |
| label `burst` at depth 7 | passed (FIFO at most 8 entries at a SOF) | failed at 17 entries before the waiting entries were charged; 4 entries not yet charged after |
| overlay `credit_invented` | passed | fails, one frame at 2,044.9 ns (design review row 7.9) |

## Checks seen to fail

Each planted fault was a one-line change of `rtl/core/dispatcher.sv` on
a scratch branch, run with `run.sh --commit`.

| Check | Planted fault | Result |
|---|---|---|
| ingress FIFO entries not yet charged at SOF | entries never counted | label `burst` at depth 7 fails at 11 entries |
| admission horizon runs out with the engine idle | horizon stops falling below 30 thirds | overlay `credit_withdraw` fails, horizon 6 thirds |
| raise under `eg_fc` in effect within 20 µs of its fall | raise never in effect | overlay `header_limit` fails, pending 20.55 µs after the fall |

## Dispatcher alone

`SEED=N bash flow/ooc_lane.sh build/ooc dispatcher`, 120 MHz aim.

| Step | Seed 1 | Seed 2 |
|---|---|---|
| first horizon pipeline | 73.57 MHz | not run |
| six stages | 99.84 MHz | not run |
| eight stages | 121.91 MHz | 125.49 MHz |
| loads moved off the dispatch decision (78a3b7f) | 123.84 MHz | 126.15 MHz |

The sign fix of ab073c2, a few LUTs after 78a3b7f, was not timed alone
again; the release run at f4fb2c2 routed the dispatcher in every run,
failing only into its queue flags on label seeds 2 and 4. Not run here:
the admission and credit ledger models, which describe the former count
and were not rewritten.
