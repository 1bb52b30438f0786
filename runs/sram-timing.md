# Counter SRAM timing, drive enable and lost updates

Three changes to the counter SRAM path were made and run with Yosys 0.69,
nextpnr-ecp5 0.11.1 and Verilator 5.046. Commit a6a1876 holds the timing
change and commit 3cf12db the drive enable and the loss count. Every figure
below names its commit and seed.

## Controller timing

`bash flow/ooc_sram.sh` at commit 88c4dad missed the 178 MHz aim on seed 1
at 164.61 MHz. Its worst path ran from the head kind through the merge
decision into the counter adders, so the decision stood in front of a
20-bit carry chain:

```
Info:   clk-to-q  0.40  0.40 Source u_ctrl.head_kind_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.07 Source u_ctrl.write_merged_TRELLIS_FF_Q_53.DI
Info: 2.10 ns logic, 3.98 ns routing
```

Commit a6a1876 forms each word's sum with the head's amount every cycle and
lets the merge decision pick it, keeps an update at the head in its own
flag, and picks the head's set compare one-hot with the frame end inside
the same AND-OR. The next worst paths are the update FIFO's own read path
(read pointer compare through the read address into the distributed RAM,
in `rtl/lib/async_fifo.sv`) and the 18-bit set compare into
`head_in_write`.

Commit 3cf12db adds the loss counts (below), which moves the placement.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Cells |
|---|---|---|---|---|---|
| 88c4dad | 164.61 | 172.27 | 170.42 | not run | 721 LUT4, 142 CCU2C, 1,124 FF |
| a6a1876 | 172.12 | 187.79 | 183.59 | not run | 773 LUT4, 142 CCU2C, 1,125 FF |
| 3cf12db | 189.29 | 168.66 | 183.82 | 189.47 | 1,072 LUT4, 230 CCU2C, 1,800 FF |

SRAM clock Fmax in MHz against 178 MHz, `bash flow/ooc_sram.sh build/ooc seed`.
The 88c4dad rows were run with that commit's own script. At 3cf12db the
core clock reached 165.07 MHz and the reference clock 131.53 MHz on seed 1.

The aim is met on seeds 1, 3 and 4 and missed on seed 2, where the path
runs from `head_set` through the set compare into `head_in_write`. ABC
maps the 18-bit compare as a chain of seven LUTs there:

```
Info:   clk-to-q  0.40  0.40 Source u_ctrl.head_set_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  5.93 Source u_ctrl.head_in_write_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.27 ns routing
```

An attempt that dropped the head's own compare, holding the flags of a
waiting head and passing the read flag to the write flag at the frame end,
passed the unit testbench on seeds 1 to 3 but reached only 155.21, 157.41
and 159.80 MHz on seeds 1 to 3, because the remaining compares were mapped
as even longer chains behind the frame end. It was taken back before the
commit. The full design was not placed and routed with either change.

## Set compare in two registered steps

The full-size runs of the release RTL (`build/pnr-base`, commit 9b74d71)
missed the SRAM clock in every run, each time at `head_in_write`, and
out of context `flow/ooc_sram.sh` at 9b74d71 gave
179.12, 170.21 and 173.70 MHz on seeds 1 to 3 with the same endpoint:

```
path -0.26 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
    0.40  u_shell.u_counters.u_ctrl.read_set_TRELLIS_FF_Q_3.Q
    7.76  u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
```

The flag was an 18-bit equality of four candidate sets (both staged
updates, the host set and the waiting head) against the read and write
sets, picked one-hot and by the frame end in the same cycle. Commit
ea71a29 splits it at its cause. Every cycle registers the 2-bit slices of
each staged set and the host set against the read, write and head sets
(81 flags). A request always waits a cycle between its choice and its
load, so at the load the picked request's slices are ready and only a
9-input AND and the pick remain. The slices are a cycle old, so a start
in that cycle turns the read compare to the old head set, and a frame end
in that cycle or the load cycle turns the write compare to the old read
set. A waiting head no longer compares at all. It keeps its read flag,
because only its own start changes the read set, and passes the read flag
to the write flag at each frame end. Commit b716768 writes the slice
registers in a generate loop, which Icarus needs.

