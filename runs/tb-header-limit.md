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

## Limit changes across resets, traffic and corrections, at a48df2e

The `header_limit_change` scenario (in `run_all.sh`, both variants)
changes HEADER_LIMIT through the register port in four cases and judges
each against the same rule. Once bit 31 reads 0, bits 9:0 and 25:16 must
equal the dispatcher's limit in effect, and with the engine idle the
sender must hold min(8, floor(L / Q)) credits for the limit that should
be in effect. Frames on chains within that limit must leave in under
2 µs. The overlay chains are one 38-byte layer (Q = 6, 8 credits) and six
layers of the largest kind (444 bytes, Q = 57, 3 credits). The label
chains are 18 and 50 bytes, where the idle credits are 8 at either limit,
so in that variant only the register, the dispatcher's limit and the
latency can fail.

| Case | Steps |
|---|---|
| core reset | 38 in effect, 0x3FF written while the core is in reset, then 8 back-to-back frames on the largest chains |
| just before a core reset | 38 in effect, 0x3FF written and the core reset raised 20 to 180 ns after the write's last QSPI clock (a force on the soft-reset level, five trials) |
| queued at a core reset | 38 in effect, `eg_fc` held, a midway limit and then H_max written, then a core reset |
| raise under traffic | 480 back-to-back 64-byte frames on the small chains, H_max written after the 40th frame out. Bit 31 must read 0 within 20 µs, and frames must still leave in the next 10 µs. |
| corrected write | H_max in effect, `eg_fc` held, 38 written and read back pending, H_max written, `eg_fc` released, then 8 frames on the largest chains. The dispatcher must never show another limit. |
| raise on an idle engine | 38 in effect, H_max written and polled until bit 31 reads 0, then 8 frames on the largest chains |

`bash tb/top/run.sh --scenario header_limit_change --seed 1` on a48df2e
(about 2.5 min per variant, build included) gives overlay 54 passed and
30 failed, and label 70 passed and 14 failed.

    FAIL: after the core reset: limit in effect in the dispatcher, 38, 444 expected
    FAIL: after the core reset: idle credits at the limit in effect, sender holds 8, min(8, floor(182 / 57)) = 3
    FAIL: after the core reset: HEADER_LIMIT reads pending or the limit in effect, reads 01bc01bc, 38 in effect in the dispatcher
    FAIL: largest chains after the core reset: latency under 2 us, frames 0 to 7, 8 out, worst 3080.2 ns (frame 7), 4 over
    FAIL: raise under back-to-back traffic in effect within 20 us, reads 802601bc 20.02 us after the write, dispatcher unchanged, frames 60 to 295 sent meanwhile
    FAIL: superseded limit never in effect, 36 core cycles with another limit in effect, first 38

| Case | Overlay at a48df2e | Label at a48df2e | Scratch stand-in, overlay and label |
|---|---|---|---|
| core reset | 38 stays in effect, reads 444 and bit 31 clear, 8 credits, 3,080.2 ns | 18 stays in effect, reads 50 and bit 31 clear | pass, bit 31 clear 0.62 µs after the release |
| just before a core reset | 38 in effect after all 5 trials, 8 credits | 18 in effect after 4 of 5 (the 180 ns trial passed here and failed in an earlier run of the scenario) | pass, all 5 |
| queued at a core reset | the midway 241 in effect, 5 credits | the midway 34 in effect | pass |
| raise under traffic | still pending after 20.02 µs, frames 60 to 295 sent. The raise lands when the stream ends, with 8 credits held. | still pending after 20.02 µs | in effect 1.99 µs (label 1.54 µs) after the write, bit 31 read 0 at 3.08 µs (2.31 µs), 41 (125) frames in the next 10 µs |
| corrected write | 38 in effect for 36 core cycles, 8 credits, 3,064.6 ns | 18 in effect for 30 core cycles | pass |
| raise on an idle engine | 8 credits, 3,070.7 ns | pass | overlay fails with 8 credits and 3,071.5 ns, label passes |

The scratch stand-in is a copy of the RTL in the build folder, not a
mend. The register file passes every written value on at once and reads
the dispatcher's limit back without a handshake, the bridge hands the
written value straight to the core, and the dispatcher grants nothing
while a limit is pending. It crosses clock domains without synchronizers
and only shows that the scenario can pass.

A raise on an idle engine still fails with it. Credits granted at the
lower limit stay with the sender, and the edge that puts the raise in
effect charges each of them at the new Q (8 x 57 = 456 words against
L = 182). The next 8 frames on the largest chains then meet the 3 µs case,
though bit 31 read 0 before they were sent. Waiting for bit 31 is
therefore not enough when the raise comes on an idle engine that holds
more credits than the new limit allows. Draining the queue under traffic
or a core reset, which withdraws every credit, avoids it, as the other
cases show.

## Checks seen to fail, header_limit_change

| Check | Bad input | Result |
|---|---|---|
| limit in effect in the dispatcher, reads pending or the limit in effect | a48df2e, both variants | fail, as above |
| idle credits at the limit in effect | a48df2e, overlay | 8 held, 3 expected |
| latency under 2 µs on chains within the limit | a48df2e, overlay | 3,080.2 ns |
| raise in effect within 20 µs | a48df2e, both variants | bit 31 still set after 20.02 µs |
| superseded limit never in effect | a48df2e, both variants | 36 and 30 core cycles |
| settles at the raise or correction, mistaken write pending | the stand-in with bit 31 stuck at 1 and 25:16 reading the written value | every settle check times out after 100 µs (reads 81bc01bc), the mistaken write reads 80260026 with 38 in 25:16 |
| traffic continues after the raise | the same stand-in, which also grants nothing once H_max is back in effect after a lower limit | 0 frames out in the next 10 µs, 69 of 488 sent |

## Not run, header_limit_change

The scenario was not run against the mended RTL, on testbench seeds 2
and 3, at `MAX_DEPTH` 7, or in `make scenarios`. The core reset that
comes just before the write is taken is raised by a force, because two
QSPI writes are at least about 500 ns apart, so that path is exercised
without the CONTROL register. The checks on the dispatcher's limit read
an internal signal (`limit_in_effect` of the dispatcher) and must follow
it if it is renamed.
