# Lane unit bench at the two admission checks

The dispatcher now grants a credit while both checks of the specification's
D10 hold, `horizon + P + 1.5 e <= 275` three cycles late and
`T_u + P <= 297` two cycles late. It prices a frame charged from the
length cache at its cached charge from the cycle of the cache's fall,
charges waiting ingress FIFO entries at 9/2 thirds of a word (rounded
up), raises the horizon to T_u - 14 less four cycles of the latest
start's countdown, and cuts a cached frame's start by 20 thirds for each
layer that its cached header cannot hold (Encapsulation engine
specification, Latency and flow control, D9 and D10). The cache's fall no
longer waits for another frame's walk report, and only a frame whose
lookup missed fills its entry.

The lane unit bench still modelled the single check
`max(horizon, T_u) + n x Q + 1.5 e <= 275`, waiting entries at 5 thirds, a
start of T_u - 11 words and the old fall and fill rules, so
`bash tb/unit/lane/run.sh` failed every scenario in both variants:

```
  ERROR at core cycle 74: grant with max(horizon, T_u) + n x Q + 1.5 x e at 1023 thirds, above 825 (horizon 0, n 4, Q 57, e 6)
  ERROR at core cycle 74: frame 0 on head 338 reached the horizon at 142 thirds, 171 modelled (not cached, limit 444)
```

## Model

The bench now checks every grant against both checks. P takes every
credit outstanding and every frame dispatched but not yet in the horizon
at Q, except that a frame charged from the cache counts at 3 x (cached
words + 1) thirds from its fall (the third cycle after its dispatch)
until its charge reaches the horizon. The room check needs both checks to
hold, the first with 3 thirds to spare. An idle engine must hold
`min(8, floor((297 - T_u) / Q) + 1)` credits, counted once the horizon
is within T_u - 22 words, below which the first check cannot bind.

The bench counts the latest start down as the dispatcher does and takes a
frame's raise from it in the fourth cycle after the dispatch, less the
cut of a frame charged from the cache. The frame's ready time on the
horizon's clock is that raise at the cycle in which it reaches the
horizon, so the bound check compares the horizon with the raise exactly
there and with the words behind it afterwards. The charge check at a
lone dispatch uses the same raise as its floor.

A hit needs the cache on from the lookup to the fall, no dispatch in the
two cycles after the frame's own, its EOF not taken by then and no drop
of its own walk reported in the cycle after the dispatch. A walk report
of another frame no longer matters. A frame fills its entry only if its
lookup found none (an invalid entry, or a lookup of the row being
written), it was dispatched with the cache on and it was not charged
from the cache.

These cycles come from the dispatcher, because the specification does
not fix them:

- The start restarts in the cycle after the dispatch and stops a cycle
  after `egress_paused` rises, four cycles before the horizon's own clock.
  The raise takes the start of the fourth cycle after the dispatch, which
  may be a later frame's start.
- The cut applies to that latest start and is floored at zero.
- The cached price holds from the fall for three cycles, the same cycles
  in which an uncached frame is priced at Q.

A flush or core reset in the cycle after a frame's fall now leaves that
frame settled as charged from the cache, as the dispatcher leaves it.
Before this, label seed 3 failed its bound check in the egress reset
scenario for three cycles (`horizon 184 thirds, below the 244 that the
frames dispatched need`), because the model had dropped the fall of a
frame whose raise the dispatcher had cut by 80 thirds.

## Results

Each run is `VARIANT=v SEED=s bash tb/unit/lane/run.sh <build>`, on the
RTL of 2103538. CI runs the overlay variant on seed 1.

| Run | Before | After | Closest to the bound | First check at a grant | Second check at a grant |
|---|---|---|---|---|---|
| label, seed 1 | 0 of 20 | 20 of 20 | 0 thirds | 825 of 825 | 516 of 891 |
| label, seed 2 | not run | 20 of 20 | 0 thirds | 825 of 825 | 516 of 891 |
| label, seed 3 | not run | 20 of 20 | 0 thirds | 825 of 825 | 516 of 891 |
| overlay, seed 1 | 0 of 20 | 20 of 20 | 0 thirds | 825 of 825 | 891 of 891 |
| overlay, seed 2 | not run | 20 of 20 | 0 thirds | 825 of 825 | 888 of 891 |
| overlay, seed 3 | not run | 20 of 20 | 0 thirds | 825 of 825 | 891 of 891 |

## Planted faults

Each fault was planted in a scratch copy of the dispatcher, run through
`DISPATCHER`, on seed 1. None is committed. The table gives the scenarios
failed of 20.

| Fault | Label | Overlay | First check to fail |
|---|---|---|---|
| the dispatcher before the change (38c4f0a's parent) | 20 | 20 | charge (`reached the horizon at 53 thirds, 24 modelled`), room used |
| depth cut without its clamp at MAX_DEPTH | 12 | 8 | bound (`horizon 54 thirds, below the 256`) |
| no depth cut | 15 | 9 | charge (`61 thirds, 12 modelled (cached 3 words)`) |
| start at T_u - 11 | 20 | 20 | charge (`33 thirds, 24 modelled`) |
| start not counted down before the raise | 20 | 19 | charge (`44 thirds, 24 modelled`) |
| waiting entries at 5 thirds | 4 | 5 | room used (`794 of 825 thirds`, e = 146) |
| second check against 275 | 0 | 1 | room used (`T_u + P at 849 of 891`), idle credits (6 of 7) |
| cached price left out in the last of its three cycles | 13 | 17 | grant (`833 of 825 thirds`), in the overlay variant also `T_u + P at 933 thirds, above 891` |
| cached price one word low in the cycle of the fall | 11 | 11 | grant (`828 of 825 thirds`), in the overlay variant also `T_u + P at 894 thirds, above 891` |
| fall skipped for a lone queued frame's report | 2 | 3 | charge (`24 thirds, 15 modelled (cached 4 words)`) |
| a frame whose lookup found its entry fills it | 2 | 0 | charge (`15 thirds, 12 modelled (cached 3 words)`) |
| cached frame priced at Q in the cycle of its fall | 0 | 0 | none |

The planted faults were run with the bench before the flush fix above.
The depth cut without its clamp and the late price were run again after
it, with the same figures. With room for only one frame shown in the
last seven cycles, the bench failed 10 scenarios on its own capacity
check (`more than 1 frames shown in 7 cycles`).

## Not checked

- A cached frame priced at Q one cycle too long passes. It only holds
  grants back for a cycle, and the room check waits 12 cycles before it
  calls room unused, so a price that errs high by a cycle is not seen.
- The room check allows 3 thirds on the first check and none on the
  second, and a grant that either check would allow is not required in
  the cycle it becomes due.
- The dispatcher still fills from a frame whose lookup found its entry
  where the fall was not armed (a dispatch in the next two cycles, or its
  EOF taken by then). The specification says that no such frame fills.
  The bench models the specification, and no run failed on it. How often
  such a frame occurs was not counted.
- The lowering floor, which uses the full latest start, is checked only
  through the bound.
- With the label variant's Q of 8 the second check never binds at the
  limits that the bench uses (516 of 891 thirds at most).
