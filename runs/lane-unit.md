# Lane path unit runs

The lane testbench drives the dispatcher, two insertion shifters and the merger through the crossing library's FIFOs, with a stand-in for each lane's prefetch engine and assembler. You run it with `tb/unit/lane/run.sh [build folder]`, and `SEED` and `VARIANT` select the random seed and the variant. `DISPATCHER` names another copy of the dispatcher, which is how a planted fault is run. The bench checks every egress byte against the frame it came from, the dispatch order, the counter updates and drop events, and the admission horizon, the credit grants and the header limit recalls on every core cycle. A run ends with `N passed, M failed` and a non-zero exit status on any failure or time-out.

Every frame names a chain head, and the bench keeps a table from head to header length. The walk stand-in reads the table when a walk completes, which can be long before the shifter reports it, so every frame on a head walks the header that the table holds at that moment. Heads 0 to H_max give their own number as header length and carry the frames of the older scenarios, with the same spread of headers, walk drops and over-limit headers as before. The table changes only through the write gate, which the bench drives as the host bridge and write sequencer do. The request is held until `table_open` and the sequencer take it, the entry changes 2 to 12 cycles later (40 to 80 in the long writes), and `table_written` pulses 1 to 4 cycles (up to 151) after the change. A core reset cuts a write that is not done, and the request is then high again in the first cycle after the reset.

## Scenarios

| Scenario | What it drives |
|---|---|
| random traffic | 600 frames, S from 64 to 9,216, H up to the variant's largest, 20 % egress stalls, CRC, short, walk-drop and length-drop frames, ingress flow control honoured |
| small frames at full rate | 400 frames of S = 64, no stalls, the first 100 must enter within 720 core cycles (12.5 Mpps) |
| link loss with egress stopped | egress held, both lane payload FIFOs loaded, link lost, egress released, then 100 new frames |
| link loss with A on egress and B queued | A (S = 6,000) on egress, B (S = 100) in the other lane, link lost. A must end with ABORT, B must be skipped and the first new frame delivered |
| egress reset with walks in flight | egress reset for 20 egress cycles while both stand-ins hold walks, then 100 new frames |
| repeated link loss with egress stopped | three link losses while the first flush marker waits behind a full lane output FIFO |
| core reset in mid-traffic | core reset for 10 cycles during traffic, then 100 new frames |
| frames marked by the receiver | 40 frames, every fourth marked with a flush cause on its first entry, each must be dropped whole and counted |
| core reset with a frame's end waiting at egress | egress stopped with a frame's last words taken, two core resets, the frame must still end good |
| header limit | a lower limit with some walks over it, a core reset, raises and lowerings with the link down, then H_max again |
| header limit switched as frames arrive | 160 single frames, the limit switched between low and H_max before each |
| header limit changed under sustained traffic | 4,000 frames of S = 64 at full rate, the limit lowered and raised again while they arrive |
| egress paused under traffic | 300 frames with up to 40 egress pauses of 20 to 300 cycles |
| ingress backlog behind a stalled egress | 40 long frames with egress stalled, so that at least 200 entries wait in the ingress FIFO |
| raise behind a long frame | a raise written while a 9,216-byte frame arrives, so the recall must repeat |
| lowering while a raise waits | a raise waits behind a long frame and a value below the limit in effect replaces it |
| table writes under 64-byte traffic | 4,000 frames of S = 64 at full rate on 8 heads, writes that lengthen and shorten their chains within the limit (overlay 228, label 50), every third write asked for about 1,012 to 1,024 cycles after the last one finished and slow to finish |
| traffic over many heads | 3,000 frames of S = 64 on 512 heads with a write every 1,500 to 3,000 cycles, then 400 frames of 64 to 1,600 bytes |
| core reset while a table write waits or is in flight | a write waiting behind frames charged from the cache with egress stopped, then one taken before and one after its entry changes, each cut by a core reset |
| walks reported after a write and its sweep | egress stopped while 24 heads walk, every head written, egress held through the sweep, then 4 more frames on each head whose walk read the old entry |

## Horizon checks

