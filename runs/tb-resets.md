# Top-level scenarios for resets that meet traffic

Five scenarios were added to the top-level testbench for resets that land
on frames in flight. Each runs a series of trials. A trial starts from an
idle engine, sends one to three frames back to back, lands a host write
of `CONTROL` at a set time against a chosen frame's SOF at the ingress
pins, and is judged once the engine is idle again. The judgement follows
the specification (Errors and drops, Reset of one domain alone, D9, D10
and its paragraph Egress reset) and the data formats document (Flush and
resets):

* every frame leaves egress whole, or is counted once under `DROP_FLUSH`
  and no other `DROP_COUNT` moves;
* no frame leaves more than once, and every egress frame is one of the
  trial's frames;
* no frame leaves egress 2 µs or more after its ingress SOF, less the
  time `eg_fc` was high (frames ended with ABORT included);
* after a core reset no frame begun before its end leaves egress;
* the sender, the credit driver and the dispatcher all count exactly
  min(8, floor(L / Q)) credits (3 in the overlay variant at depth 6, 8 in
  the label variant), and the owed count is Q per credit;
* `EVENTS` bit 3 is set exactly when a drop was counted.

| Scenario | Trials | Reset and placement |
|---|---|---|
| `reset_core_sweep` | 17, one frame (S = 64 to 200, chains of one to six layers) | core reset, the write's last edge from 250 ns after the SOF to 150 ns before it in 25 ns steps, held 2.3 µs |
| `reset_core_third` | 7, three frames of S = 64 | core reset, last edge 0 to 150 ns before the third SOF in 25 ns steps |
| `reset_core_idle` | 8, one frame that leaves before the reset | core reset of an idle engine with fewer than 256 egress words sent since power-up |
| `reset_core_stalled` | 6 pairs, one frame of S = 100 at the largest header | `eg_fc` raised 4 to 9 egress words before the EOF would reach the pins, core reset 300 ns later for 2 µs, `eg_fc` low 3 µs after the release; then a core reset with nothing in flight, `DROP_COUNT7` read 2 and 5 µs after its release |
| `reset_egress_paused` | 7, three frames of S = 64 | egress reset; the third frame begins 18 to 24 words after `ing_fc` rose for the withdraw and is held with HOLD right after its SOF until the sender restarts |

These scenarios end with their own link checks (egress grammar, `ing_fc`
runs, egress stop distance) instead of the shared final checks, because
those excuse any frame lost before the ingress FIFO as lost on the link,
which would hide a frame that the receiver refuses whole.

## Runs at b88b76f

RTL of b88b76f, testbench at the commit of this record for seed 1 and at
38de75f for seeds 2 and 3 (the commits between change how two figures
are taken, one pre-reset check and the range of the sweep), Verilator 5,
`MAX_DEPTH` 6, for example
`bash tb/top/run.sh --variant overlay --scenario reset_core_sweep --build build/tb/overlay`.
A run takes under a minute including the build.

| Scenario | Overlay, seed 1 | Label, seed 1 | Seeds 2 and 3 |
|---|---|---|---|
| `reset_core_sweep` | fail, 16 checks | fail, 16 | fail in both variants |
| `reset_core_third` | fail, 20 | fail, 18 | fail in both variants |
| `reset_core_idle` | fail, 6 | **pass** | overlay fails, label passes |
| `reset_core_stalled` | fail, 27 | fail, 24 | fail in both variants |
| `reset_egress_paused` | fail, 7 | fail, 7 | fail in both variants |

Overlay `reset_core_sweep` (113 passed, 16 failed). In trial 16 the
withdraw stopped the sender before the SOF, and the frame went whole
after the reset on a new credit.

| Trial | SOF after last edge | Reset start after SOF | Frame | `DROP_COUNT6`, `DROP_COUNT7` | Sender's credits |
|---|---|---|---|---|---|
| 0 to 11 | -250.8 to 24.8 ns | 368.8 to 74.8 ns | lost | +0, +1 | 3 |
| 12 | 49.5 ns | 51.1 ns | three 56-byte frames with ABORT, 2,767 to 2,881 ns after the SOF | +2, +1 | 5 |
| 13 | 77.8 ns | 28.2 ns | three cut copies with ABORT, 2,795 to 2,969 ns after the SOF | +2, +1 | 5 |
| 14, 15 | 103.1, 126.3 ns | -2.5, -39.9 ns | lost | +0, +0 | 4 |
| 16 | 2,714.9 ns | -2,616.1 ns | whole, 589.5 ns | +0, +0 | 3 |