The stalls and bypasses are unchanged. The head still loads every other
cycle, and the merge, start and host-wait decisions read the same flags.
The sram unit testbench gives the same merges by slot, 13,545 reads and
13,545 writes on seed 1 before and after, and the 16 top-level runs listed
in the run record Frame-start credits in the RTL give the same log lines
and egress frames as at 9b74d71.

| Run | 9b74d71 | ea71a29 | b716768 |
|---|---|---|---|
| out of context, seed 1 | 179.12 | 179.79 | 183.08 |
| out of context, seed 2 | 170.21 | 184.23 | 181.72 |
| out of context, seed 3 | 173.70 | 181.95 | 184.40 |
| label, full size, seed 2 | 128.87 | 153.61 (83bed47) | 151.52 |
| overlay, full size, seed 2 | 130.01 | 137.40 (83bed47) | not routed |
| overlay, full size, seed 3 | | 152.25 (83bed47) | not routed |
| overlay, full size, seed 7 | | | 161.08 |

SRAM clock Fmax in MHz against 178 MHz out of context (`bash
flow/ooc_sram.sh build/ooc/sram-sN N`) and 133.33 MHz in the full design
(`flow/sta.py` in `flow/pnr.sh`). The 9b74d71 full-size figures are those
of `build/pnr-base`. The b716768 column is the RTL of commit 7df73af,
synthesized and routed with `bash flow/pnr.sh
build/synth2/VARIANT-6/encap.json build/pnr2/VARIANT-seedN N`. The
controller takes 1,034 LUT4 and 1,883 registers out of context, against
1,072 and 1,800 before. The worst out-of-context paths are now the frame
end into `head_in_write` (seed 1), the update FIFO's written count
(seed 2) and the round robin (seed 3).

Two formal checks, kept in the build folder only, cover the change. A
SymbiYosys k-induction proof asserts that whenever the head is valid,
`head_in_read` and `head_in_write` equal the compare of the head set
with the read and write sets, assuming only that the host set holds
while its request waits. It passes on the controllers of 9b74d71 and
ea71a29, and fails on ea71a29 with the start correction left out (step
10) or with the earlier frame end left out (step 9). Yosys
`equiv_simple` then proves the controller of b716768 equal to that of
83bed47 (1,543 equivalence cells), and finds 3 unproven cells when the
start correction is left out.

## Drive enable in the I/O cells

An inferred tristate cannot have its enable register in the I/O cell:
nextpnr-ecp5 0.11 always inserts an inverter LUT between the enable and
the buffer's T input (`nxio_to_tr`), and then refuses the `syn_useioff`
register. A small test design showed that a register driving T of an
instantiated `BB` packs as the tristate register (`TSREG.OUTREGMODE FF`,
`TRIMUX_TSREG IOLTO`) and that the bitstream packs. It also showed that
the output, tristate and input registers of one pin must share one set or
reset net, and that Yosys narrows a 36-bit register with equal inputs to
one bit whatever its keep attribute.

Commit 3cf12db therefore places a `BB` on each data pin at the top level
(`rtl/lib/BB.sv` declares it as a black box with a simulation body), gives
each pin its own release register in a generate loop, and takes the reset
off the data pins' registers. `nextpnr-ecp5 --pack-only` on both
synthesized variants of 3cf12db:

```
Info: IOLOGIC component u_counters.u_ctrl.g_release[9].release_bit_TRELLIS_FF_Q connected to PIO Bel X15/Y0/PIOB
```

| Variant | I/O logic cells | of them release registers |
|---|---|---|
| label | 91 | 36 |
| overlay | 91 | 36 |

The data pins now also carry `SLEWRATE=FAST`, which the budget assumes.
`make pins` passes (107 port bits, 0 errors, both variants), and the
planted wrong standard on `sram_dq[26]` is still found by `flow/mutants.py`.