The checks follow Latency and flow control, D9 to D11, at the dispatcher's register timing. A change reaches the horizon eight core cycles after it happens, so the bench compares the horizon with what the ports showed seven cycles earlier, or eight for a walk report, which is an input. The bench keeps its own clock of the horizon, which advances 5 thirds a core cycle and stands still from five cycles after `egress_paused` rises.

| Check | Rule |
|---|---|
| bound | The horizon is at least the largest term ready_Y + 3 x (words of Y and of every later frame not yet sent) - now, over the frames dispatched. A frame is ready T_u - 11 words after its dispatch. Walk-dropped frames are left out, and the model starts again at each flush, reset and egress hold. |
| step | With no port change within two cycles of the lag, the horizon falls by exactly 5 thirds a cycle, or stands still while egress is paused, and stops at zero. |
| pause | The horizon never falls while egress stays paused, except at a walk correction or a frame end. |
| run-out | With the engine drained, the horizon reaches zero within its value / 5 + 8 cycles. |
| grant | A grant needs max(horizon, T_u) + n x Q + 1.5 x e <= 275 words, with the horizon of one cycle before and n, Q and e of three cycles before. n counts the credits outstanding and every frame dispatched whose charge has not yet reached the horizon. An entry leaves e 12 cycles after its read. Grants are at least 5 cycles apart, never while 8 credits are out and never while a new limit waits. |
| room used | No 12 cycles pass without a grant while the check holds with 3 thirds to spare. |
| idle credits | An idle engine holds min(8, floor((275 - T_u) / Q) + 1) credits. |
| limit | A written value at or below the limit in effect is in effect 5 cycles after the write. A raise with credits out starts a recall within 7 cycles, and one with none out is in effect at once. A recall lasts 16 cycles and repeats exactly 255 cycles after the last one began while the raise waits with credits out. A raise is in effect only with no credit outstanding, and no recall starts without a raise waiting. |

The start of T_u - 11 words follows D7, where the receiver and the ingress FIFO crossing take 73.3 ns (11 word times) from the pins. The specification's D9 still gives T_u - 8. With the bench at T_u - 8 and the dispatcher's sign mended (below), label seed 6 failed in the egress pause scenario, 6 thirds under the bound while egress was paused across a dispatch, and seeds 1 to 5 and 7 passed. Label seed 2 came to 0 thirds above it. While egress runs the RTL meets T_u - 8, because its start reaches the horizon eight cycles after the dispatch without having fallen.

## Header length cache and table writes

The bench keeps its own copy of the cache at the dispatcher's register timing. A frame's entry is read in the cycle of its dispatch (d), one cycle before its descriptor shows, and a hit lowers the charge to ceil(H_c / 8) + 1 in cycle d + 3. The bench takes a hit only where all of the following hold:

- the cached words are below those of the limit priced at d, which is the written limit from 5 cycles after it shows on the port,
- the cache is on from d to d + 3 and no entry of the same row is filled in d,
- no other frame is dispatched in d + 1 or d + 2,
- no walk is reported in d + 2 or d + 3 in a lane whose queue holds exactly one frame, and no such report with a drop in the frame's own lane in d + 1,
- the frame's EOF entry is not taken by d + 2. The bench records when the frame's second and third entries leave the ingress FIFO, and each is taken in the cycle after it arrives in the dispatcher's slots or after the entry before it, whichever is later.

The bench counts each lane's queue as the dispatcher does, from the descriptors shown and the walks reported, and clears it at every flush and reset. A walk reported without a drop fills its entry a cycle later if the cache is on in both cycles, the frame was dispatched with the cache on and was not charged from it, with lane 0 first when both lanes report together. A lookup of the row of eight entries being filled misses. A finished write stops every walk still to report from filling. The cache is swept for 512 cycles after a core reset and after every write and comes on only with no write asked for or in flight, and it stops its lookups from the cycle after a request. Where a frame's head is cached and its dispatch falls between two limit writes 6 or fewer cycles apart, the bench cannot tell its charge and fails.

