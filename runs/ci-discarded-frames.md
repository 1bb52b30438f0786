# Discarded frames in CI

The receiver's never-reset count of frame starts (`ingress_sofs` in
`encap_shell`) adds every frame start written into the ingress FIFO and
every frame that the receiver discards whole at a hold of the FIFO's
write side. The dispatcher takes the count's first sample after a
crossing reset, less the starts it has read, as the frames lost in the
FIFO and counts them under `DROP_FLUSH` (specification, section Errors
and drops).

## Cause

With the discarded term subtracted instead of added, every CI stage at
c4a5ae9 passed. The only top-level run in CI was the `ci` scenario, whose
core reset is landed while the engine holds the sender between two
frames, so no frame start meets the write hold and the discarded term is
always zero. The scenarios that land a core reset across a frame start
(`reset_core_sweep`, `reset_core_third`) ran only under
`make scenarios`.

## Fix

`make tb` now runs `reset_core_third` after `ci` in both variants, on
the same Verilator build. Each of its trials reads `DROP_COUNT1` to
`DROP_COUNT7` over QSPI before and after the reset and requires every
frame that did not leave egress whole to be counted once under
`DROP_FLUSH`. The fault is M008 of the planted-fault table, added
with `flow/mutants.py add`, and a planted testbench check now runs the
`make tb-<variant>` target, so it meets the same scenarios as CI. The
other term of the same sum, the frame starts written, passed `ci` alone
too when subtracted, because the FIFO holds no frame at that reset, and
is fault M009.

## Results

Top-level runs on c4a5ae9 (before) and on the same tree with the fault
planted, `bash tb/top/run.sh --variant V --scenario S --seed N`:

| Scenario | Seeds | Design | Fault planted |
|---|---|---|---|
| `ci` | 1 | 34 passed, 0 failed, both variants | 34 passed, 0 failed, both variants |
| `reset_ingress`, `clock_loss` | 1 | pass, both variants | pass, both variants |
| `reset_core_sweep` | 1 | pass, both variants | 125 passed, 8 failed, both variants (trials 13 to 16) |
| `reset_core_third` | 1 to 3 | 63 passed, 0 failed on seed 1, both variants (seeds 2 and 3 not run here, passed in the release run at 4c51312) | 59 or 60 passed, 4 or 3 failed, both variants |

A failing trial, label, seed 1:

    FAIL: reset_core_third trial 3: each lost frame counted once under DROP_FLUSH, 3 of 3 frames did not leave whole, DROP_COUNT7 +2, DROP_COUNT1 to 6 +0

After the change, at adfaf97:

| Run | Result |
|---|---|
| `make tb` (both variants, `-j2`) | `ci` 34 of 34 and `reset_core_third` 63 of 63 in each variant, 4 min 7 s with both builds |
| `flow/mutants.py run --only M008` | caught by `tb:label` (59 passed, 4 failed), 3 min 2 s |
| `make tb` at 31090d3 with the frame starts written subtracted (M009) | `ci` 34 of 34, `reset_core_third` 57 passed, 6 failed, both variants |
| `flow/mutants.py add` on bad input | exit 1 for a line that does not hold the text, a text held twice on the line, a text that the operator does not turn into the one given, a fault already in the table and an unknown operator |

## Not checked

The end-of-run check of `DROP_COUNT7`, which every scenario without
trials runs, takes each frame that the sender began and the ingress FIFO
never took as lost on the link, a figure read inside the engine. By that
reasoning it would expect a frame that the receiver discards at a write
hold to go uncounted. In the `ci`, `reset_ingress` and `clock_loss`
runs above it found no such frame, and the trials of
`reset_core_sweep` and `reset_core_third` judge those frames on their
own.

CI (`bash .ci/run`, clean clone, empty HOME) passed at adfaf97 in 669 s
with 5 of 5 live planted faults caught, and at be63443 in 885 s with 6
of 6, M008 and M009 each caught by `tb:label`, and at b42765c, after the
operator lookup and row builder of `flow/mutants.py` were made one
function each, in 860 s with 6 of 6.