Trials 12 and 13 are the held receiver entry written three times: three
frames opened for one, `DROP_COUNT6` +2, sent after the reset on credits
granted after it, and two credits too many at the sender. Trials 14 and
15 lose the frame uncounted with `EVENTS` bit 3 clear, the receiver
having refused it whole at the held FIFO. The fourth credit there
(dispatcher 4 outstanding, owed count 228 against L = 182) is the
sent-words jump credited after the reset, with 63 words sent since
power-up. The label variant (113 passed, 16 failed) fails in the same
trials, with 10 credits at the sender after trials 12 and 13. In its
trial 0 the frame had begun on egress and was ended with ABORT and
counted, but its egress SOF came 51 ns after the core reset rose, while
the specification says that the egress link sends no data while the
core is in reset. No check here judges that, and it was not traced.

`reset_core_third`, overlay: trials 3 and 4 (third SOF 74.2 and 102.0 ns
after the last edge) lose all three frames and count two, the case of
three frames lost and two counted. Trials 1, 2 and 5 send three ABORT
frames 2.80 to 3.11 µs after the SOF.

`reset_core_idle`, overlay: 6 of 8 resets (65 to 168 words sent) leave
4 credits outstanding and the owed count at 228. In the label variant the
same jump is masked, because the credits stop at C_max = 8 and the owed
count is trued up to 8 Q once the engine is found empty, so no idle
figure shows it and the scenario passes there. A watch of the owed
count in every steady core cycle after the reset found no difference
from Q per credit in either variant, so it was not kept.

`reset_core_stalled`: the first frame ends good and `DROP_COUNT7` steps
by one for it (both variants). After the second reset with nothing in
flight `DROP_COUNT7` climbs by 171 within 2 µs of the release and by 441
within 5 µs (overlay trial 1), with `EVENTS` bit 3 set, and the later
trials inherit the climbing count. In the label variant the owed count
stays at 54 against 64 once the engine is idle.

`reset_egress_paused`: in every trial the third frame's SOF came 575.6 to
619.5 ns after the write's last edge, 18 to 24 words after `ing_fc` rose
448.9 to 459.5 ns after the edge, and the frame was sent whole 2,141 to
2,292 ns (overlay) and 2,108 to 2,272 ns (label) after its SOF. The first two
frames were dropped and counted (`DROP_COUNT7` +2).

## Checks seen to fail on a bad input

Every trial check above failed on b88b76f. The checks that the RTL did
not trip were each run once against a planted testbench fault (not
committed):

| Check | Plant | Result |
|---|---|---|
| idle credits before the first trial | sender invents one credit at the start | FAIL, sender holds 4 |
| a core reset met an egress word count from 1 to 255 | no frame released before the resets | FAIL, 0 of 9 resets |
| every trial run | trial count raised by one | FAIL, 8 of 9 |
| frame left before the reset, trial drained | `eg_fc` held high from trial 0 | FAIL in trial 0 and after |
| third frame begun in the stop distance | third frame never released | FAIL in all 7 trials |

The plant for the pre-reset check first passed it, because `drain`
returns once the sender has finished even while `eg_fc` holds the frame
in the engine. The check now also needs the frame at the egress pins.

## Open

* The scenarios have not been run against mended RTL, so a check that a
  correct mend trips for a reason outside the rules is still possible. A
  frame begun on an old credit that arrives after a reset and is dropped
  as uncharged would count in `UNCHARGED_FRAMES`, and the trials would
  report it as lost and not counted under `DROP_FLUSH`. With resets held
  2 µs or more no such frame occurred.
* The sent-words jump is not visible at idle in the label variant.
* `reset_core_stalled` runs its six eg_fc offsets one after another, so
  on this RTL the counts of the later trials carry the earlier trials'
  climb.
* An egress SOF 51 ns after a core reset began (label sweep, trial 0)
  is not judged by any check.
* Only `MAX_DEPTH` 6 was run. `JOBS=3 bash tb/top/run_all.sh` (seed 1)
  was run once at 0f71bf4, before the sweep's range moved: 50 of the 51
  existing runs pass (overlay `burst` fails on capacity, README known
  issue 2) and the ten new runs fail as above. `make scenarios` (seeds 1
  to 3 of every scenario) was not run.