| Check | Rule |
|---|---|
| charge | Where a dispatch is the only change in its cycle, the horizon seven samples after the descriptor shows is max(h - fall, 3 x (T_u - 11)) + 3 x the modelled charge, h being the horizon of the sample before. Dispatches within 8 cycles of a limit write or 4 of a flush or reset are left out. |
| take | No write is taken in a cycle while a frame whose charge the cache lowered in an earlier cycle has not reported its walk by the cycle before. |
| walk | No frame walks a header whose ceil(H / 8) + 1 exceeds the charge modelled for it, while H is within the limit of its dispatch. |
| wait | A write is taken within h / 5 + 12 cycles of egress moving, h being the largest horizon in the 12 cycles after the request. Every frame charged from the cache is dispatched before the lookups stop and is in the horizon by then, and its walk is reported before egress can send it. |
| reset | A write cut by a core reset is taken in the first cycle after the reset. |

The bound model takes each frame's header from the table at its dispatch, lowers it when a write shortens the chain before the walk, and takes the walked header at the report.

### Runs at 620df21

The RTL is that of 620df21 and the bench that of 9395ae3 (label seed 2 at 16edca1, which only prints the reset cycles). Before these changes the bench tied the gate to 0, and frames whose numbers differed by 4,096 shared a head with different headers. Overlay seed 1 then passed 13 of 16 scenarios (egress paused, ingress backlog and raise behind a long frame failed on the bound check, for example `horizon 288 thirds, below the 326 that the frames dispatched need`), because the cache charged frames at a header that an earlier frame on the same head had walked.

| Run | Result | Writes (64-byte scenario) | Longest wait | Charged from the cache | Charges at the horizon | Walks checked |
|---|---|---|---|---|---|---|
| label, seed 1 | 20 of 20 | 17 | 40 cycles | 1,156 | 1,696 | 3,628 |
| label, seed 2 | 19 of 20 | 21 | 37 cycles | 877 | 1,327 | 3,676 |
| label, seed 3 | 20 of 20 | 17 | 39 cycles | 1,093 | 1,136 | 3,596 |
| overlay, seed 1 | 20 of 20 | 38 | 74 cycles | 908 | 2,674 | 3,662 |
| overlay, seed 2 | 20 of 20 | 31 | 72 cycles | 1,104 | 2,507 | 3,623 |
| overlay, seed 3 | 20 of 20 | 32 | 113 cycles | 1,143 | 2,669 | 3,680 |

The figures after the result are those of the 64-byte write scenario. Each run also made 8 or 9 (label) and 27 to 29 (overlay) writes over many heads, took all 3 writes of the reset scenario in the first cycle after their reset, and left 23 or 24 walks to be reported after a write and its sweep. The closest approach to the bound was 9 thirds (label seed 3, in the reset scenario).

Label seed 2 fails the reset scenario with `abort outside a frame`. Egress was stopped while the merger offered the SOF word of a frame, and the core reset then held the crossings. The merger counts a frame as open from its start, not from the transmitter taking its SOF, so it replaced the offered SOF by ABORT. The transmitter would send an ABORT for a frame it never began, and the offered word changed while it was not taken. This is a fault of the merger, which the bench does not change, and the scenario stays a listed miss.

A first version of the 64-byte scenario let writes lengthen the chains up to H_max (444 bytes) in the overlay variant. Seed 1 then had 11 of 58 writes wait more than 90 cycles, the longest 284 cycles (3.2 µs), against the specification's statement that a write waits under a microsecond while egress moves, and 3 of them exceeded the horizon rule above (190 cycles against 115, 284 against 188 and 186 against 184). With the limit at 228 bytes the longest wait is 113 cycles (overlay seed 3), which still exceeds a microsecond. The waits come from frames charged from the cache that sit behind long headers in their lane. The walk stand-in sends header beats with random gaps and may be slower than the assembler, so this does not show whether the RTL meets T_u under such traffic.

### Planted faults

Each fault was planted in a scratch copy of the dispatcher at 620df21 and run on seed 1 in both variants. None is committed. The table gives the scenarios failed of 20 and the check that failed first.

