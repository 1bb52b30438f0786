# Frames behind dropped walks in the label variant

The split by open walk slots (4e6792d) left the label variant failing
specification D8 in `walk_slots`: behind a long frame on the largest
chain and two frames on a looping chain, dropped with `DROP_DEPTH` after
`MAX_DEPTH` reads, 64-byte frames at the full ingress rate found their
lane's next slot walking and egress idled before they were ready. A trace
of every descriptor take, walk start and walk end on testbench seed 1 at
depth 7 found three causes, one behind the other, and each mend was run
before the next was looked for. All runs used Verilator 5.046,
`bash tb/top/run.sh --variant label --scenario walk_slots --seed 1`.

## Causes and fixes

**A full-depth walk held its slot a loop cycle too long.** A walk of
d entries reads at 0, 4, ... 4(d - 1) and checks its last pointer word
at 4d, where it reads nothing. The slot's active flag fell only with the
result two cycles later, so the next walk of the slot started at 4d + 4:
32 core cycles at depth 7, which gives four slots a walk every 8 cycles
against a 64-byte frame every 7.2. The trace showed the fifth frame of a
burst waiting 120 ns for a slot. The prefetch engine now decides a cycle
ahead that the slot's walk is at `MAX_DEPTH` and lets the waiting walk
read its head in the checking cycle, when the slot's next header buffer
is free. The label variant has a second buffer in every slot, the overlay
variant none, so only the label variant reuses slots. The closing walk's
descriptor is kept for its end report (7fc6eb5).

**The split fell back to the payload backlog when every slot walked.** It
then put a frame into a lane whose slot had just started a walk, while the
other lane's walk was at its last entry (frame 48 waited 19 cycles with
the other lane's slot free after 3). Each engine now shows the loop
cycles before a new descriptor could start, from the depth of the walk in
its next slot, and the split takes the lane with the shorter wait
(7fc6eb5).

**A lane left idle cycles between packets.** With both mends every walk
started within five cycles of its descriptor, yet the frame behind X in
X's lane left up to 3 word times after its T_u. The shifter took the
next info only from IDLE, a cycle after the last beat, and the assembler
let the first header beat go only after the info was taken, so X's lane
sent its next SOF 11 cycles after X's while egress needed 9 for X's 15
words. Specification D3 gives no gap. The shifter now takes the next
info in the cycle of the last beat (206dc68). A first form let the
assembler move the beat with the info take, which put the shifter's
packet end in front of the image enables (label assembler alone 114.86
MHz against 120). The assembler now shows a packet's beats from the
cycle after its info is shown, and the shifter takes them only after the
info (07a851b, 162.39 and 132.64 MHz alone, seed 1).

Taking the info in the cycle of the last beat also put the shifter's
payload end sum in front of the assembler's info and buffer registers:
label core 77.86, 84.24 and 67.78 MHz on seeds 1 to 3 at 3f17952, against
89.67, 82.37 and 81.76 at 4e6792d. The shifter now takes the next info
into a holding register while it sends the packet ahead, from registers
only, and starts it from there in the cycle of the end (5492eef). It
keeps the fields of the packet being sent and of the next one in two
sets and flips an index at a start (009eb9a, shifter alone 136.52 MHz
against 130.34 before, seed 1).

## Figures

| Run, `walk_slots`, seed 1 | depth 6 | depth 7 |
|---|---|---|
| 4e6792d (release run) | 12 frames with idle egress, worst 13 word times | 41 frames, worst 20 |
| slot reuse only | 3 frames, worst 1 | 8 frames, worst 12 |
| and the split by walk wait | 5 frames, worst 1 | 11 frames, worst 3 |
| and no gap between packets (07a851b) | 0 | 0 |

At 07a851b `walk_slots` and `rate_mix` pass on testbench seeds 1 to 3 in
both variants, the label variant at both depths for `walk_slots`, and the
overlay `walk_slots` run on seed 2, which missed by one word time at
4e6792d, passes. All 166 scenario runs of seed 1 passed at 7fc6eb5
(`JOBS=5 SEED=1 bash tb/top/run_all.sh`), before the assembler's form
changed. The walk rate bench measures a label lane at 2 x MAX_DEPTH core
cycles a packet at the largest depth (12.00 at depth 6 and 14.00 at depth
7, 14.00 and 16.00 before) and the same figures as before at every other
depth. The new unit checks are described in `runs/slot-reuse-checks.md`.

In the release run at 9c5fde8 `walk_slots` passes on testbench seeds 1
to 3 in all three builds, `rate_mix` meets D8 in both variants, and all
498 scenario runs but the five of README known issue 9 pass
(`runs/release-1.0.md`).

The lane unit bench's check of three table writes taken in the first
cycle after a core reset missed its aim on overlay seed 1 once the lane
timing moved, as it had on seed 3 before: its second write could finish
before the reset five cycles on. The write now stays in flight at least
ten cycles after its change (7a2e9a4), and the bench passes 20 of 20 on
seed 1.
