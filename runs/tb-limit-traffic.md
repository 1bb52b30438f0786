# Header limit changes under traffic, and rate runs with mixed tables

Two top-level scenarios and four rate runs were added for a header limit
that meets traffic or `eg_fc`, and for a table that links a larger chain
than the traffic uses. They judge the engine by the data formats document
(Links, Ingress flow control, where the sender sends HOLD inside a frame
and begins no frame while a high run of `ing_fc` lasts, and Register map,
`HEADER_LIMIT`, where a raise is written and polled until bit 31 reads 0),
by the drain time of the specification (D9, about 1 µs with 64-byte
packets) and by the requirement that each variant sustains the full
7.2 Gb/s ingress link up to egress capacity, with the project's target of
99 % of the limiting link.

| Scenario | Steps | Judged |
|---|---|---|
| `header_limit_raise` | A one-layer chain (overlay 38 bytes, label 18) and a six-layer chain (overlay 228 bytes, label 42 with the control word) are loaded, and the limit is set to the one-layer header. 600 back-to-back 64-byte frames run on the one-layer chain, and the sender stops on the first word of any pause. After 24 frames out the deeper header is written and bit 31 is polled. A raise whose withdraw finds the sender between frames, or before the second word of its frame, is lowered again on an idle engine and repeated, six times at most. 8 frames on the deeper chain follow. | each raise in effect (bit 31 reads 0, 9:0 and 25:16 read the new value) within 2 µs of the write's end; at least one withdraw met the sender inside a frame with two or more of its words sent; frames begun and leaving in the 10 µs after the raise; every frame delivered within 2 µs less `eg_fc` time |
| `header_limit_reset_fc` | The limit is set to the one-layer header and 8 frames are sent with egress free. `eg_fc` is then held 20 egress words high and 20 low over and over, `CONTROL` bit 0 is held for 2 µs, and ten 64-byte frames are offered at the release. | first SOF at the ingress pins, and bit 31 reading 0 with the limit in 25:16, each within 5 µs of the end of the releasing write; all ten frames out while the pattern runs (watched for 150 µs); then the pattern stops and every frame's latency is judged |

Both scenarios then set the build's largest header again and send 16 tail
frames, so that the shared final checks (frames byte for byte, counters,
idle ledger) run at the build's charge.

| Run | Variant | Chains, `HEADER_LIMIT` | Traffic | Target |
|---|---|---|---|---|
| `rate_table_mixed` | overlay | 38 and 228 bytes, 228 | 2,000 frames of S = 64 on the 38-byte chain, sender reacting in 14 words | egress, 99 % |
| `rate_table_mixed` | label | 18 and 38 bytes, 38 | as above on the 18-byte chain | ingress, 99.99 % |
| `rate_table_max` | overlay | 38 and 444 bytes, reset value kept | as above | egress, 99 % |
| `rate_table_mixed_traffic` | overlay | 38 and 228 bytes, 228 | 2,000 frames on either chain at random, S = 64 to 200, sender at the assumed 20 words | the link that needs more words, 99 % |

The rate runs measure as the other header rate runs do, from the fourth
frame out to the end of the limiting link's traffic. Each also reports the
spacing of the egress SOFs over the same frames, which agreed with the
data-word figure to within 0.01 % in every run.

## Runs on the current RTL

The RTL is unchanged since 0fabfa8, Verilator 5.046, `MAX_DEPTH` 6. The
commands were:

    bash tb/top/run.sh --variant overlay --scenario header_limit_raise --seed 1 --build build/tb/overlay
    JOBS=5 SEED=1 bash tb/top/run_all.sh build/scenarios/seed1
    JOBS=5 bash tb/top/run_rates.sh build/rates

and `run.sh` for each new scenario and variant on seeds 2 and 3. A
scenario takes about 30 s after the build, and a rate run 5 to 10 s.

| Scenario | Overlay, seeds 1, 2, 3 | Label, seeds 1, 2, 3 |
|---|---|---|
| `header_limit_raise` | fail, 12 checks each | fail, 12, 11 and 12 checks |
| `header_limit_reset_fc` | fail, 3 checks each | fail, 3 checks each |

    overlay seed 1
    header_limit_raise attempt 1: HEADER_LIMIT reads 802600e4 100.10 us after the write's end, sender stopped inside a frame after 9 of its words, 0.27 us after the write, dispatcher limit 38, unchanged
    FAIL: traffic moves after the raise, 0 frames begun and 0 out in the next 10 us, 38 of 600 one-layer frames sent
    header_limit_reset_fc: first SOF none in 150 us, HEADER_LIMIT reads 81bc0026 150.15 us after the release, 0 of 10 frames out
    label seed 2
    header_limit_raise attempt 1: HEADER_LIMIT reads 8012002a 100.10 us after the write's end, sender stopped inside a frame after 2 of its words, 0.26 us after the write, dispatcher limit 18, unchanged
    header_limit_reset_fc: first SOF none in 150 us, HEADER_LIMIT reads 80320012 150.15 us after the release, 0 of 10 frames out

