# Credit ledger and admission models

The dispatch model kept a packet count, so the owed-word count, the
frame-start credits and their write-offs had been checked only by the
testbenches, and the specification's admission limit (D10) rested one
step on an argument: that a frame's own charge Q covers the payload of
frames ahead that arrives after its grant. Two Murphi models now cover
both, written from the RTL of the dispatcher, the credit driver and the
link receiver. Both run under rumur 2025.02.02, compiled with
`cc -O2 -mcx16`, and join `make model`.

`model/murphi/credit.m` is a message model of the ledger, in abstract
egress words (Q = 3, L = 7, C_max = 2, one lost pulse, one invented
pulse, and one link loss, egress reset or withdraw a run). It finds no
counterexample in the design. The count never reads below the words still
to be sent plus Q times the credits outstanding, the three units' credit
counts agree at every step, a frame is dropped as uncharged only after an
invented credit or a start on a credit from before a link loss, and from
every state the ledger can settle and the sender can hold a counted
credit again.

`model/murphi/admission.m` is a cycle model of the D10 step at the
overlay depth 6 figures divided by 8 (T_u 12, Q 7, L 23, allowance 2,
ticks of 8 word times), with two lanes whose walks queue and a 4-tick
path from a payload word at the pins to the count and egress. It finds no
SOF with more than L plus the allowance owed ahead. A scratch copy with
the bound lowered by 2 passes and one lowered by 3 fails, so the worst
case is 23 words, exactly L. A scratch copy at the depth 7 figures
divided by 8 (T_u 13, Q 8, L 22, walks of 6 ticks) passes as well, with
a worst case of 21 against a bound of 24. The specification's D10 now
says that the step is checked at the first size and argued at full
size and in the other builds.

## Runs

`MODEL_THREADS=3 make model` at commit 3f7eafd passed all 27 runs in
424 s of wall time (`27 passed, 0 failed`). The slowest was the
planted liveness failure credit 7 at 181 s. The two new design runs reported:

```
	* The size of each state is 143 bits (rounded up to 18 bytes).
	cover "frame begun during a withdraw and charged" hit 147288 times
	cover "conclusive IDLE_EMPTY writes off a lost credit" hit 127638 times
	cover "invented credit dropped as uncharged" hit 329002 times
	cover "frame begun on an old credit after a link loss" hit 2291683 times
	cover "whole frame sent after a link loss" hit 143408 times
	cover "count set to the idle charges" hit 159426 times
	No error found.
	5780145 states, 27813844 rules fired in 88s.
```

```
	* The size of each state is 175 bits (rounded up to 22 bytes).
	cover "three frames ahead of a waiting credit" hit 34109 times
	cover "egress waits with payload counted behind a frame in its pipeline" hit 114925 times
	No error found.
	1288970 states, 2165104 rules fired in 6s.
```

| Run | Before (9b74d71) | After (3f7eafd) |
|---|---|---|
| `make model` runs | 15 | 27 |
| `make model` wall time | 173 s, every core | 424 s, three threads |
| Owed-word count checked by a model | no (packet count) | yes, with charges, true-up, drops, write-offs, link loss, egress reset |
| D10 step | argued | checked at overlay depth 6 divided by 8, argued at full size |
| Worst words ahead of a SOF, overlay depth 6 divided by 8 | not known | 23 against L + allowance = 25 |
| Worst words ahead of a SOF, overlay depth 7 divided by 8 (scratch) | not known | 21 against 24 |

The scratch runs were made from copies of the committed models:

| Copy | Command | Result |
|---|---|---|
| credit of 640382d, `EVENTS` 2 | `sed 's/^  EVENTS       : 1;/  EVENTS       : 2;/'`, rumur `--threads 3` | no error, 23,912,627 states, 409 s, too long for `make model` |
| admission, bound less 2 | `sed 's/words_ahead() <= LIMIT + ALLOWANCE/words_ahead() <= LIMIT + ALLOWANCE - 2/'` | no error, 1,288,970 states |
| admission, bound less 3 | same with 3 | words ahead of a SOF exceed the bound, 146,082 states |
| admission, depth 7 | `LATENCY` 13, `WALK` 10, `WALK_BUSY` 6, `HEADER_MAX` and `CHARGE` 8, `LIMIT` 22 | no error, 235,993 states, 2 s; bound less 3 passes, less 4 fails |

## Checks seen to fail

Every property was seen failing on a planted rule in the same run.

| Variant | Property that failed | Steps |
|---|---|---|
| credit 1, every IDLE_EMPTY conclusive | frame begun on a counted credit dropped as uncharged | 9 |
| credit 2, link loss clears the count | owed count covers the words to send and the idle charges | 11 |
| credit 3, count reset with sent words crossing | same | 13 |
| credit 4, link loss keeps the credits | credit counts agree | 2 |
| credit 5, dispatcher drop spends two credits | credit counts agree | 9 |
| credit 6, write-off keeps the credits | owed count covers the words to send and the idle charges | 9 |
| credit 7, pulses never resume after an event | both liveness properties violated | 43 |
| admission 1, grant ignores Q | words ahead of a SOF exceed L plus the allowance | 10 |
| admission 2, charge at the SOF | same | 10 |
| admission 3, charge from half the largest header | owed count covers the words counted and not sent | 7 |

## Faults on the way

The first credit run stopped on `pulse wire overflows`, because the
driver could put pulses on the pair faster than the sender read them. A
real pair holds a few events in flight, so the driver now sends a pulse
only while the wire keeps room for the withdraws still to come. The
`EVENTS` 2 copy first stopped on the range of its count of frames begun
before a withdraw was read, which was widened. The first planted
liveness rule (a conclusive IDLE_EMPTY after a withdraw leaves the
driver waiting) passed, because the next conclusive IDLE_EMPTY ended the
wait, so it was replaced by variant 7.

An admission model at the overlay figures divided by 4 (T_u 24, Q 14,
L 47) explored 35.9 million states in 45 s on every core and stopped on
the model's payload range. It was not carried further, because the
state count is far past five minutes on three threads.

## Not checked

Label sizes, where 8 credits of 1 word at this scale give too many frames
to explore, and every build at full size, are left to the argument. The
ledger model leaves out all timing, a core reset, one side of the ingress
FIFO reset alone, a frame refused whole by a full ingress FIFO, and more
than one event a run in `make model`. The design gives no counterexample,
so no new top-level case comes from the design itself. The test cases
named for the planted variants in Protocol models are not in the
top-level testbench.
