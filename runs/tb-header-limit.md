# Rate runs at small and mixed headers, HEADER_LIMIT checks

Every ingress credit is charged with the largest header of the build
(specification, D9), so an idle overlay engine holds three credits
whatever header the loaded table really gives. The rate runs used to cover
only the largest header, where that charge is right. The new scenarios
set HEADER_LIMIT (register map, address 0x0006) to the largest header that
any written row of the loaded table gives as a head, computed by
`tb/top/vectors.py` from the model's walks. They poll bit 31 until it reads
0 (200 reads at most, a failed check otherwise) and then judge the limiting
link over the measured frames. The limiting link is the one that needs
more words for those frames (D1 and D2), and both are judged when the two
totals are equal. It must carry a frame in at least 99 % of its word times,
from the fourth frame out until the last frames of that link. Every
frame's latency is judged by the checks shared by all scenarios. Once the
measured frames have left, HEADER_LIMIT is set back to the build's largest
header and 16 tail frames spend the credits granted at the lower charge, so
that the idle ledger check keeps its own charge.

| Scenario | Variant | Traffic | Limit written | Limiting link, at most |
|---|---|---|---|---|
| `burst_header_small` (in `run_all.sh`) | overlay | 240 x S = 64, IPv4 and GRE without key or tag | 38 | egress (13 words against 12), 11.54 Mpps |
| `burst_header_small` (in `run_all.sh`) | label | 240 x S = 64, one label, no tag or control word | 18 | ingress (12 words against 11), 12.50 Mpps |
| `rate_header_small` | both | as above, 2,000 frames | 38, 18 | as above |
| `rate_header_74` | overlay | 2,000 x S = 64, one IPv6, VXLAN and tag layer | 74 | egress (18 against 12), 8.33 Mpps |
| `rate_header_deep` | overlay | 400 x S = 500, six 38-byte layers | 228 | egress (91 against 85), 1.65 Mpps |
| `rate_header_mix` | overlay | 2,000 frames on 12 chains of 1 to 3 layers of every kind, S below 3H - 32 so that egress limits in every frame | 190 at seed 1 | egress, 4.16 Mpps |
| `rate_header_mix` | label | 2,000 frames on 12 chains of 1 to 4 labels without control word, S from 64 to 1,600 where ingress limits in every frame | 34 at seed 1 | ingress, 2.06 Mpps |

The `header_limit` scenario (in `run_all.sh`, both variants) reads the reset
value, writes 0xFFFFFFFF and expects the build's largest header in 9:0 and
25:16, then writes a limit of the smallest header with the bits above 9:0
set. Frames within that limit must leave EVENTS bit 4 clear. Frames of a
chain over the limit (overlay 74 against 38, label 30 against 18) are sent
one at a time, because such a header voids the latency bound of the frames
behind it. EVENTS bit 4 must then be set, those frames must leave whole,
and a write of 1 must clear the bit. A write made while `eg_fc` is held
high must read back with bit 31 set and the old limit in 25:16, and must
take effect once `eg_fc` falls.

## Results at b88b76f

The RTL is that of b88b76f, which has no HEADER_LIMIT. A read of 0x0006
returns 0, so every register check fails there. `bash tb/top/run_rates.sh`
at seed 1 (2 min 33 s wall time, 16 runs, 3 at a time):

| Run | Limiting link use | Mpps out | Worst latency |
|---|---|---|---|
| overlay `rate_header_small` | egress 35.23 %, fail | 4.07 | 456.0 ns |
| overlay `rate_header_74` | egress 46.97 %, fail | 3.91 | 516.0 ns |
| overlay `rate_header_deep` | egress 92.55 %, fail | 1.53 | 922.2 ns |
| overlay `rate_header_mix` | egress 78.28 %, fail | 3.26 | 705.0 ns |
| label `rate_header_small` | ingress 100.00 %, pass | 12.50 | 440.5 ns |
| label `rate_header_mix` | ingress 100.00 %, pass | 2.06 | 577.5 ns |

The ten older rate runs gave the same results as before (overlay
`rate_small` fails at 93.67 %). `JOBS=3 bash tb/top/run_all.sh` at seed 1 ran
57 runs in 3 min 48 s, and 52 passed. The five failures are overlay `burst`
(the README lists its shortfall at the largest header) and the four new runs. Overlay `burst_header_small` reached
35.35 % of egress (4.08 Mpps). Label `burst_header_small` reached 100.00 % of
ingress and failed only on its two HEADER_LIMIT checks. Each `header_limit`
run failed the six checks that read the register or EVENTS bit 4. Each
short run takes about 30 s, build included.

## Charge at the table's limit, a scratch stand-in

The mend itself was not available. To show that the targets can be met
and the measurement is sound, the dispatcher's largest header was replaced
by the value written to HEADER_LIMIT, in a scratch copy of the RTL per
run. The rate checks then pass:

| Run | Before | Charge at the limit |
|---|---|---|
| overlay `rate_header_small` | 35.23 % | 99.96 %, 11.53 Mpps, worst latency 1,119.1 ns |
| overlay `rate_header_74` | 46.97 % | 99.98 %, 8.33 Mpps, 1,076.6 ns |
| overlay `rate_header_deep` | 92.55 % | 99.98 %, 1.65 Mpps, 1,335.1 ns |
| overlay `rate_header_mix` | 78.28 % | 99.98 %, 4.16 Mpps, 1,040.0 ns |
| label `rate_header_small` | 100.00 % | 100.00 % |
| label `rate_header_mix` | 100.00 % | 100.00 % |

These copies cannot restore the build's charge, so their idle ledger checks
fail as intended. The `ing_fc` run and ingress FIFO level checks passed at
the lower charge.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| limiting link, egress | b88b76f, overlay | 35.23 % and the others above |
| limiting link, ingress | sender HOLD words at 3 %, label `burst_header_small` | 97.03 % |
| HEADER_LIMIT reset value, set, clamp, in effect, pending | b88b76f, reads of 0 | fail |
| poll time-out | scratch register with bit 31 stuck at 1 | "bit 31 still set after 200 reads" |
| no event within the limit, bit 4 cleared by writing 1 | scratch EVENTS with bit 4 stuck at 1 | both fail |
| EVENTS bit 4 set over the limit | b88b76f | fail, EVENTS 0 |
| frames over the limit sent whole | the long chain's frames sent with a bad CRC, so they leave with ABORT | fail |
| pending while `eg_fc` is high | scratch register that takes a write at once | fail, reads 01bc01bc |

A scratch register that follows the interface except for the wait
(write, clamp, read-back) passed the reset value, clamp, set and in-effect
checks in both variants. It failed the pending check and the EVENTS bit 4
check, because it has neither the wait nor the event.

## Not run

The scenarios were not run against the real HEADER_LIMIT RTL, at
`MAX_DEPTH` 7, or on testbench seeds 2 and 3. The core reset behaviour of
HEADER_LIMIT and the IRQ_MASK bit 4 are not tested here. A mix whose two
links need nearly the same words is left out, because with finite buffers
neither link need reach 99 % there, so the target would not be well
founded for it.