| Read-to-write turnaround at the SRAM | Before | After |
|---|---|---|
| Skew of the drive enable to `sram_clk` | 1.0 ns (fabric register) | 0.3 ns (I/O cell register) |
| Margin as documented before, without board skew | -0.25 ns | 0.45 ns |
| Margin with the 0.2 ns board skew, as now documented | -0.45 ns | 0.25 ns |

All figures are assumed. The ECP5 ones must come from the routed design's
I/O timing, which nextpnr 0.11 does not report.

## Lost counter updates

`bash tb/top/run.sh --variant label --scenario reset_sram` failed at
88c4dad because five updates were refused while the SRAM domain was in
reset and no register showed them:

```
[  120.33 us] counter set 4392 word 0 reads 35, outside 40 to 40
```

At 3cf12db the shell counts every loss in `COUNTER_LOST` (0x003A), and the
testbench accepts a loose set only if its words equal its bounds less some
`COUNTER_LOST` updates of that set, taken as one run of consecutive
updates on each lane.

| Run at 3cf12db, seed 1 | COUNTER_LOST | Result |
|---|---|---|
| label reset_sram | 5 | 21 passed, 0 failed |
| overlay reset_sram | 2 | 21 passed, 0 failed |
| label ci | | 23 passed, 0 failed |
| overlay ci | | 23 passed, 0 failed |
| sram unit seeds 1, 2, 3 | | 248 passed, 0 failed each |
| host unit | | 9 passed, 0 failed |

In both top-level runs every loss was a refusal at a held FIFO. The FIFO
and pipeline losses are reached only in the unit testbench (seed 1: one
update emptied from a FIFO and one dropped from the pipeline by the SRAM
reset). The unit testbench now checks after each phase that the packets
missing from the SRAM equal the updates counted lost less those refused in
its sight.

The new unit check caught a fault of the change itself. The write stage's
word select still took the reset, so a job finishing across the reset
wrote zeros (set 46 went from 52 to 0 at 416.1 µs). The earlier check
allowed any loose set to read low and would have passed it.

Planted faults, each in a scratch copy:

| Fault | Run | Result |
|---|---|---|
| lane 1's refusals left out of `lost_updates` | overlay reset_sram | COUNTER_LOST 1 for 2 lost, `counter set 243958 word 0 reads 38, outside 40 to 40 less 1 lost updates`, 20 passed, 1 failed |
| the same | label reset_sram | COUNTER_LOST 2 for 5 lost, 20 passed, 1 failed |
| pipeline losses left out of the SRAM-side total | sram unit, seed 1 | `2 missing, 75 counted lost, 74 of them refused`, 246 passed, 2 failed |

The first planted draft of the pipeline fault deleted the term and was
stopped by lint (`pipeline_lost` unused), so it was planted again as a
term that is always zero.

## Not checked

* The overlay netlist of 7df73af did not finish routing on seeds 1 to 6
  (run record Frame-start credits in the RTL). It routed on seed 7, and
  the overlay netlist of 83bed47 on seeds 2 and 3, whose controller
  differs only in the slice registers' loop form.
* No bitstream was packed, because the core and egress clocks still miss.
* `python3 flow/compare_shell.py --synth build/synth2/label-6
  build/synth2/overlay-6 --runs build/pnr2/label-seed2
  build/pnr2/overlay-seed7` finds the shell netlists identical but fails
  both runs on region cells placed outside their regions, 12 and 11 of
  9,177, against 1 and 0 in the label and overlay seed 2 runs of
  9b74d71. Most are LUTs named after the controller's new slice
  registers, one to three tiles below the SRAM region, and LUTs of the
  register file that synthesis names after `u_shell.u_qspi`, just
  outside the host region. The cause was not traced.
* The budget's ECP5 figures remain assumed.
* A loss of SRAM PLL lock under a write, and a reset shorter than a frame,
  were not simulated.
* Top-level scenarios other than `ci` and `reset_sram` were not run, and
  none on seeds other than 1.
