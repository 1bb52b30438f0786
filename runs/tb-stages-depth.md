# Unloaded latency of a one-layer frame

A frame whose walk has d entries is ready T_u - 20 x (MAX_DEPTH - d) / 3
words after its SOF (specification, D7), and a frame charged from the
header length cache is taken to be ready by that figure (D9). The `stages`
scenario still times one frame of the largest header into an idle engine
against T_u. It now also sends a 64-byte frame on a chain of one entry
twice, each time alone into an idle engine. The first finds its head
missing from the cache and its walk fills the entry. The second is sent
after the first has left and is charged from the cache. Both are judged
against T_u - 20 x (MAX_DEPTH - 1) / 3 words, and the run fails unless the
second frame's dispatch was charged from the cache.

The one-layer chain holds the largest entry of its kind (overlay IPv6 with
VXLAN and a tag, 74 bytes; label with the control word and two tags, 30
bytes). Before each one-layer frame the testbench waits until every
released frame has left and egress has been quiet for 3 µs, `ing_fc` and
`eg_fc` have stayed low for 2 µs and the admission horizon is zero.
Latency is the usual measure, from the first ingress word at the pins to
the first egress word at the pins, less any time `eg_fc` was held (none
in these runs).

## Results

Every run below is the testbench of 192df1d on unchanged RTL, Verilator
5.046, with

    bash tb/top/run.sh --variant V --scenario stages --seed S --max-depth D --build build/V

All 12 runs pass with 30 checks each. The limits are:

| Variant | MAX_DEPTH | T_u | One-layer limit |
|---|---|---|---|
| label | 6 | 666.7 ns, 100 words | 444.4 ns, 66.67 words |
| label | 7 | 713.3 ns, 107 words | 446.7 ns, 67.00 words |
| overlay | 6 | 686.7 ns, 103 words | 464.4 ns, 69.67 words |
| overlay | 7 | 733.3 ns, 110 words | 466.7 ns, 70.00 words |

Measured latency in ns, with egress words in parentheses:

| Variant | MAX_DEPTH | Seed | Full depth | One layer, first | One layer, cached |
|---|---|---|---|---|---|
| label | 6 | 1 | 611.8 (91.77) | 414.7 (62.20) | 423.6 (63.54) |
| label | 6 | 2 | 627.7 (94.15) | 410.5 (61.57) | 385.9 (57.89) |
| label | 6 | 3 | 623.5 (93.53) | 412.4 (61.85) | 380.9 (57.14) |
| label | 7 | 1 | 656.0 (98.40) | 411.9 (61.79) | 420.6 (63.09) |
| label | 7 | 2 | 665.1 (99.76) | 420.8 (63.12) | 382.6 (57.40) |
| label | 7 | 3 | 666.8 (100.02) | 415.9 (62.38) | 384.7 (57.71) |
| overlay | 6 | 1 | 631.8 (94.77) | 428.6 (64.28) | 430.8 (64.62) |
| overlay | 6 | 2 | 654.3 (98.15) | 424.4 (63.65) | 446.5 (66.97) |
| overlay | 6 | 3 | 650.2 (97.53) | 426.1 (63.92) | 394.8 (59.21) |
| overlay | 7 | 1 | 676.0 (101.40) | 412.4 (61.87) | 441.1 (66.17) |
| overlay | 7 | 2 | 691.7 (103.76) | 414.6 (62.19) | 436.5 (65.47) |
| overlay | 7 | 3 | 693.4 (104.02) | 409.8 (61.46) | 432.0 (64.80) |

The closest run is overlay at depth 6 on seed 2, whose cached frame is
17.9 ns (2.7 words) inside its limit:

    stages: frame 4 walk 144.5 ns, 193.5 ns after it, against 355.6 and 194.1 ns at depth 6
    stages: frame 4 out, charged from the length cache, eg_fc held 0.0 ns
    PASS: one-layer frame charged from the length cache: unloaded latency at or below T_u - 20 x (MAX_DEPTH - 1) / 3 words, 446.5 ns (66.97 words) against 464.4 ns (69.67 words)
    PASS: second frame on the one-layer head charged from the length cache, 1 dispatch of 1 charged from the cache

The stages after the walk take the same time at both depths, within
5.2 ns in every run. A one-layer walk took 10 to 13 core cycles from
dispatch and a full walk 30 to 36. In the same run the full walk was 17
to 22 cycles longer at depth 6 and 21 to 25 at depth 7, against the 20
and 24 of D7, because each frame waits 0 to 3 cycles for its walk slot.

The added chain lengthens the table load, so the full-depth frame now
meets the clocks at another phase. Overlay at depth 6 on seed 1 measured
653.7 ns at 2d79025 and 631.8 ns with the added chain.

## Planted faults

The walk's end report was delayed by k core cycles in a scratch copy of
the tree. The prefetch engine's finish pulse, slot, cause and depth went
through k more registers before the done outputs, so the header
assembler sees every walk end k cycles later. The runs were overlay at
depth 6, seeds 1 to 3, and the copy was then deleted.

| k | T_u check | One layer, first | One layer, cached |
|---|---|---|---|
| 0, unchanged | pass, at most 654.3 ns | pass, at most 428.6 ns | pass, at most 446.5 ns |
| 1 | pass, at most 661.0 ns | pass, at most 428.6 ns | pass, at most 444.1 ns |
| 2 | pass, at most 674.3 ns | fail on seeds 1 and 2 (468.6, 471.0 ns) | pass, at most 441.4 ns |
| 3 | fail on seed 2 (687.7 ns) | fail on seeds 1 and 3 | fail on seeds 1 and 2 |
| 4 | fail on seeds 2 and 3 | fail on every seed | fail on seeds 1 and 2 |

    FAIL: one-layer frame, first on its head: unloaded latency at or below T_u - 20 x (MAX_DEPTH - 1) / 3 words, 468.6 ns (70.29 words) against 464.4 ns (69.67 words)

A delay of one core cycle is not caught on any seed, because the margin
is at least 17.9 ns. At two cycles the one-layer check fails on two seeds
while the T_u check still passes.

The cache check was seen to fail with the second frame sent on a fresh
one-layer head in a temporary edit of the vectors (overlay, depth 6,
seed 1). Its latency still passed at 434.4 ns.

    FAIL: second frame on the one-layer head charged from the length cache, 0 dispatch of 1 charged from the cache

## Not checked

Only depth 1 was timed, on the largest entry of each variant and at
S = 64. Depths 2 to MAX_DEPTH - 1, smaller entries and frames under load
were not. The example of 70 words in D7 for one overlay layer at depth 6
is the exact 69.67 words rounded up, and the testbench judges against
69.67 words (464.4 ns).
