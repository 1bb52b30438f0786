# Assembler unit bench at the shifter handshake

At 07a851b the header assembler can show a packet's header beats from the
cycle after its info is shown, before the info is taken, and the count
that held every beat until its info was taken is gone. The shifter takes
a packet's beats only after its info, and takes the next info in the
cycle in which it sends the last beat of the packet ahead (Data formats
and unit interfaces, Assembler to insertion shifter, and Encapsulation
engine specification, D3).

The unit bench drove `hdr_ready` at random, independent of the info, so
it took beats that the shifter never takes. On the RTL of 07a851b
`bash tb/unit/asm/run.sh` failed in the label random, stall and flush
runs at both depths and in the overlay random and stall runs at depth 7:

```
  FAIL label-6 random: walk 22 beat at cycle 135 not after its info at 135
  FAIL label-6 random: header beat at cycle 1348 with no info before it
  FAIL label-6 random: walk 225 header differs at byte 0 (22 bytes, expected 38)
35512 passed, 5066 failed
```

## Fix

The bench now raises `hdr_ready` only while the shown beat belongs to a
packet whose info it took in an earlier cycle. It counts infos with
headers and ended headers in order since the last flush or reset, so a
dropped packet needs no beats. The random draws are the same as before,
and the existing scenarios and the rules of `check.py` are unchanged.
None of those rules contradicts the new text.

## Checks

Two checks of the assembler's side were added:

| Check | Fails when | Judged in |
|---|---|---|
| Beat after its info | `hdr_valid` is high for a header whose info has not been shown in an earlier cycle | every run |
| No gap at a packet end | the consumer takes the next info with the last beat of the packet ahead, and the next cycle has no `hdr_valid` | the four `-shifter` scenarios |

The `-shifter` scenarios (`stream`, `paced-1`, `paced-max` and `random`
with a shifter-like consumer) take the next info only with the open
packet's last beat or while no packet is open. In `directed`, `stream`,
`paced-1` and `paced-max` the bench takes each info in the cycle it
shows, so a take that falls on a packet end always finds the next info
just shown, and none of those runs has a take to judge. The `random`,
`stall` and `flush` runs draw their readies at random and meet at most 42
such takes a run, none with a gap, and they are not judged. The rule is
meaningful in the always-ready `-shifter` runs, and `random-shifter`
checks it under stalls.

A header is built only once its info is loaded, so a take is judged only
if the next info was shown at least the assembler's least delay to a
first beat before the next cycle. That delay is 2 cycles in the label
variant and 4 in the overlay variant, the least figure that every run
prints (`first beat 2 to 5 cycles after its info`). Takes whose info was
shown later are counted and left unjudged, and every one of them left a
gap.

## Planted faults

Each fault was planted in a scratch copy of `rtl/` and run with
`ASM_RTL=<copy> bash tb/unit/asm/run.sh <build>`.

| Fault in `header_asm.sv` | Caught by | Runs failing |
|---|---|---|
| A count of infos taken with headers less headers sent gates `beat_take`, so beats wait for the cycle after the info take | no gap at a packet end, nothing else | 16 of 16 `-shifter` runs, every judged take (`1717 of 1717 infos taken at a packet end left a gap` in label-6 `stream-shifter`) |
| The queue is pushed in walk order as each buffer reaches its done state, ahead of the info register | beat after its info, nothing else, because the bench held the early beats and every header came out right | 10 runs: label `random`, `stall`, `flush` and `random-shifter` at both depths, overlay `random-shifter` at both depths |
| The rule of 663d47c, the count above or a take in the same cycle | nothing, 68,522 passed | none, as expected, because it differs only in timing |

A queue that passes a new packet straight to the datapath would show
first beats one cycle earlier (1 cycle label, 3 overlay). That is still
after the info, so the first check stays quiet. The change also hangs
the buffer states, and 35 of 44 runs timed out, so it is not usable as a
planted fault.

## Results

Cycles a header and beats a cycle, as `bash tb/unit/asm/run.sh` prints
them on testbench seed 1. The new bench is that of 80fe371 and the old
one that of 07a851b. Every other existing run also printed the same
figures as at 663d47c, and the whole run passed 68,522 checks with none
failing, with and without `COVERAGE=1`.

| Run | 663d47c, old bench | 07a851b, old bench | 07a851b, new bench |
|---|---|---|---|
| label-6 random | 6.97, 0.383 | 6.95, 0.385, 2,150 failures | 6.97, 0.383 |
| label-6 stream | 3.76, 0.708 | 3.76, 0.708 | 3.76, 0.708 |
| label-7 stall | 18.95, 0.149 | 18.41, 0.154, 8 failures | 18.95, 0.149 |
| overlay-6 stream | 12.77, 0.998 | 12.77, 0.998 | 12.77, 0.998 |
| overlay-7 random | 24.60, 0.589 | 24.60, 0.589, 2 failures | 24.60, 0.589 |
| overlay-7 paced-max | 26.00, 0.982 | 26.00, 0.982 | 26.00, 0.982 |
| all runs | 40,446 passed, 0 failed | 35,512 passed, 5,066 failed | 68,522 passed, 0 failed |

The `-shifter` runs are new, so they have no figure from before. The
fault that holds beats to the cycle after the take shows the cost of
the gap:

| Run | 07a851b | Beats held after the take | Takes judged | Shown too late |
|---|---|---|---|---|
| label-6 stream-shifter | 3.75, 0.710 | 3.85, 0.691 | 1,305 | 142 |
| label-7 stream-shifter | 4.25, 0.663 | 4.30, 0.655 | 1,194 | 134 |
| overlay-6 stream-shifter | 13.02, 0.995 | 13.96, 0.928 | 1,907 | 87 |
| overlay-7 stream-shifter | 14.90, 0.995 | 15.84, 0.936 | 1,907 | 82 |
| overlay-6 paced-1-shifter | 4.54, 0.895 | 5.06, 0.802 | 603 | 396 |
| overlay-6 paced-max-shifter | 22.19, 0.980 | 22.86, 0.952 | 766 | 214 |

## Not checked

The gap check does not judge a take whose next info was shown late, and
the least delays it relies on are measured on this RTL, not given by the
specification. In the overlay variant such takes include walks that had
ended up to 14 cycles before (29 in `random-shifter`), because the next
info loads only when the info ahead is taken, and its header is built
only from then. Most of them follow a header of 3 beats (78 of 87 in
overlay-6 `stream-shifter`), shorter than the 4 cycles that the overlay
datapath needs, and this bench has no payload. In the lane the packet's
payload beats are sent before the next take, so no gap is expected
there, but only the top-level testbench judges that. The top-level
testbench and `make test` were not run for this change.