| Fault | Label | Overlay | Caught by |
|---|---|---|---|
| C1 `table_open` ignores `cached_count` | 3 | 3 | take (`table write taken in cycle 304298 while frame 9187, charged from the cache, had not reported its walk`), walk (a frame walked 43 bytes against a cached charge of 4 words), and the reset scenario, whose first write was taken before its reset |
| C2 `record_fill` not cleared at `table_written` | 1 | 1 | charge (`reached the horizon at 15 thirds, 24 modelled`), and bound in the overlay variant, only in the scenario of walks reported after a sweep |
| C3 sweep skipped, cache on right after a write | 4 | 4 | charge (`reached the horizon at 18 thirds, 24 modelled`) |
| C4 lookups kept on while a write waits | 3 | 2 | charge (`reached the horizon at 21 thirds, 24 modelled`) |
| C5 cache on while `write_busy` | 1 | 1 | charge (`reached the horizon at 15 thirds, 24 modelled`), only in the 64-byte write scenario through its long writes |

C2, C3 and C5 leave the RTL's cache holding a length that the model does not, and C4 charges frames from it while the model has stopped looking, so only the charge check sees them. That check needs a dispatch with no other change in its cycle, and it saw 1,136 to 2,674 of the 4,000 dispatches of the 64-byte write scenario. C5 fails only while a long write is still in flight when the sweep before it ends, which the slow writes of the 64-byte scenario arrange.

### Runs at 20ee656

Since 620df21 the dispatcher reads the cache through a registered block RAM output and lowers the charge three cycles after dispatch instead of two, in the stage that forms `change_fourth` and `charge_fourth`. It decides the fall from registers, so it skips a hit after another dispatch within two cycles, after a report of a lone queued frame (`lone_report`) in the fall's cycle or the one before, and for a frame whose EOF was taken (`eof_seen`). The sweep takes 512 cycles over rows of eight entries, and a frame charged from the cache fills nothing. The bench of 16edca1 still modelled the old cache, so overlay seed 1 failed 9 of 20 scenarios on the charge check, for example

```
  ERROR at core cycle 5515: frame 46 on head 261 reached the horizon at 102 thirds, 171 modelled (not cached, limit 444)
```

where the RTL had ended its 512-cycle sweep and the model was still in its 1,024-cycle one. Label seed 1 also failed 9. The bench now models the cache as described above, and every run passes.

| Run | Before (16edca1 bench) | After | Writes (64-byte scenario) | Longest wait | Charged from the cache | Charges at the horizon | Walks checked |
|---|---|---|---|---|---|---|---|
| label, seed 1 | 11 of 20 | 20 of 20 | 24 | 38 cycles | 1,600 | 1,148 | 3,679 |
| label, seed 2 | not run | 20 of 20 | 26 | 45 cycles | 1,741 | 1,425 | 3,900 |
| label, seed 3 | not run | 20 of 20 | 21 | 40 cycles | 1,916 | 1,704 | 3,647 |
| overlay, seed 1 | 11 of 20 | 20 of 20 | 34 | 61 cycles | 1,883 | 2,571 | 3,666 |
| overlay, seed 2 | not run | 20 of 20 | 41 | 97 cycles | 1,743 | 2,622 | 3,652 |
| overlay, seed 3 | not run | 20 of 20 | 33 | 116 cycles | 2,079 | 2,664 | 3,629 |

As before, the figures after the results are those of the 64-byte write scenario. Each run also made 8 or 9 (label) and 26 to 28 (overlay) writes over many heads, took all 3 writes of the reset scenario in the first cycle after their reset, and left 23 or 24 walks to be reported after a write and its sweep. Over the whole run the charge check saw 3,702 to 4,281 (label) and 8,015 to 8,435 (overlay) dispatches, 44 to 64 percent of them charged from the cache, and the take check saw 59 to 96 writes. Overlay seed 3 had 3 writes wait more than 90 cycles (1 µs) with egress moving, overlay seed 2 one.

