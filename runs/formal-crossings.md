# Clock-crossing proofs

The clock-crossing modules of `rtl/lib` are proved with SymbiYosys on small
property harnesses in `formal/harness`. Each harness reads the library
modules from `rtl/lib` unchanged and drives them from two unrelated clocks
whose edges the solver places (`multiclock on`). You run every proof, its
cover run and the planted faults with

```
make formal                 # or: python3 formal/run.py --build build/formal --jobs 4
```

The script prints one line per run and a summary, and it exits non-zero on
any failed or undecided proof, unreached cover or uncaught fault. Tools:
Yosys 0.69+post with `read_slang`, SymbiYosys 0.68, `abc pdr` for the
proofs and Yices 2.7.0 for the cover runs. Every figure below comes from
`rtl/lib` at commit 21f7795 and the harnesses at commit f615216. The
engines take no seed.

## Model

Each clock is a free input of the global clock. A rising edge may fall on
any global step from the third on, and a clock stays high for two steps, so a
period spans three steps or more. Domain resets are free inputs, asserted at
configuration, that pass through `reset_sync` as in the shell, so they are
asserted asynchronously and released on an own edge. No rule limits when a
reset is asserted again.

`formal/metastable.py` walks the flattened netlist and lists every flop whose
data input is reached from a flop on the other clock. `formal/metastable.v`
then lets each bit of such a flop take its input either one global step
before the edge or three steps before it. A change that lands inside that
window therefore resolves old or new on its own, bit by bit, and one
synchronizer can resolve a cycle later than its neighbour. The window is
shorter than any clock period, so a gray pointer never changes twice inside
it. The list found is checked against the design in every run:

| Harness | First flops made metastable |
|---|---|
| FIFO, direct read | `rd_data`, `read_gray_meta`, `write_gray_meta`, and `req_sync`, `ack_sync` and `pending_sync` of both sides (9) |
| FIFO, read stage | as above with `g_stage.memory_data` in place of `rd_data` (9) |
| Toggle | `toggle_sync`, and `req_sync`, `ack_sync` and `pending_sync` of both sides (7) |
| Gray count | `gray_meta`, `req_sync` and `ack_sync` of both sides, `pending_sync` of the destination (6) |
| Reset handshake | `req_sync`, `ack_sync` and `pending_sync` of both sides, both `sync_bit` status flops (8) |

The source side of `count_sync` leaves its hold unused, so synthesis and the
model both drop its `pending_sync`. The harnesses use the smallest sizes at
which requests collide: a FIFO of depth 4 with 2-bit data in both read
modes, a 3-bit count, and one crossing pair.

## Properties

Every FIFO property is stated at the ports. The harness counts the words the
reader may still take. A reset of either side turns the words then in the
FIFO into doomed words, which the reader may take only until its hold rises,
its own reset is asserted, it or the writer is cleared, or three of its
edges have passed. A write is clean once the writer's pointers have been
cleared for the last reset. For the writer's own reset any later clear
counts. For a reader reset only a clear made after the reader's handshake is
no longer pending counts, because a clear left over from the previous
handshake can still arrive in the first edges after a new reset. One clean
word, chosen by the solver, is followed to the read port.

| Harness | Property |
|---|---|
| FIFO | no read when no word may be taken (nothing read before it is written, nothing duplicated, nothing from before a reset after it) |
| FIFO | the followed word is read with its own data when every word ahead of it has gone (no loss or reordering) |
| FIFO | no clean write while doomed words can still be read, and never more than 4 words |
| FIFO | a clean word at the head is shown within 3 released read edges (5 with the read stage) |
| FIFO | `wr_ready` low and `rd_valid` low while the own side is in reset or held, and from the third own edge of the other side's pending reset |
| FIFO | the outputs of a side change only on its own edge unless its own reset is asserted |
| Toggle | no pulse delivered that is not owed, doomed pulses only within 4 destination edges of the reset, and a clean pulse delivered within 4 released destination edges |
| Gray count | each value lies between the last value shown and the source's registered count, and equals the source count 4 destination edges after the source registered it |
| Reset | a side is cleared only while the other side is held |
| Reset | nothing in a running side changes between its own edges, including the `sync_bit` reporting the other side's reset |
| Reset | the hold of a running side rises on its second own edge after the other side's request or pending flag at the earliest |
| Reset | the running side is held within 3 own edges of the other side's reset, and stays held while that side's handshake is pending |
| Reset | the `sync_bit` reports the other side's reset within 3 own edges |

Pulses are spaced by 3 destination edges, and the count may not lap the
destination. These are the only environment rules.

## How the FIFO proofs decide

The FIFO proofs were undecided with `abc pdr` because ABC proved each of
their properties on its own and had to rediscover the pointer relations for
every one. Three changes make them close.

