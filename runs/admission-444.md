# Admission at the largest header

With the 444-byte chain linked and `HEADER_LIMIT` at its reset value,
64-byte frames on a 38-byte chain kept egress busy 70.9 to 73.1 % of
word times, and with a 228-byte chain at a limit of 228 the length cache
left 96.9 to 98.7 % at some clock phases. The specification's old check
was `max(horizon, T_u) + n x Q + 1.5 x e <= 275`, with every credit
outstanding at Q = 57 at the largest header. Three credits fitted where
the credit loop needs four.

## Causes

- The check charged the payload waiting in the FIFO and the 22 uncounted
  words on T_u as well as on the horizon. A frame that arrives after its
  credit, or waits in the FIFO, has a term of T_u plus the headers
  behind it only, because the payload behind it arrives after its SOF
  (specification, D10).
- A dispatched frame stayed priced at Q until its charge reached the
  horizon, five cycles after the cache knew its header.
- The raise at dispatch took the SOF to be 11 words before dispatch,
  where the receiver and the FIFO take 15.5 words at the least, did not
  count down while the raise went through the pipeline, and took every
  frame to walk MAX_DEPTH entries.
- The cache's fall was skipped when any lone queued frame's walk
  reported in the arming or applying cycle, and every frame not charged
  from the cache filled its entry, whose write turned the next frame's
  lookup of the same row into a miss, which filled again. With prints,
  137 of the first 200 dispatches of a slow run were charged from the
  cache.

## Fix

Two checks (D10), `horizon + P + 1.5 x e <= 275` and `T_u + P <= 297`,
with a frame charged from the cache priced at its cached charge from the
cycle of the fall, the raise at T_u - 14 less four core cycles and cut
by 20/3 words for each layer its cached header cannot hold (D7, D9),
waiting entries at 1.5 words, no skip for other frames' walks, and fills
only from lookups that missed. The testbench flags a dispatch sooner
than 14 words after its SOF and a walk reported within three cycles of
its dispatch in every scenario, and `stages` times a one-layer frame
against its depth's figure.

## Runs

Overlay, `bash tb/top/run.sh --variant overlay --scenario S --seed 1`,
egress use over the whole run, and the worst window of 225 frames. The
runs at d11e06f are the RTL before this change with the new scenarios,
those at 4e7aaa1 the new RTL with traffic started once the cache is on:

| Run | d11e06f | 4e7aaa1 |
|---|---|---|
| `table_rate_max` (444 linked, limit 444, sender 16 words, reference -92 ppm) | 70.97 %, window 37 to 262 70.93 % | 99.94 %, window 37 to 262 99.95 % (seeds 1 and 2) |
| `table_rate_phase` (228 linked, limit 228, 16 words, the same clocks) | 97.51 %, 97.48 % | 99.96 %, 99.98 % |
| `rate_table_max` clock cases 2 and 3 | | 99.71 and 99.69 %, every window 99.95 % or more |
| `rate_table_many` clock case 1 | | 99.98 %, 99.98 % |

Before traffic waited for the cache, at 61a6307, the four clock cases of
`rate_table_max_fast` gave 99.84 to 99.98 % in their worst windows,
`rate_table_max_74` 99.78 to 99.98 %, `rate_table_mixed` 99.50 to
99.95 %, and `rate_table_max` 98.76 % in the first window of clock
case 3, the clear after the table load.

Steps on `rate_table_max`, seeds 1 to 4 (whole run, traffic right after
the table load):

| Step | Egress use |
|---|---|
| pricing split, cached price, fills and fall rules, start 11 words | 95.71 % (seed 1) |
| start 16 words | 99.05 % (seed 1), but seeds 3 and 4 dispatched 15.5 words after a SOF, so 16 is not a bound |
| start 14 words, entries at 1.5 words, one more cycle of count-down, depth cut, cached price from the fall's cycle | 98.99 to 99.10 % |

The runs at 2103538 with a 16-word sender showed that the loss left in
the whole-run figure is the 512-cycle clear of the cache after the table
load, 5.7 µs in which frames are charged at the limit (D9): every
20 µs window after it carried 99.97 to 100 %. The header rate runs now
start their traffic once the cache is on after the table load.

The 14-word bound has 1.3 words to spare in the scenarios of seed 1
(least 15.32 words over every scenario of both variants). At ρ = 20
four credits at Q = 57 cover 52 words against a loop of 53 (D11), so
the largest header is met for a sender that reacts within 19 words.

## Still open

- At MAX_DEPTH 7 and the largest header (518 bytes) three credits fit
  the second check, 39 words against 53.
- `credit_invented` (overlay, seed 1) had one frame at 2,031.6 ns, the
  frame just before the two begun on invented credits. With four
  credits out at the largest header, the fifth that the sender invents
  puts one frame 4.7 words over the bound, within the Q words a frame
  may exceed it by for each invented credit (D10). The check stays in
  and fails.
- Very short `eg_fc` holds that fall between two core clock edges are
  never seen by the horizon (design review row 7.16).