Label seed 2 now passes the reset scenario. The merger opens a frame only once the transmitter takes its SOF (3a549fb), so the crossing hold after the reset no longer turns an offered SOF into an ABORT outside a frame.

Label seed 3 came to exactly 0 thirds above the bound in the egress pause scenario (core cycle 219,965). It passes, but the margin there is gone, and the previous closest was 9 thirds.

### Planted faults at 20ee656

The five cache faults were planted again in scratch copies of the dispatcher at 20ee656 and run on seed 1 in both variants. None is committed. C4 turns on the lookup, the hit and the fall in `CACHE_DRAIN`. The table gives the scenarios failed of 20.

| Fault | Label | Overlay | Caught by |
|---|---|---|---|
| C1 `table_open` ignores `cached_count` | 3 | 3 | take (`table write taken in cycle 308479 while frame 9315, charged from the cache, had not reported its walk`), walk (`walked 47 bytes (charge 7 words) above its charge of 4 words from the cache`), and the reset scenario, one of whose writes was not taken in the first cycle after its reset |
| C2 `record_fill` not cleared at `table_written` | 1 | 1 | charge (`reached the horizon at 15 thirds, 24 modelled`), and bound in the overlay variant, only in the scenario of walks reported after a sweep |
| C3 sweep skipped, cache on right after a write | 4 | 4 | charge (`reached the horizon at 21 thirds, 24 modelled`) |
| C4 lookups kept on while a write waits | 3 | 3 | charge (`reached the horizon at 27 thirds, 90 modelled`) |
| C5 cache on while `write_busy` | 1 | 1 | charge (`reached the horizon at 12 thirds, 24 modelled`), only in the 64-byte write scenario |

### Terms of the bench's cache model

Each term of the model was taken out of a scratch copy of the bench in turn, and the copy was run on overlay seed 1 against the RTL of 20ee656. None is committed.

| Change to the model | Scenarios failed of 20 | First error |
|---|---|---|
| sweep of 1,024 cycles | 5 | `frame 46 on head 261 reached the horizon at 102 thirds, 171 modelled (not cached, limit 444)` |
| rows of four entries | 1 | `frame 7066 on head 2050 reached the horizon at 90 thirds, 21 modelled (cached 6 words, limit 228)` |
| lone queued frame's report ignored | 6 | `frame 307 on head 438 reached the horizon at 171 thirds, 168 modelled (cached 55 words, limit 444)` |
| EOF taken early ignored | 1 | `frame 154 on head 384 reached the horizon at 171 thirds, 147 modelled (cached 48 words, limit 444)` |
| frames charged from the cache fill it | 6 | `frame 623 on head 18 reached the horizon at 12 thirds, 171 modelled (not cached, limit 444)` |
| dispatch in d + 2 ignored | 0 | |
| cache on at d + 3 not needed | 0 | |
| written limit priced a cycle earlier or later | 0 each | |
| drop reported in d + 1 ignored | 0 | |

A dispatch in d + 1 or d + 2 needs the frame dispatched in d to have ended, which needs its EOF entry taken by d + 1, so the EOF term already covers it. The other three terms that no run shows depend on a table request arriving in d + 2, on a limit write within 6 cycles of a dispatch whose head is cached with words between the two charges, and on a walk reported a cycle after its dispatch. The scenarios do not arrange the first two, and the third does not occur (below).

With the limit before a write treated as unknown in a scratch copy, the bench's own failure for a charge it cannot tell was seen in 2 scenarios (`frame 2381 dispatched between two limit writes 6 or fewer cycles apart with its head cached, which the model cannot price`). The committed bench never reached it on seeds 1 to 3.

CI's `make unit` passed every unit at the bench's commit, the lane bench with 20 of 20 (overlay, seed 1).

## Results at 5e427ee

The RTL is that of 5e427ee. Each run is `VARIANT=v SEED=s bash tb/unit/lane/run.sh <build>`, about half a minute of wall time for the build and the run.