1. The reset harness proves a set of handshake invariants
   (`formal/harness/handshake_invariants.sv`). Each request travels to the
   other side and back as one wave through the five flops of its path, the
   tail and request flags agree with that wave, and each hold register
   equals the OR of the flops it stands for. The FIFO harness assumes them,
   since its two `crossing_reset` halves are the same modules driven the
   same way.
2. Each read mode is proved in two parts. The lemma part (`LEMMAS` set)
   proves the pointer invariants alone: gray and binary pointers agree, the
   copies of each pointer on the other side lie between the reader and the
   writer in order, a side is released only once it has been cleared, and
   the read registers hold the memory word at the head. The property part
   assumes those lemmas and proves the port properties together with the
   invariants that tie the harness counts to the pointers (words owed,
   words seen, the position and data of the followed word).
3. `formal/fifo.sby` runs `abc orpos; pdr`, so each part is one output, the
   AND of all its assertions, and the invariants serve as each other's
   induction hypothesis.

The invariants were found by k-induction runs (`smtbmc yices`, depth 8),
each of whose counterexamples showed an unreachable start state that a new
invariant then excluded. Those runs are not part of `make formal`.

## Results

`python3 formal/run.py --build build/formal --jobs 4` on a machine shared
with other runs, 581 s in total with the planted faults.

| Run | Engine | Method | Result | Time |
|---|---|---|---|---|
| reset, prove | abc pdr | properties and handshake invariants | proved | 9 s |
| reset, cover | smtbmc yices, 40 steps | | 3 of 3 reached | 2 s |
| pulse, prove | abc pdr | | proved | 65 s |
| pulse, cover | smtbmc yices, 40 steps | | 3 of 3 reached | 3 s |
| count, prove | abc pdr | | proved | 65 s |
| count, cover | smtbmc yices, 40 steps | | 3 of 3 reached | 4 s |
| fifo_direct_lemmas, prove | abc orpos; pdr | pointer lemmas, handshake invariants assumed | proved | 74 s |
| fifo_direct, prove | abc orpos; pdr | properties, lemmas and handshake invariants assumed | proved | 119 s |
| fifo_stage_lemmas, prove | abc orpos; pdr | pointer and read stage lemmas | proved | 93 s |
| fifo_stage, prove | abc orpos; pdr | properties, lemmas and handshake invariants assumed | proved | 267 s |
| each FIFO part, cover | smtbmc yices, 40 steps | | 3 of 3 reached | 5 to 6 s |

Every proof closes without a bound. Before, each FIFO proof was cut off
undecided, on the FIFO of commit 88c4dad:

| FIFO proof | Before (harness cb5eccb) | Now (harness f615216) |
|---|---|---|
| direct read | undecided at 3,600 s, 5 of 9 properties proved | lemmas 74 s and properties 119 s, proved |
| read stage | undecided at 3,600 s, 5 of 9 properties proved | lemmas 93 s and properties 267 s, proved |

```
formal: proof    fifo_direct              prove  proved                             118.8 s
formal: proof    fifo_stage               prove  proved                             267.0 s
formal: 38 runs, 0 problems
```

## Reset asserted again in the tail of a handshake

Before commit 21f7795 a domain reset asserted again in the tail of its
previous handshake was served late. The side had dropped its request and
could not raise it again until it saw the other side's acknowledge fall, so
the other side saw the request low, was released and ran for three or more
of its edges while this side was in reset. In a FIFO the writer could then
write a word after both resets had ended and lose it to the late request.
Every proof assumed a rule (`REARM`) that kept resets out of the tail.

Each side now passes its `pending` flag to the other side, which takes it
through one flop into its hold register, the second synchronizer stage. A
reset holds the other side within 3 of its edges even when the request
waits for the tail, and the hold stays until the pending handshake is done.
The request protocol and every other case at the ports are unchanged, and
so are the cycle counts of the specification's crossings section. The
instances in `host_bridge.sv` and `counter_shell.sv` connect the new port,
and `flow/crossings.py` accepts `pending_sync` as a crossing-reset flop.

The lib unit testbench gained the scenario "reset asserted again in the
tail of its handshake". It asserts a side's reset again within about one
cycle after `tail` of that side rises, 16 times in each FIFO bench, and
fails when a hold rises more than 3 own cycles after the last reset began.

| Check | Old handshake (9b74d71) | Fixed (21f7795) |
|---|---|---|
| reset prove without `REARM` | fails in 7 s at the hold bound (harness cb5eccb) | proved in 9 s |
| `bash tb/unit/lib/run.sh` | 60 passed, 5 failed (every FIFO bench fails the new scenario, for example `writer held again 5 cycles after the last reset began`) | 65 passed, 0 failed |

Top-level scenarios at 21f7795, seed 1, one run each:

