# Table rate scenarios and clock cases

The header rate runs judged one clock case each, drawn from the
testbench seed, with the ingress clock swinging through every phase
against the core clock over a run. A loss that shows only at some
phases was averaged away. A plan, or a `NAME.CASE` scenario name, can
now pin the reference and ingress offsets, the swing and its period,
and the reference clock's phase after the first ingress edge, and a
rate run can be asked to judge every window of 225 frames alone.

## Scenarios

| Scenario | Traffic | Judged |
|---|---|---|
| `table_rate_phase` | 300 frames of S = 64 on a 38-byte chain, a 228-byte chain linked, `HEADER_LIMIT` 228, sender 16 words, reference -92 ppm, ingress +42 ppm swinging 40 ppm | egress SOF spacing of frames 37 to 262 against 99 % |
| `table_rate_max` | the same with the 444-byte chain linked and the limit at its reset value | the same |

Both are overlay only. The label variant's largest header is 50 bytes,
eight credits fit at its charge of 8 words, and its rate runs are
ingress-bound.

`make rates` runs `rate_table_mixed`, `rate_table_many`,
`rate_table_max`, `rate_table_max_74` (one 74-byte layer) and
`rate_table_max_fast` (a SOF right after the pulse) at four clock
cases each, at reference phases of 2, 10, 24 and 36 ns with the sender
at 16 words, 52 runs in all. With the 14-word sender `rate_table_mixed`
kept 99.30 to 99.98 % from frame 37 at every phase, so the cases use 16
words, the sender of the failing input.

The header rate runs start their traffic once the length cache is on
after the table load. For 512 core cycles after every table write
frames are charged at the limit (specification, D9), and a run that
started at once measured that clear in its first window.

## Figures on the RTL before the mend (d11e06f)

| Run | Figure |
|---|---|
| `table_rate_phase`, seeds 1 to 3 | 96.93 % (frames 37 to 262), fails |
| `table_rate_max`, seeds 1 to 3 | 71.22 %, fails |
| `make rates` | 23 of 52 runs fail, every overlay clock-case run among them; `rate_table_mixed.clock1` 97.45 % in its worst window; the label variant 100 % of ingress in every window |

With traffic started once the cache is on, `table_rate_phase` seed 1
gave 97.48 % and `table_rate_max` 70.93 % on the same RTL, so both still
fail before the mend. The figures after it are in the admission record
(`runs/admission-444.md`) and the release run.

## Not checked

The clock cases hold one phase each for a whole run; phases between
them are not run. Rate runs at MAX_DEPTH 7 are not part of `make rates`.