| Run | Result | Scenarios failed |
|---|---|---|
| label, seed 1 | 11 passed, 5 failed | random traffic, egress reset, repeated link loss, core reset, egress paused |
| label, seed 2 | 11 passed, 5 failed | random traffic, link loss with A, egress reset, core reset, egress paused |
| label, seed 3 | 12 passed, 4 failed | random traffic, egress reset, core reset, egress paused |
| overlay, seed 1 | 7 passed, 9 failed | random traffic, small frames, link loss with egress stopped, egress reset, repeated link loss, core reset, header limit, sustained traffic, egress paused |
| overlay, seed 2 | 7 passed, 9 failed | as seed 1 |
| overlay, seed 3 | 7 passed, 9 failed | as seed 1, with link loss with A in place of link loss with egress stopped |

The first error of each run is from the bound check, for example

```
  ERROR at core cycle 1475: horizon 32 thirds, below the 125 that the frames dispatched need
```

in overlay seed 1. The fifth stage of the horizon pipeline triples the change as `22'(change_fourth) + 22'({change_fourth, 1'b0})`. The concatenation is unsigned, so a negative change is zero-extended and arrives 2^21 too high. The horizon's own sum still wraps to the right value, but the compare with `cut_last` never lets the floor take over, so a walk that lowers an ended frame's charge drops the horizon below the frames behind it. Where the lowering exceeds the horizon, the 18-bit horizon wraps to about 2^18 thirds and no credit is granted for up to about 52,000 cycles while it runs out. In overlay seed 1 the random scenario then did not drain within 400,000 cycles, and 181 frames were not delivered. Writing the term as `(22'(change_fourth) <<< 1)` mends it. The RTL is not changed here, and the bench fails on the committed RTL until it is.

With that one line changed in a scratch copy, every run passed.

| Run | Before (5e427ee) | After (scratch copy) | Closest to the bound | Grants |
|---|---|---|---|---|
| label, seeds 1 to 3 | 11, 11, 12 of 16 | 16 of 16 each | 23, 9, 18 thirds | 7,187 to 7,248 |
| overlay, seeds 1 to 3 | 7 of 16 each | 16 of 16 each | 20, 20, 18 thirds | 6,891 to 6,896 |
| both, seeds 4 to 7 | not run | 16 of 16 each | 3 thirds at least (label seed 6) | |

Every run after the change made about 230,000 (label) or 300,000 (overlay) bound comparisons and 62,000 or 104,000 steps with nothing new, and checked about 14,000 paused cycles, 91 lowerings, 87 raises and 87 or 88 recall requests with 3 repeats. The largest figure at a grant was exactly 825 of 825 thirds, and up to 490 entries waited. 100 frames of 64 bytes entered in 604 to 626 core cycles against the 720 allowed, and in 745 to 843 cycles on the overlay runs at 5e427ee.

## Planted faults in the horizon and credit logic

Each fault was planted in a scratch copy of the dispatcher with the sign mended, and run on seed 1 in both variants. None is committed. The table gives the scenarios failed of 16. The R faults put back the three faults that this bench found in the earlier dispatcher, and F14 has no counterpart, because the horizon no longer has the clamp it changed.