Once the pattern stops, the reset scenario's ten frames leave and every
other check passes (29 of 32). In the raise scenario the engine stays
stopped, so the frame, counter and ledger checks fail behind it.

| Run, seed 1 | Limiting link | Use | Mpps | Worst latency | Result |
|---|---|---|---|---|---|
| overlay `rate_table_mixed` | egress | 79.20 % | 9.14 | 503.6 ns | fail |
| overlay `rate_table_max` | egress | 37.20 % | 4.29 | 476.6 ns | fail |
| overlay `rate_table_mixed_traffic` | egress | 96.01 % | 4.36 | 1,125.8 ns | fail |
| label `rate_table_mixed` | ingress | 100.00 % | 12.50 | 440.7 ns | pass |

For comparison, overlay `rate_header_small` (only the 38-byte chain, limit
38) gave 99.97 % and 11.54 Mpps in the same run of `run_rates.sh`, and the
other rate runs gave the figures of the release record. The sender's
reaction was 14.0 words at worst over the measured frames of the three
runs that set it. `rate_table_mixed_traffic` with the 14-word sender,
run once outside the scripts, reached 97.68 %.

`run_all.sh` at seed 1 ran 73 runs, the two `ci` runs of its builds
included. All pass except the four new ones and overlay `burst` (known
issue 2). `ci`, `header_limit`,
`header_limit_change` and `burst_header_small` also pass on seeds 2 and 3
in both variants.

## Checks seen to fail

The scratch inputs were copies of the tree in the build folder, each with
one change.

| Check | Bad input | Result |
|---|---|---|
| raise in effect within 2 µs | current RTL | bit 31 still 1 after 100.10 µs |
| traffic moves after the raise, every frame delivered | current RTL | 0 frames in 10 µs, 38 of 600 out |
| a withdraw met the sender inside a frame | sender keeps its 20-word stop distance | 0 stops inside a frame in six raises |
| first admission and bit 31 within 5 µs, ten frames out | current RTL | no SOF in 150 µs, reads 81bc0026 |
| frames before the core reset delivered | `eg_fc` held high from the start | 0 of 8 out |
| `HEADER_LIMIT` left at its reset value | 443 written first | reads 01bb01bb |
| ingress in 99.99 % of word times | sender HOLD in 3 % of words | 97.32 % |
| egress in 99 % of word times | current RTL | 79.20, 37.20 and 96.01 % |

## What the runs show

A raise deadlocks only when the sender stops after the descriptor has
reached the engine. In label seeds 1 and 3 the first withdraw found the
sender after the SOF word alone or between frames, and that raise took
effect in the dispatcher 1.12 to 1.14 µs after the write. The frame that
the sender holds keeps the engine from being found empty, and the
pending limit keeps `ing_fc` high, so neither can end.

The host reads bit 31 about every 0.77 µs, so a limit that takes effect
in the dispatcher after about 1.1 µs reads 0 only at 2.31 µs. This is
what happened in every raise on the current RTL that did take effect
(label 1.12 to 1.14 µs, overlay 1.46 to 1.47 µs with the sender's
20-word stop distance), so those raises miss the 2 µs judgement by
0.31 µs. A mend whose limit takes effect later than about 1.1 µs after the
write will miss it in the same way.

The window that holds back a pending limit is wider than 32 words of
`eg_fc` low. With the 20-word high phases, a limit written before the
core reset stayed pending for 150 µs with low phases of up to 54 words,
took effect after about 82 µs with 56 words, and within 1.6 µs with 58 words or
more (overlay seed 1). This matches the 32 egress word times and 16 core
cycles of D9.

In the mixed tables every credit outstanding is charged at the limit
(Q = 30 at 228 and 57 at 444) while its frame needs 13 words, so fewer
credits fit under L than the credit loop needs at 64-byte packets. This
is the likely cause and was not traced in the RTL. At 228 the reaction
bound of D11 is 34 words, which the 14-word sender meets, so the 79.20 %
contradicts D13. At 444 the bound is 7 words, so the specification itself
does not predict 99 % there, and the target comes from the requirement.

## Not run

The scenarios were not run at `MAX_DEPTH` 7, the rate runs not on
testbench seeds 2 and 3, and nothing here was run on a mended RTL. The
label figures differ from a depth 7 build (`HEADER_LIMIT` reads 80320012
at depth 6, where H_max is 50). With the changed sender and receiver,
`make fourstate` passes 7 of 7 checks and `make smoke` 7 of 7 (48 of 48
frames) in both variants. Coverage was not repeated. The raise scenario reaches the deadlock
by chance placement of the withdraw in the frame, with six raises at most,
and every seed run here reached it in the first or second raise.
