# Walk slot reuse, walk wait and packet gap checks

These checks cover the slot reuse and the walk wait figure of the
specification's D5, and the no-gap rule of D3. The RTL under test is that
of 663d47c. The slot reuse and walk wait checks are in the chain unit
bench, which you now run with `tb/unit/chain/run.sh [build folder] [seed]`
at `MAX_DEPTH` 6 and 7 (`DEPTHS` picks one). The gap check is in the walk
rate bench, `tb/unit/walk/run.sh [build folder]`.

## Slot reuse

The bench's assembler model holds a slot from a walk's first entry until
after its done, so no walk ever found its slot free in its closing loop
cycle and the reuse was never exercised. The slot reuse scenario offers
full-depth chains, a looping row (dropped under the depth cause), a chain
of `MAX_DEPTH` - 1 entries and a chain of two entries dropped on a bad
pointer, 80 descriptors back to back to each lane. In the first round
every `slot_free` is high. In the second round, `slot_free` of the slot
is pulled low in the closing loop cycle of about half of the full-depth
walks. That cycle is predicted from the walk's head entry.

Each walk's head read and end decision are derived from its done (4
cycles after the decision, 4 cycles an entry before it). The bench checks
that every head entry leaves 7 cycles after that head read, so an error in
either figure is reported.

| Check | Rule |
|---|---|
| start | A walk starts only in a cycle where its slot shows `slot_free` and after its descriptor was taken. |
| spacing | A walk's head read comes no sooner than the end decision of the last walk of its slot after `MAX_DEPTH` entries, and no sooner than the next loop cycle after fewer. |
| exact spacing | In the slot reuse scenario, the head read falls in the first loop cycle that allows it, with its slot free and its descriptor taken. After a full-depth walk on a free slot, with the next descriptor waiting, that is 4 x `MAX_DEPTH` cycles after that walk's head read. |
| aims | Each round checks at least 150 starts and at least 20 reused slots in each lane. The second round also needs at least 10 held closing cycles in each lane. |

The existing check of every done's descriptor, cause and depth covers the
closing walk's descriptor. The direct forms of the engine's start and of
the table's read enables did not allow a start while the slot's walk was
still live, so they failed on the first reuse (183 start and 174 read
enable failures). Both now allow it. The start must be in the loop cycle
that checks the last entry of a walk of `MAX_DEPTH` entries, and the read
row is then the new head.

## Walk wait

The bench rebuilds each engine's state in every cycle from the
descriptors taken, the entries and the dones, and never reads an engine
register. The state covers the descriptor waiting, the walk in each slot,
the reads issued so far and the slot that a new descriptor would take. It
applies D5 to the state and compares the result with `walk_wait` in the
cycle after. A slot whose next header buffer is held counts 7 even while
it walks. A walk ended by a lost data word has already issued its next
read when its pointer word was sound, and the model counts that read from
the table contents. Cycles whose walks are cut by a flush cannot be
judged. The bench fails if 1,000 or more such cycles are left, if any
other cycle is never judged, or if fewer than 100,000 cycles are judged.

## Packet gap

No unit bench holds a header assembler and an insertion shifter together.
The lane bench's walk stand-in offers a packet's first header beat two
cycles after its info at the earliest, so it has a gap of its own and the
check would judge no boundary there. The walk rate bench holds the real
chain core and assemblers, so a real shifter now sits behind each
assembler when the bench runs with `+shift`. The shifter's output is
always ready and the bench queues every packet's payload ahead. The
chains have random depths and S lies in 64 to 700 bytes.

A boundary is judged where the next packet's info and its first header
beat were both ready by the cycle in which the shifter sent the last beat
ahead. No header beat shows on the assembler's ports before its info is
taken, so the bench reads that readiness from the assembler's datapath.

| Check | Rule |
|---|---|
| beats | Every packet leaves in ceil((H + S - 4) / 16) beats carrying H + S - 4 bytes, with H from its info. |
| no gap | A judged packet's first beat follows the last beat ahead in the next cycle. |
| aim | At least half of each lane's boundaries are judged. |

## Planted faults

Each fault was planted in a scratch copy of the RTL and run through
`CHAIN_RTL` (chain bench, `MAX_DEPTH` 6, seed 1) or `WALK_RTL` (walk
bench, all four builds).

| Fault | Caught by |
|---|---|
| Slot reuse removed (restart condition false) | exact spacing (131), start direct form (131), reuse aim (4) |
| Closing descriptor loaded from the waiting descriptor at every close | done descriptor (1,191) in five scenarios |
| Closing descriptor taken from the new walk only when the slot is reused | done descriptor (183), slot reuse scenario only |
| A walk of `MAX_DEPTH` - 1 entries also gives up its closing cycle | spacing (2), start direct form (9), done descriptor (4) and 48 others |
| `walk_wait` one high for a walking slot | walk wait model (7,451 cycles) |
| `walk_wait` ignores the waiting descriptor | walk wait model (6,444 cycles) |
| Start without `slot_free` | start (1,508), start direct form (1,518), exact spacing (68) |
| `done_depth` one high at depth 3 | head entry timing (114), start after take (40), start (75), walk wait model (203 cycles), cause and depth checks |
| No done | unjudged aims (1,807,222 cut at flushes, 2,174,865 never judged) and 5,053 others |
| Shifter takes the next info only from IDLE | no gap (1,192 of 1,192 boundaries) |
| Assembler sends the first header beat a cycle after the info | no gap (1,192 of 1,192 boundaries) |

The Python checks of the gap run were also fed altered copies of a
passing log. A removed beat failed the beats check, a packet with two
starts failed the beats and no-gap checks, one idle cycle inserted failed
the no-gap check, and headers never ready failed the aim.

## Results

| Run | Result |
|---|---|
| chain, `MAX_DEPTH` 6, seeds 1, 2, 3 | 39,629, 40,095 and 38,858 passed, 0 failed |
| chain, `MAX_DEPTH` 7, seeds 1, 2, 3 | 44,485, 42,182 and 40,945 passed, 0 failed |
| walk rate, both variants at depths 6 and 7 | 27,626 passed, 0 failed |

At `MAX_DEPTH` 6 and seed 1 the walk wait was judged in 272,043 cycles.
191 cycles around flushes were left unjudged, and none differed from the
model. In the first round 64 and 62 slots were reused in the two lanes,
and in the second round 36 and 32 closing cycles were held. The rate table
of the walk rate bench is unchanged. The gap run judged 1,190 of 1,192
boundaries with no idle cycle. The other two (overlay, `MAX_DEPTH` 7, lane
0) had their first header beat ready only after the info was taken, and
they left 2 and 1 idle cycles.

```
overlay-7 gap: lane 0 147 packet gaps judged, 2 packets with their info or header late (3 idle cycles)
chain_tb: walk_wait judged in 272043 cycles, 191 left unjudged at flushes, 0 differ from the model
```

## Differences from the specification

Two cases of the RTL are not described by D5, and the model follows the
RTL in both. A walk whose head pointer is invalid reads nothing, yet it
holds its slot for two loop cycles, where d + 1 gives one. A walk ended by
a lost data word has already issued one more table read, which is then
thrown away, and `walk_wait` counts that read for two cycles. D5 also does
not say which figure a walking slot with its next header buffer held
shows. The RTL shows 7.

## Not checked

The lane split by walk wait is not checked here. The lane bench ties
`walk_wait` to zero in both lanes, so its split goes by payload backlog
alone. The gap check does not judge boundaries behind a dropped packet,
because no walk of its run is dropped. The lane bench was not changed and
was not run.