| Fault | Label | Overlay | First check to fail |
|---|---|---|---|
| F1 no floor on a lowering | 6 | 10 | bound (horizon 32 thirds, 125 needed) |
| F2 horizon cleared at a flush | 4 | 4 | bound (horizon 0 thirds, 3,250 needed), step and pause |
| F3 `egress_paused` ignored | 4 | 4 | pause (291 to 286 thirds), bound |
| F4 waiting entries left out of the room | 10 | 13 | grant (874 of 825 thirds, e = 10) |
| F5 dispatched frames not priced | 9 | 14 | grant (996 of 825 thirds) |
| F6 budget 10 words short | 10 | 16 | room used (808 of 825 thirds, no grant for 12 cycles) |
| F7 recall gap of 200 cycles | 1 | 1 | recall repeated 200 cycles after the last one |
| F8 raise in effect with credits out | 5 | 4 | limit (raise in effect with 8 credits out) |
| F9 recall of 12 cycles | 5 | 5 | limit (recall held 12 cycles) |
| F10 every write taken as a raise | 5 | 5 | limit (lowering not in effect, recall without a raise) |
| F11 no grant hold while a limit waits | 5 | 3 | grant while a new limit waits |
| F12 a ninth credit | 16 | 4 | 9 credits outstanding |
| F13 decay of 4 thirds a cycle | 16 | 16 | step (374 to 370 thirds) |
| F15 grants 3 cycles apart | 15 | 16 | grants 3 cycles apart |
| F16 no recall | 5 | 5 | no recall within 7 cycles of a raise |
| F17 recall with no credit out | 1 | 1 | limit (raise with no credit out recalled) |
| F18 recall never repeated | 1 | 1 | no recall 255 cycles after the last one |
| F19 lowering put in effect as another value | 2, timed out | 2, timed out | limit (31 in effect, 30 written) |
| F20 raise put in effect as another value | 2, timed out | 2, timed out | limit (51 in effect, 50 written) |
| R1 waiting entries priced against the horizon only | 2 | 16 | grant (1,023 of 825 thirds at horizon 0) |
| R2 lowering held behind a waiting raise | 1 | 1 | limit (22 not in effect after 5 cycles) |
| R3 recall gap counted from the end of the recall | 1 | 1 | no recall 255 cycles after the last one |
| N1 entries leave e 2 cycles early | 10 | 12 | grant (831 of 825 thirds) |
| N2 frame priced one cycle short | 8 | 14 | grant (828 of 825 thirds) |
| N3 start at T_u - 14 | 0 | 0 | missed on seed 1, caught on label seed 2 only |

The sign fault of 5e427ee itself is caught by the bound check in all six runs of the results table.

## Faults found while bringing the design up

The repeated link-loss scenario first ran with small frames and passed. With large frames and egress stopped, a 9,216-byte frame came out 64 bytes short. The dispatcher's repack buffer can hold exactly 32 bytes while the lane payload FIFO is full, and its 5-bit byte count wrapped to zero, so four beats were lost. The count is now 6 bits wide.

The link-loss scenario stalled with egress released during the loss. The shifters held their flush markers until the flush ended, and the flush lasts as long as the link is down, so the merger kept the open frame waiting instead of closing it with ABORT. A marker is now written while the flush is still asserted.

A second link loss while a lane marker still waited behind a full output FIFO was merged into the first marker, which would leave the second FLUSH entry without its markers. Dispatch now waits until the FLUSH entry and both markers have been written, so a loss in that window finds nothing new to fence.

## Planted faults in the data path

Each fault was planted in a scratch copy of the design and the testbench was run on it. These runs were made while the bench still checked the owed-word count, which the horizon has replaced, and they have not been run again.

| Fault | Caught by |
|---|---|
| merger acts only on FLUSH at the order head, never on a lane's marker | link loss with egress stopped (no drain, frames out of order), run timed out |
| shifter sends a last payload beat of exactly 16 bytes as two beats | random traffic (a word of 0 bytes, owed count off), 7 of 7 scenarios failed |
| owed count leaves out the ABORT word of an errored frame | owed-count comparison in 4 scenarios |
| dispatch no longer waits for the flush markers | repeated link loss (no drain, new frames never delivered) |
| shifter's RAM output stage overwrites its second entry while full | random traffic and three more scenarios (payload bytes out of place) |
| dispatcher treats a lane head as open when two frames are queued | owed-count comparison in 7 scenarios |
| merger closes an open frame with ABORT only while a crossing is held | random traffic (bad frames not aborted, no drain) |

## Timing and size

Each unit is timed alone by `flow/ooc_lane.sh`, and the run record Lane path out-of-context timing gives the attempts and paths. The dispatcher first reached 62.9 MHz at 90 MHz with the default placer, and its skid register, state-selected shift and two-cycle count sum brought it to 96.2 MHz. With the static placer and no wide LUTs the figures are these.

