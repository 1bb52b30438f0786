# Registered read address of the FIFO read stage

## Cause

In the full-size run of label seed 1 at commit 206728e (`make release`),
egress failed by 0.61 ns on a path inside a lane output FIFO. The stage
flags decided the fetch, and the fetch chose the block RAM read address
through a LUT in front of the address pin (`flow/sta.py` on the routed
SDF):

```
  path -0.61 ns into u_shell.g_lane_fifo[1].u_lane_fifo.memory.0.0.ADB11
      0.40  u_shell.g_lane_fifo[1].u_lane_fifo.g_stage.hold_used_TRELLIS_FF_Q.Q
      2.37  u_shell.g_lane_fifo[1].u_lane_fifo.g_stage.stage_full_LUT4_Z.F
      4.13  u_shell.g_lane_fifo[1].u_lane_fifo.g_stage.fetch_LUT4_Z.F
      5.17  u_shell.g_lane_fifo[1].u_lane_fifo.read_address_LUT4_Z_1.F
      7.10  u_shell.g_lane_fifo[1].u_lane_fifo.memory.0.0.ADB11
```

## Fix

The read stage of `rtl/lib/async_fifo.sv` (`READ_STAGE` 1) now keeps the
block RAM read address in a register. The register is loaded with the
address of the next cycle, which follows from the next state of the
stage flags (`behind_next`, `land_next`, `hold_next`) and of the fetch
pointer. The fetch and the pointer updates are unchanged, and the FIFO
behaves at its ports exactly as before.

The one difference lies inside a hold. The next cycle's `rd_held` is not
known when the address is loaded, so a hold that rises with a fetch due
reads the word after the fetch head into `memory_data`. The hold empties
the stage and lasts more than one cycle, and the address is reloaded
from the cleared flags before it ends. That word is therefore never
handed out, and the FIFO proofs cover the case.

In the synthesized netlists every read address pin of the lane and order
FIFOs is now driven by a flop, and the read enables stay tied high. A
short script over the Yosys JSON, not committed, listed the driver of
each DP16KD `ADB` pin. On the egress read path of main (e90167a) it
found 81 pins driven by LUT4 cells and failed, and after the change it
found 81 pins driven by flops. In the full label netlist the three FIFOs
have 36, 36 and 9 flop-driven address pins. The block RAMs of the
insertion shifters and the ingress FIFO still take their address through
a LUT and were not changed.

A planted fault (F7 in `formal/run.py`) loads the address from the
flag of words behind the stage alone, so it reads ahead while the stage
fills. `fifo_stage_lemmas` fails on it in 22 s, at the lemma that ties
`memory_data` to the fetch pointer.

## Results

The egress read path was timed alone with `SEED=<n> bash
flow/ooc_lane.sh <folder> egress_read` (200 MHz aim). The figures before
come from the netlist of main at e90167a, synthesized with the script's
Yosys commands and placed with its nextpnr options plus `--sdf`. The
figures after come from commit daddbbd, which 569f5cf changes only in
its comments.

| Run | Before, e90167a | After, daddbbd |
|---|---|---|
| egress_read, seed 1 | 187.55 MHz | 186.85 MHz |
| egress_read, seed 2 | 192.01 MHz | 186.01 MHz |
| egress_read, seed 3 | 187.27 MHz | 187.97 MHz |
| egress_read cells | 2,570 LUT4, 53 CCU2C, 2,488 FF, 9 EBR | 2,628 LUT4, 53 CCU2C, 2,515 FF, 9 EBR |
| label, `flow/synth.sh label 6` | 21,932 LUT4, 18,872 FF, 20 DP16KD | 22,047 LUT4, 18,899 FF, 20 DP16KD |
| overlay, `flow/synth.sh overlay 6` | not run | 25,366 LUT4, 24,094 FF, 20 DP16KD |

Before and after, every seed is limited by the same kind of path, from a
block RAM output into the landing register with no logic between them:

```
Info:   clk-to-q  4.26  4.26 Source g_lane_fifo[0].u_lane_fifo.memory.0.3.DOB9
Info:    routing  1.09  5.35 Net g_lane_fifo[0].u_lane_fifo.g_stage.memory_data[135] (62,46) -> (59,49)
ERROR: Max frequency for clock 'clk_egress': 186.85 MHz (FAIL at 200.00 MHz)
```

The block RAM's clock-to-output time of 4.26 ns leaves 0.74 ns of route
at 200 MHz, and no seed has placed the landing register that close (0.94
to 1.11 ns). The spread between the seeds is that route alone, and the
change does not improve it. To reach 200 MHz the block RAM's output
register must be used, which adds an egress cycle to the read stage and
needs a third stage word to keep one word a cycle.

| Check | Command | Result |
|---|---|---|
| FIFO and crossing proofs, daddbbd | `python3 formal/run.py --build build/formal --jobs 2` | 38 runs, 0 problems, `fifo_stage` proved in 270 s |
| FIFO and crossing proofs with F7, b5d6b48 | `python3 formal/run.py --build build/formal --jobs 3` | 40 runs, 0 problems, `fifo_stage` proved in 310 s, F7 caught by `fifo_stage_lemmas` only |
| Lint | `bash flow/lint.sh build/lint` | clean |
| lib unit | `bash tb/unit/lib/run.sh build/unit/lib` | 65 passed, 0 failed |
| lane unit | `bash tb/unit/lane/run.sh build/unit/lane` | 7 passed, 0 failed |
| ci, seed 1 | `bash tb/top/run.sh --variant <v> --scenario ci` | 30 passed in both variants |
| burst, seed 1 | `... --scenario burst` | label 25 passed, overlay 24 passed and 1 failed |
| reset_egress, reset_egress_loaded, reset_core, seed 1 | `... --scenario <name>` | 29, 25 and 30 passed in both variants |
| Shell comparison | `python3 flow/compare_shell.py --synth build/synth/label-6 build/synth/overlay-6` | 0 problems, 18,142 shell cells |

The overlay burst run fails as before, with egress busy 98.45 % of word
times against 99 %. The burst figures (99.88 % and 98.45 % egress use,
613.8 ns and 633.8 ns unloaded latency) are the same as before the
change.

## Not run

No full-size place and route was run. The removal of the failing egress
path is shown only by the netlist, where the path now ends at a flop
ahead of the address pin, and the routed figures of label seed 1 remain
to be taken at the next release run. The remaining scenarios, the
coverage run and `make mutants` were not run.
