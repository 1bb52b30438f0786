# Frame ends at the cache fall, eg_fc trains and holds, the lane split

Seven faults of the admission and the lanes were mended in one change and
laid out once. Each mend has a top-level scenario that failed on the RTL
before it (a46db59, RTL of 4c51312). All runs used Verilator 5.046, Yosys
0.69 and nextpnr-ecp5 0.11.1. Scenario figures are from
`bash tb/top/run.sh --variant V --scenario S --seed N`, testbench seed 1
unless named.

## Frame ended in the cycle of its cache fall

A frame charged from the header length cache takes its fall three core
cycles after dispatch, and the running sum takes the fall a cycle later.
A frame ended by the sender's ABORT, a framing cut or an EOF early against
S could end in that cycle, and its end record took the sum before the
fall. The walk correction that later lowered the frame then found the
words behind it below zero, the 16-bit figure wrapped to about 65,500
words, and the floor lifted the horizon to some 196,650 thirds, which
falls five thirds a core cycle. The record now adds the step the sum takes
in its own cycle (6c0051d). A white-box check in every scenario bounds
the horizon and the words behind a lowered frame by their largest legal
value (12,132 words in the overlay variant at depth 6).

| Scenario, overlay | a46db59 | 4e6792d |
|---|---|---|
| `end_cache_fall`, seeds 1 to 3 | fail, 60/9, 60/9, 59/10: idle credits 433.9 µs after the frame behind the burst, 437.3 µs after a framing loss; horizon peak 196,669 thirds | pass, 69/0 on each seed, in every build |
| `end_early_bursts`, seeds 1 and 3 | fail, 505/4 and 504/5 (3 and 4 of 160 bursts hit) | pass, 509/0 on seeds 1 to 3, in every build |

The 4e6792d figures are from the release run at 4e6792d
(`runs/release-1.0.md`).

The label variant passed both at a46db59, with the same dispatcher.

Every way a frame ends takes its record at the same place, the cycle of
its last beat: an EOF, the sender's ABORT, an EOF early against S, a new
SOF inside a frame, and the error entry that a framing cut leaves. A
flush clears the records instead. The cache fall is the only step that
lowers the running sum, so a record that takes the step of its own cycle
never stands above a later sum. The other reader of the sum, the words
behind a lowered frame, reads a record taken at least three cycles
before, when the fall of that frame has long reached the sum. This was
read from the RTL, and the scenarios above exercise ABORT, the early EOF
and the framing cut.

## eg_fc deficit, pause and restart

Three faults sat in the deficit of payload that met `eg_fc`:

- It paid back only in word times with no `eg_fc` sample high within a
  4-word window. Under holds of 28 words with 3-word gaps every word time
  counted as met, so it never fell and no credit went out for the whole
  train (`eg_fc_train_long`: no word in 4,710 to 4,731 free word times
  after the long frame, both variants). It now adds three quarters for
  every frame word and takes four off for every word time with `eg_fc`
  low, set against the sample 5 words back, within 2 words of the word's
  time at the pins, and acts at 2 words of its count (c7cd3ff).
- Every one-word hold started a pause, which a sender that stops at once
  obeyed: 93.26 to 93.36 % of the ingress link at one hold in 20 and 95.43
  to 96.06 % at one in 30 (`eg_fc_stop20`, `eg_fc_stop30`, label at depth
  7, 15 runs each). `eg_fc` no longer pauses the sender (c7cd3ff).
- After each withdraw the engine waited for the whole deficit to be paid
  back before it pulsed again, although every new grant is priced against
  a horizon that holds that payload. Under drawn holds of 20 to 40 words
  with 4 to 10-word gaps it held one frame at a time: 94.54 % of the free
  word times (`eg_fc_train_drawn`, label at depth 7; the first check's room
  flag was up the whole time, 177 withdraws for 219 frames). The deficit
  now starts again from zero while the first admission check holds
  (a4d496b), which reaches the shell through the two-flop synchronizer
  `u_room_sync`. On the RTL of c7cd3ff with this change alone the same
  run gave 99.99 % on seeds 1 and 2, with 175 withdraws, and the worst frame at 1,894.2 ns against 1,771.3 ns, since
  the engine now fills to the check's bound under trains.

`credit_withdraw` raised `eg_fc` to get a withdraw, which no longer comes,
and ran into its time limit. It now gets the withdraw from a recall at a
`HEADER_LIMIT` raise from one byte below H_max (c1c62e3).

## Horizon during a cut-through frame

With the first fault mended, `eg_fc_gap_2550_500.clock4` (overlay, seed 2)
left B at 2,012.1 ns less `eg_fc` time. A trace showed the horizon 23
words below what egress still had to send of the long frame from before
the train began to the end of the frame. The horizon fell in every word
time in which egress sent HOLD inside that frame, waiting for payload
still in the lane, so it reached zero with that payload in flight and
stayed that much low once the train built up a backlog. The transmitter
now counts those word times with its `eg_fc` stops, and the horizon stands
still for them (c7cd3ff). The run then gave B at 1,652.8 ns.