| Unit | Target | Before | After | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| dispatcher, label | 120 MHz | 96.1 MHz | 117.5 MHz | 2,625 | 237 | 1,278 | 0 |
| dispatcher, overlay | 120 MHz | 99.8 MHz | 122.5 MHz | 2,661 | 237 | 1,326 | 0 |
| insert_shift (one lane) | 120 MHz | 92.8 MHz | 148.1 MHz | 1,482 | 47 | 703 | 4 |
| merger | 200 MHz | 165.2 MHz | 231.2 MHz | 275 | 0 | 82 | 0 |

The overlay dispatcher and merger together take 2,936 LUT4s and 237 carry cells against the 3,000 estimated for them.

## Not checked

- The start of a frame is not checked sharply. The RTL's start reaches the horizon eight cycles late and undecayed, which covers about 40 thirds while egress runs, so a start 3 words too low (N3) passed label seed 1 and overlay seeds 1, 2 and 6, and failed only on label seed 2. The specification's T_u - 8 and the RTL's T_u - 11 disagree, as described above.
- Only a lower bound on the horizon is checked. A horizon that is too high shows only as fewer grants, which the room check cannot see because it takes the horizon as it is. Only the small-frame scenario's entry rate would notice it.
- The step and pause checks skip two cycles around each change, so the size of a change is checked only through the bound and the grants.
- The bound model is cleared at every flush, reset and egress hold, and leaves out walk-dropped frames, so the horizon across a flush is checked only by the run-out and step checks.
- Credits are priced in the bench at the limit in effect. While a raise waits the dispatcher prices them at the new limit, and grants are held, so that difference is never seen.
- The ingress entry count is driven by the bench a cycle after each write, without the gray crossing. The requirement of D10 to flag more than 8 entries not yet counted at an SOF belongs to the top-level testbench and is not checked here.
- The prefetch engine and assembler are stand-ins. Their own flush timing, and a real walk report latency, are not exercised.
- Timing is out of context on one seed, with no input or output delays, so the paths through `pay_ready`, `desc_ready`, `pay_used` and `out_ready` are not bounded here. The label dispatcher misses its 120 MHz target by 2 %.
- Line coverage of this bench alone was not measured, and no four-state (Icarus) run was made.
- The bench's table maps a head straight to its header, so every write changes one chain. A write to an entry that several chains pass through, and a walk that reads entries on both sides of a change, are not modelled.
- The wait of a write is checked against the horizon only with egress taking a word in every word time. The specification's figure of under a microsecond is not checked, because it is exceeded (above).
- The dispatcher's `table_open` is high while the dispatcher itself is in reset. The sequencer takes nothing in reset, so the bench never takes a write then, and this is not checked.
- The RTL fills the cache only from frames dispatched while it was on, and loses a lane 1 fill that meets a lane 0 report. The specification says that the walk of every frame not charged from the cache fills its entry unless it ends in a drop. Both only cost hits and the bench models them as the RTL does.
- The RTL skips a hit after a dispatch in either of the next two cycles, a report of a lone queued frame and a frame whose EOF was taken early, so a frame can be charged at H_lim although its head is cached. The specification's D9 lowers the charge wherever the cache holds the head, and two cycles after dispatch where the RTL takes three. The bench follows the RTL, so it does not show how often a hit is skipped.
- The RTL does not skip a hit for a frame whose own walk is reported, without a drop, in the cycle after its dispatch. Such a frame would count as charged from the cache after its report and would hold every table write until a flush or reset. No walk in the bench or in the design reports that soon (the stand-in takes at least 8 cycles), so this is not exercised, nor is the bench's term for a drop reported then.
- Ingress flow control is honoured only by pausing the source a few cycles after it rises, and only in some scenarios. The assert and release points are not checked against the specification's derivation.

## At the merged RTL

With the sign fault mended (ab073c2), `VARIANT=0` and `VARIANT=1` on
seed 1 passed 16 of 16 scenarios each, and CI's `make unit` (overlay,
seed 1) passed at f4fb2c2. Seeds 2 and 3 were not run again there. The
dispatcher alone reached 123.84 and 126.15 MHz on seeds 1 and 2 at
78a3b7f (`runs/admission-horizon.md`), so the timing note above is of
the earlier RTL.
