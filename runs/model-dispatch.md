# Dispatch and merge model runs

The message model of the dispatcher, the two lanes, the order FIFO and the
merger (`model/murphi/dispatch.m`) runs under rumur 2025.02.02, compiled with
`cc -O2 -mcx16`. Sizes are 4 packets, FIFOs of depth 2, two loss or reset
events and a credit limit of 3.

## Fence of the RTL

The first model used a counted fence, with one FLUSH entry and one marker per
lane for every loss and dispatch resuming once FLUSH was written. The RTL does
otherwise. The dispatcher requests a fence only when no FLUSH is waiting in
its order register and no lane owes a marker, and it dispatches nothing until
both markers are written, so a second loss in that window joins the fence.
Each lane keeps one marker flag, writes the marker while the flush is still
asserted and drops it when the crossings are held. While idle the merger looks
at the lane of the order head without taking the entry, and FLUSH at the order
head wins over the tail of an open frame.

The model was rewritten to these rules. It gained the dispatcher's order
register, in which FLUSH replaces a lane entry not yet written, a link-down
state that holds dispatch, and a record of the generation each outstanding
fence retires, so that a fence reached with none outstanding is an error. The
counted fence stays selectable with `COUNTED_FENCE`, and the run script runs
its design and variant 5 with it.

The run was `bash model/murphi/run.sh build/murphi2`, which passed all 15
checks in 173 s. The design's verifier reported:

```
	* The size of each state is 127 bits (rounded up to 16 bytes).
	cover "flush while waiting for A with B queued" hit 836 times
	cover "link loss mid-frame from lane 0 with lane 1 next" hit 5588 times
	cover "egress reset with both lanes walking" hit 1 times
	cover "second loss while lane 1's marker is stalled" hit 4272 times
	cover "loss can meet an order entry not yet written" hit 26250 times
	cover "new frame sent after a flush" hit 62530 times
	No error found.
	818232 states, 2851619 rules fired in 12s.
```

and the script:

```
PASS dispatch-0: 818232 states, 2851619 rules fired in 12s. (12 s wall)
PASS dispatch-counted-0: 1101408 states, 4178210 rules fired in 22s. (22 s wall)
15 passed, 0 failed
```

| Design run | Counted fence, first model | Fence of the RTL |
|---|---|---|
| State size | 115 bits | 127 bits |
| States | 341,011 | 818,232 |
| Rules fired | 1,130,970 | 2,851,619 |
| Verifier time | 5 s | 12 s |
| Whole run script | 74 s | 173 s |

A scratch copy with only the reset start state explored the same 818,232
states and hit every cover, so each historical start state is also reached
from reset.

The design finds no counterexample against the RTL's rules. Four points where
the RTL and the document Data formats and unit interfaces (sections Flush and
resets, and Ingress admission) differ are modelled as the RTL has them and
pass:

- FLUSH overwrites a lane entry still in the order register, although the
  dispatcher's comment says it is queued behind it. The frame that loses its
  entry is discarded in the lane or through the lane's marker.
- A loss that begins while the crossings are held writes no fence.
- The owed-word count is cleared while a flush lasts, so frames sent after
  the flush credit words against new frames. Only credit against packets in
  flight is checked.
- Dispatch also waits for the link and the flush timer.

## New planted variants

Variant 6 lets dispatch resume once FLUSH is written, before both markers:

```
	packet of a flushed generation left behind after its fence
	1 error(s) found.
	83820 states, 248653 rules fired in 1s.
```

```
PASS dispatch-6: counterexample as expected, 13 steps, 83820 states, 248653 rules fired in 1s.
```

The trace starts from reset. The link is lost, FLUSH and lane 0's marker are
written and the merger starts its fence, while lane 1's marker is still owed.
The link comes back and packet 1 is dispatched to lane 0, and its head beat
enters lane 0's output after the merger has taken the marker. A second loss joins the fence, lane 1 writes its
marker and the fence completes with packet 1's head beat still in lane 0 and
its entry still in the order register. Packet 1's tail was discarded, so the
merger would wait for it forever.

| Variant | Expected failure | Steps | States | Result |
|---|---|---|---|---|
| 6 dispatch before both markers | packet of a flushed generation left behind after its fence | 13 | 83,820 | caught |
| 7 joining loss asks for markers again | merger meets FLUSH or a marker with no fence outstanding | 16 | 185,290 | caught |
| 8 loss during a fence writes its own FLUSH | no loss outside flushes and drops | 17 | 281,807 | caught |

In variant 7 the second loss arrives while lane 1's marker is owed, and lane 0
writes a second marker that the merger meets after the fence. In variant 8 the
second FLUSH gets no markers of its own because both lanes still owed theirs,
so the second fence discards the head beat of the next new packet on lane 0.

## Earlier variants under the new model

| Variant | Expected failure | Steps | States | Result |
|---|---|---|---|---|
| 1 merger acts only on FLUSH | egress can drain violated | 14 | 665,616 | caught |
| 2 core reset keeps the merger | merger mid-frame meets the head of another frame | 5 | 1,036 | caught |
| 3 reset keeps FLUSH and markers | merger meets FLUSH or a marker with no fence outstanding | 5 | 800 | caught |
| 4 egress reset keeps the lanes | packet of a flushed generation after its flush | 6 | 2,642 | caught |
| 5 counted fence, loss merged | merger meets FLUSH or a marker with no fence outstanding | 17 | 339,789 | caught |

Variant 3 used to end in a lost packet and now stops earlier, at the stale
FLUSH, because a FLUSH or marker with no fence outstanding is an error. The
variant 1 trace runs through a FLUSH that replaces the unwritten entry of
packet 2.

## Run script failures

The script was seen to fail in three ways, each with exit status 1:

- rumur missing from the path: `FAIL: rumur not found`.
- `MODEL_TIMEOUT=1`: seven runs reported as no result within 1 s.
- A scratch copy whose design skipped the marker wait and whose
  `COUNTED_FENCE` line did not match: the design failed, variants 1, 6 and 7
  were reported as not caught as expected, both counted runs as
  `fence switch not found`, and the script ended with 9 passed, 6 failed.

## Counted fence, first model

The first model, with the counted fence, explored every state from reset and
from the four start states of the historical cases:

```
	* The size of each state is 115 bits (rounded up to 15 bytes).
	cover "flush while waiting for A with B queued" hit 5408 times
	cover "link loss mid-frame from lane 0 with lane 1 next" hit 2180 times
	cover "egress reset with both lanes walking" hit 1 times
	cover "new frame sent after a flush" hit 21288 times
trying to prove remaining liveness constraints...
	No error found.
	341011 states, 1130970 rules fired in 5s.
```

It passed only with three rules that the data formats did not yet state, each
found as a counterexample while the model was written. A crossing reset
returns the merger to idle (variant 2), a crossing reset cancels FLUSH entries
and markers not yet written (variant 3), and a second loss is never merged
into a fence still unwritten (variant 5). Variant 1, a merger that acts only
on FLUSH, failed the drain property after 19 steps from the mid-frame start
state, with the merger waiting for the tail of packet 3 behind a marker.

## Not checked

Word-level credit, HOLD words, error-ended frames, the synchronizer delays of
the crossings, the 8-cycle flush timer and more than two events are outside
the model. The word-level ledger has its own model since (run record Credit
ledger and admission models). None of the test cases named in the counterexample table is in the
top-level testbench under that name yet.