| Scenario | label | overlay |
|---|---|---|
| ci | 30 passed, 0 failed | 30 passed, 0 failed |
| reset_core | 30 passed, 0 failed | 30 passed, 0 failed |
| reset_egress | 29 passed, 0 failed | 29 passed, 0 failed |
| reset_ingress | 27 passed, 0 failed | 27 passed, 0 failed |
| reset_sram | 28 passed, 0 failed | 28 passed, 0 failed |
| reset_egress_loaded | 25 passed, 0 failed | 25 passed, 0 failed |

## Planted faults

Each fault is planted by `run.py` in a copy of `rtl/lib` under the build
folder, never in the committed RTL, and every proof that uses the changed
file is run on the copy. A fault counts as caught when any of its runs fails.
A FIFO property part assumes its lemmas and the handshake invariants, so on a
copy where those fail it proves nothing, and the lemma part or the reset
proof is the run that catches the fault.

| Fault | Change | Caught by | Not caught by | Failing property |
|---|---|---|---|---|
| F1 FIFO write pointer cleared by its own reset | `wr_clear \|\| wr_rst` clears `write_bin` | fifo_direct_lemmas 5 s, fifo_direct 7 s, fifo_stage_lemmas 7 s, fifo_stage 8 s | | pointer copies out of order (lemmas), more words seen than owed (properties) |
| F2 FIFO pointer synchronizers never cleared | both `*_gray_meta` resets removed | fifo_direct_lemmas 4 s, fifo_stage_lemmas 4 s | fifo_direct 105 s, fifo_stage 243 s | writer's pointer copies out of order |
| F3 Pulse toggle cleared by its own reset | `src_clear \|\| src_rst` clears `toggle` | pulse 10 s | | pulse delivered that is not owed |
| F4 Counter gray code not frozen in reset | `count_gray` loads on every source edge | count 15 s | | count outside its interval |
| F5 Crossing cleared without the acknowledge | `clear = ack \|\| req` | all seven runs, 2 to 34 s | | `clear` without the other side held (reset, FIFO lemmas), and the port properties |
| F6 Running side not held by the other side's pending reset | `pending_sync` left out of the hold | reset 2 s, count 5 s | the four FIFO parts, 62 to 251 s, pulse 37 s | hold and pending bounds and handshake invariants (reset), count not equal to the source (count) |
| F8 Request raised only while the other side requests | `req_sync[0]` added to the raise of `req` | reset 0.7 s | | handshake invariants (an edge has seen the pending flag outside the tail, and neither the request nor the tail is up) |

F8 was added with the request raised on the own clock (run record
Asynchronous sets and resets driven by gates), where the other faults'
runs are also listed again. F6 is the handshake before the fix, less its
deferred request. In simulation
the FIFO faults were missed before because both synchronizers of a crossing
resolve in the same cycle there. At commit 6947f7e F3 and F5 were also
caught with the metastability rewrite switched off, which was not run again.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| Every proof | the six planted faults | each caught, table above |
| FIFO pending bound | `PENDING_EDGES` set to 2 | fifo_direct fails in 4 s, a word taken on the third writer edge of a pending reader reset |
| Handshake invariants | F6 | reset fails at the hold invariant |
| New lib scenario | the old handshake of 9b74d71 | 5 of 65 fail, table above |
| Old write rule without `REARM` | a reader reset absorbed into its running handshake | fifo_direct bounded run fails at step 39 on a word the old rule called dead, which the reader then read, so the rule now follows the writer's clear |
| Shared sby status database | reset prove and cover run side by side on F6 | `sqlite3.OperationalError: no such table`, `UNDECIDED`, so each task now gets its own folder |
| Undecided proof, model build, crossing finder, cover run | as recorded at commit 6947f7e | `UNDECIDED` and exit 1, not run again |

## Not checked

- The FIFO property parts depend on the lemma parts and on the reset proof,
  and are only as good as those are on the same RTL.
- A write counts as clean through the internal clear and pending signals.
  Words taken on the first three writer edges of a pending reader reset may
  be lost, and the FIFO proof bounds only that count, not which of them.
- F6 is caught by the reset and count proofs only. The toggle and FIFO
  harnesses judge pulses and words under a pending reset as lost, and their
  proofs assume the handshake invariants that F6 breaks.
- The toggle proof assumes pulses spaced by 3 destination edges. The count
  proof assumes that the source never laps the destination, and it does not
  judge the first five destination edges after a hold.
- The toggle and count harnesses read the `held` outputs and the toggle
  harness also `src_clear` and `dst_pending` inside `pulse_sync`, since the
  module has no port that says when a pulse is taken.
- Routing delay beyond the metastability window is not modelled.
- Release of the handshake after both resets end is covered by the cover
  runs, not proved as a bound.
- Only the smallest sizes were run: depth 4, 2-bit data, 3-bit count.