```
before  88.00 us  horizon 1 word, egress still to send of A about 20 words
before 129.27 us  grant at horizon 825 thirds (275 words), A still to send 301 words
after   88.00 us  horizon 54 words
```

## Lane split and merger

The split compared payload backlogs alone. Behind a long frame on the
largest chain it sent two frames dropped for a walk error and the next
frame X to the other lane, whose two walk slots were then walking, so X
waited past T_u with egress idle (`walk_slots`, overlay: 24 of 24 X frames
idle 10 to 24 word times, up to 161.1 ns after T_u). The split now takes
the lane with more walk slots open, counted from the prefetch engines'
running walks and the header buffers (4e6792d). A first form counted
frames not yet reported by the shifter, which also holds frames whose
walk has ended, and left the label variant at 59 frames with idle word
times (seed 1).

The merger skipped a dropped frame's order entry only between frames, a
word time each, so with the split mended two dropped frames ahead still
cost egress two word times (`walk_slots`, overlay: 6 frames idle 1 or 2
word times). It now also skips one while the other lane sends (6bdfa04).
Out of context the merger reached 264.90 MHz and the egress read path
188.57 MHz against 200 (seed 1).

The label variant still misses. Behind the two dropped walks the four
slots all walk when the next frames arrive at the full ingress rate, and a
frame waits for a slot past T_u (seed 1 at 4e6792d: 12 frames at depth 6,
worst 13 word times; 41 at depth 7, worst 20).

## Figures at 4e6792d

From the release run at 4e6792d, testbench seeds 1 to 3:

| Scenario | a46db59 | 4e6792d |
|---|---|---|
| `eg_fc_train_long`, `eg_fc_train_drawn` | egress in 0.00 % of free word times after the long frame; label drawn 59 to 61 % | 99.95 to 100.00 % in all 60 runs |
| `eg_fc_stop20`, `eg_fc_stop30`, label at depth 7 | 93.3 to 96.1 % of ingress | 100.00 % over the run, 99.94 to 100.06 % in every window, both variants |
| `walk_slots`, overlay | every X frame idle 10 to 24 word times | seeds 1 and 3 pass, seed 2 one frame idle one word time |
| `walk_slots`, label | 68 to 95 frames idle, worst 21 | 6 to 41 frames idle, worst 20 |
| worst frame of all scenario runs | 1,786.1 ns (release at 4c51312) | 1,996.6 ns, overlay `eg_fc_train_long` |

## Hold, and timing

nextpnr-ecp5 reports no hold figure, and the summary read the missing
figure as zero violations, so no earlier run had its hold checked.
`flow/hold.py` checks hold from the routed SDF (68b1c0c). On the label
run of a46db59, seed 1, it finds 0 of 96,662 checks failing, worst
+0.317 ns, and with one requirement raised to 0.9 ns it fails (1 check,
-0.310 ns). The SDF gives clock nets zero delay, so skew is not in it.

The SRAM controller's head flags and the dispatcher's pricing of a new
limit were changed at their causes (3d257b1, 5eef5f6). Out of context the
controller reached 187.20, 193.20 and 198.14 MHz on seeds 1 to 3 against
166.42, 180.34 and 173.82 at a46db59. Routed on the label netlist of those
two changes alone, no seed of 1 to 4 met every clock, the misses moving to
the scrubber's pointer enable, the room register, the padded byte count
and the transmitter. In the release run at 4e6792d the counter SRAM
clock is met on all eight label seeds, but only label seed 5 meets every
clock; seed 1 misses the core clock by 0.04 ns on the scrubber's pointer
enable (`runs/release-1.0.md`).

## Checks seen to fail

Each new check failed once on a bad input. The range check, the
idle-credit checks, the D8 check, the train and stop-scenario rate
checks failed on a46db59. The checks of pulses, fates and drop counts,
cache charging and filling and the train latency failed with inputs
planted in scratch copies of the testbench. The stop-distance check
failed with the sender's stop set 2 words longer than the plan (label
at depth 7, `eg_fc_stop20`, seed 1, at 4e6792d: "no pause rose to
measure it, sender set to stop 6 words after a pause rises"). The hold
check failed on an SDF with one requirement raised, on an empty SDF and
on a missing result.

## Not checked

The restart of the deficit is argued from the first check of D10 and was
not model-checked. A credit granted at a check's limit can still lose up
to 34 words to payload that meets `eg_fc` before the sender stops, and
under trains the engine now runs at that limit. The lane unit bench ties
the walk slot counts to two open slots in each lane, so it does not
exercise the new split.
