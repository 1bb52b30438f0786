# Release 1.0 runs

`make release` runs every full-size stage from a clean clone: synthesis,
place and route of both variants on seeds 1 to 4 with the crossing and
budget checks, the long rate runs, line coverage, the netlist smoke test,
the four-state run, the Murphi models, the crossing proofs and every
top-level scenario on testbench seeds 1, 2 and 3. It was run twice, each
time from a fresh clone under `/var/cache` with an empty build folder.

## First run, commit 206728e

| Stage | Result | Seconds |
|---|---|---|
| synth | pass | 125 |
| pnr | fail, no run meets every clock; shell cells outside their regions | 815 |
| crossings | pass, 8 of 8 runs, 0 problems | 65 |
| budgets | pass, 0 of 8 runs failed | 26 |
| rates | fail, overlay `rate_small` 98.47 % egress against 99 % | 211 |
| coverage | fail on the top level, which has no line points since its QSPI pads became buffers (97.7 % of 2,792 lines otherwise) | 710 |
| smoke | pass, 48 of 48 frames in both variants | 668 |
| fourstate | fail, Icarus 13 needs a cast in the receiver's entry cause | 1 |
| model | pass, 27 of 27 | 391 |
| formal | pass, 38 runs, 0 problems | 696 |
| scenarios | fail, see below | 298 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | **92.28** | 137.49 | **160.72** | **144.30** |
| label seed 2 | 84.99 | **156.47** | **169.52** | **135.30** |
| label seed 3 | 79.01 | 148.79 | **164.37** | **144.86** |
| label seed 4 | **90.38** | 138.08 | **159.24** | **136.04** |
| overlay seed 1 | 78.35 | 144.55 | 137.68 | **140.33** |
| overlay seed 2 | 76.69 | **150.26** | **159.90** | 123.82 |
| overlay seed 3 | 88.25 | 138.08 | **163.32** | **136.65** |
| overlay seed 4 | 83.28 | **151.81** | **168.32** | **147.84** |

The reference and QSPI clocks pass in every run and no run has a hold
violation. All eight runs routed, where the earlier release candidate
routed seven and met no egress or overlay ingress figure. What is left:
the table's feed-forward syndrome from a bank select register about 5 ns
of route away (core, label seeds 2 and 3), the table write strobes into
a block's enable (overlay seed 4), a dispatcher path (overlay seed 3),
the transmitter's tail select (egress, label seed 4, overlay seed 3) and
the lane FIFO read stage's fetch into the block RAM address (egress,
label seed 1).

The scenarios found two faults and one testbench bug:

- On testbench seeds 2 and 3 the unloaded latency measured up to 26.6 ns
  above the seed 1 figure (638.9, 658.9, 677.1 and 703.8 ns against
  T_u of 620, 640, 660 and 680 ns), because the clocks fall differently
  against the walk slots and the two FIFO crossings. T_u had been taken
  from seed 1 alone, which voids the admission limits derived from it.
- Overlay `burst` at depth 6 stays at 98.42 to 98.51 % of egress on all
  three seeds.
- Overlay `errors_descriptor` on seed 2 failed in its vector generator,
  where a tail entry took the row chosen for a head.

## Fixes between the runs

| Commit | Change |
|---|---|
| 1907a4d | the top level listed among the files without line points |
| 22d2130 | the receiver's entry cause cast to its enum type for Icarus |
| 4d7f582 | descriptor-error heads picked after their tail entries are written |
| 1f05987 | T_u takes the whole phase spread, 51.1 ns, over the seed 1 figure, and L follows (specification, D7 and D10) |
| 7f0b2f5 | the transmitter's tail selects decoded a stage ahead |
| c8ebfb7 | a bank select copy for each half word of the table |
| 8566474 | cells of other shell files or of other logic left out of the regions, held cells left outside moved in before routing |

With the new T_u, `make scenarios` on the working tree of 1f05987 passed
every run on seeds 1 to 3 except overlay `burst` at depth 6 (93.64 % of
egress against 99 %, as D11 now predicts) and overlay `errors_descriptor`
on seed 2, whose vector generator failed until 4d7f582.

The registered FIFO read address (daddbbd) was merged after these, at
720e1fc.

## Second run, commit 720e1fc

| Stage | Result | Seconds |
|---|---|---|
| synth | pass | 106 |
| pnr | fail, 6 of 8 runs routed and the label variant meets every clock on seed 3 only | 1,355 |
| crossings | pass on the 6 routed runs, fail on the 2 without a routed SDF | 52 |
| budgets | pass on the 6 routed runs, fail on the 2 without a routed SDF | 21 |
| rates | fail, overlay `rate_small` 93.67 % egress against 99 % | 244 |
| coverage | 97.8 % of 2,804 lines; the stage fails because overlay `burst` fails | 650 |
| smoke | pass, 48 of 48 frames in both variants | 689 |
| fourstate | fail, Icarus 13 rejects the two variable indexes of the new half-word select array in the table | 1 |
| model | pass, 27 of 27 | 326 |
| formal | pass, 40 runs, 0 problems | 880 |
| scenarios | fail, overlay `burst` at depth 6 on each seed, every other run of 153 passes | 302 |

The run took 2,017 s.

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | 84.80 | **153.44** | **177.75** | **152.07** |
| label seed 2 | 87.76 | 141.54 | 145.20 | **138.18** |
| label seed 3 | **91.37** | **161.63** | **165.51** | **135.78** |
| label seed 4 | 79.96 | 143.80 | **167.31** | **147.58** |
| overlay seed 1 | 71.02 | **152.60** | **164.20** | **151.77** |
| overlay seed 2 | not routed, 153 overused wires at router iteration 440, stopped | | | |
| overlay seed 3 | not routed, 574 overused wires at router iteration 106, stopped | | | |
| overlay seed 4 | 85.71 | 126.42 | **162.02** | **150.31** |

Label seed 3 meets every clock, the reference and QSPI clocks included,
with no hold violation, and `flow/pnr.sh` packed its bitstream
(`pnr: bitstream build/pnr/label-seed3/encap.bit`, built and not
committed). No other run meets every clock. The two overlay runs were
stopped by hand after 22 minutes, while the release waited on them.

```
pnr: Clock $glbnet$clk_core: period 11.11 ns, 60776 endpoints, 0 failing, worst slack 0.17 ns (91.37 MHz), total 0.0 ns
pnr: Clock $glbnet$u_shell.clk_egress: period 6.67 ns, 9938 endpoints, 0 failing, worst slack 0.48 ns (161.63 MHz), total 0.0 ns
pnr: Clock $glbnet$u_shell.clk_ingress: period 6.67 ns, 5324 endpoints, 0 failing, worst slack 0.62 ns (165.51 MHz), total 0.0 ns
pnr: Clock $glbnet$u_shell.clk_sram: period 7.50 ns, 4012 endpoints, 0 failing, worst slack 0.14 ns (135.78 MHz), total 0.0 ns
pnr: bitstream build/pnr/label-seed3/encap.bit
```

The shell held in its regions in all eight runs, both variants:

```
compare_shell: shell netlists identical, 17989 cells
compare_shell: 73 cells named in a shell unit belong to other logic and stay free
compare_shell: build/pnr/label-seed1: 9519 shell cells in their regions, 0 outside
compare_shell: build/pnr/overlay-seed4: 9519 shell cells in their regions, 0 outside
```

What fails in the routed runs:

- Core: the table's feed-forward syndromes (-0.68 and -1.40 ns, label
  seeds 1 and 4), its write data into a block's data input (-2.97 ns,
  overlay seed 1), the injection decode (-0.56 ns, overlay seed 4) and a
  dispatcher stage queue (-0.28 ns, label seed 2).
- Egress: the merger's head flag (-0.40 ns, label seed 2) and the next
  state of the lane FIFOs' registered read address (-0.29 and -1.24 ns,
  label and overlay seed 4).
- Ingress, label seed 2 only, and no SRAM path.

The placement pictures of this run were replaced by those of the run at
942e68b (below).

## Place and route again, commit 1938f88

The four-state run of the release at 720e1fc failed because Icarus 13
rejects the two variable indexes of the table's half-word select array.
1938f88 builds the same merge in generate blocks, each with its own
select register. The chain and walk unit testbenches, the four-state run
(7 of 7 in both variants) and CI (389 s, on a clean clone with an empty
HOME) pass at that commit. The synthesized netlist differs, so place and
route, the crossing check and the budgets were run again from a clean
clone (`make pnr`, `make crossings`, `python3 flow/budgets.py`):

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) | Result |
|---|---|---|---|---|---|
| label seed 1 | **96.37** | **159.49** | **170.39** | **138.87** | every clock met, bitstream packed |
| label seed 2 | **92.60** | **156.89** | **153.16** | **139.24** | every clock met, bitstream packed |
| label seed 3 | 88.54 | 149.34 | **164.58** | **137.82** | |
| label seed 4 | 86.53 | 146.26 | **158.13** | **156.42** | |
| overlay seeds 1 to 4 | not routed, 107 to 812 overused wires after 102 to 562 router iterations, stopped | | | | |

The reference and QSPI clocks pass in every label run, and no label run
has a hold violation (`flow/pnr_summary.py`). The crossing check and the
budgets pass on all four label runs, and the crossing check fails on the
four overlay runs, which have no routed design. Every held shell cell
lies in its region in all eight placements.

```
pnr: Clock $glbnet$clk_core: period 11.11 ns, 60776 endpoints, 0 failing, worst slack 0.73 ns (96.37 MHz), total 0.0 ns
pnr: bitstream build/pnr/label-seed1/encap.bit
pnr: bitstream build/pnr/label-seed2/encap.bit
crossings: PASS build/pnr/label-seed1, 0 problems
budgets: 0 of 4 runs failed
compare_shell: build/pnr/overlay-seed4: 9519 shell cells in their regions, 0 outside
```

The overlay variant routed on seeds 1 and 4 of the same design at
720e1fc, and on none here, so its routing is on the edge of what router2
can resolve where the table write path, the register file and lane 0's
assembler meet. It was not run on other seeds.

## Release run after the reset and admission changes, commit d62f3ed

The changes for resets that meet traffic, the header limit, the
register-driven asynchronous resets and the lint waivers were merged at
d62f3ed, and `make release` was run from a clean clone (`PNR_TIMEOUT=3600`).

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,252 cells) | 86 |
| pnr | fail, no run meets every clock | 549 |
| crossings | fail, 8 problems in each run, all on the QSPI reset (below) | 67 |
| budgets | pass | 32 |
| rates | fail, overlay `rate_small` 93.67 % (H = 444), every header-limit run passes | 212 |
| coverage | fail on the overlay `burst` run; 97.3 % of 2,992 lines | 653 |
| smoke | pass | 683 |
| fourstate | pass | 167 |
| model | pass | 354 |
| formal | pass | 1,009 |
| scenarios | fail, overlay `burst` on seeds 1 to 3 and overlay `ci` on seeds 2 and 3 | 391 |

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | **91.20** | 141.30 | 123.69 | 130.74 |
| label seed 2 | **92.42** | 136.93 | 148.04 | **148.77** |
| label seed 3 | 82.90 | 148.35 | 136.56 | **133.62** |
| label seed 4 | **91.67** | **150.20** | 137.65 | **136.17** |
| overlay seed 1 | 83.38 | 139.39 | 127.19 | **133.46** |
| overlay seed 2 | **91.35** | **154.08** | 145.31 | 130.07 |
| overlay seed 3 | 75.91 | 143.29 | 141.92 | 112.37 |
| overlay seed 4 | 79.30 | **161.16** | 148.24 | 129.18 |

All eight runs routed, with no hold violation, and every held shell cell
lies in its region. The ingress clock failed in every run, in the
receiver's new entry logic (up to 10 LUT levels from the frame codes into
the frame state and the entry state), so the receiver's decode was
restructured to lose 1 to 2 levels with the same behaviour
(`runs/resets-traffic.md`). The crossing check found the QSPI reset's
new level paths into the read load unlisted, and the row's bound no
longer read as a rule after its text changed; both were mended in
`flow/crossings.py` and the specification's table. The overlay `ci`
failures were a table commit whose last clock came 10 ns after the core
left reset and was refused, because the crossing reset's registered
request holds the register file's side a cycle longer; the register file
now waits up to four reference cycles for the crossing before it refuses
a commit. A design review of the header limit found that a raise could
leave credits granted at the old charge with the sender, and a pending
limit now also withdraws every credit.

## Release run at 942e68b

After the receiver's decode was restructured, a table commit was let
wait for the core's crossing, and a pending header limit was made to
withdraw every credit, `make release` was run again from a clean clone
(`PNR_TIMEOUT=3600`).

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,306 cells) | 135 |
| pnr | fail, no run meets every clock | 844 |
| crossings | pass, 8 of 8 runs, 0 problems | 82 |
| budgets | pass, 0 of 8 runs failed | 31 |
| rates | fail, overlay `rate_small` 93.67 % (H = 444); every other run passes | 377 |
| coverage | fail on the overlay `burst` run; 97.8 % of 3,023 lines | 833 |
| smoke | pass, 48 of 48 frames in both variants | 715 |
| fourstate | pass, 7 of 7 in both variants | 125 |
| model | pass, 27 of 27 | 315 |
| formal | pass, 41 runs, 0 problems | 1,053 |
| scenarios | fail, 173 of 177 runs pass: overlay `burst` on seeds 1 to 3, overlay `burst_stall` on seed 2 | 515 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | **94.03** | 140.45 | **153.80** | **136.04** |
| label seed 2 | 88.91 | **151.88** | 147.19 | 131.25 |
| label seed 3 | **90.98** | **153.99** | 146.95 | 133.17 |
| label seed 4 | **90.08** | 146.78 | **152.23** | **145.14** |
| overlay seed 1 | 80.35 | 134.83 | **150.60** | 116.27 |
| overlay seed 2 | 88.04 | **157.63** | **156.74** | **136.05** |
| overlay seed 3 | 86.14 | 140.11 | 129.25 | **138.47** |
| overlay seed 4 | 82.05 | **153.26** | 127.19 | **137.27** |

All eight runs routed, the overlay variant on all four seeds, and no run
has a hold violation. Every held shell cell lies in its region, with 256
cells left free. The worst paths of the closest runs:

```
label-seed1   egress  -0.45 ns into u_shell.u_merger.spare_valid_TRELLIS_FF_Q.DI
label-seed4   egress  -0.15 ns into u_shell.u_link_tx.taken_valid_TRELLIS_FF_Q.CE
label-seed3   ingress -0.14 ns into u_shell.u_link_rx.code_sof_...TRELLIS_FF_Q.DI
label-seed3   SRAM    -0.01 ns into u_shell.u_counters.g_lane[1].u_update_fifo.rd_data_TRELLIS_FF_Q_18.DI
overlay-seed2 core    -0.25 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_35.DI
```

The ingress clock, which failed in all eight runs at d62f3ed, now passes
in four. The new crossings (the header limit's settled level and the
pending flag into the ingress domain) pass within their bounds in every
run. No bitstream was packed, because no run meets every clock.

The overlay `burst_stall` run on seed 2 drained every frame within 2 µs,
but every SOF of the run fell inside an `eg_fc`, flush or reset window,
so its ingress FIFO level check had no SOF to judge and failed (it judged
2 SOFs on seeds 1 and 3 and at d62f3ed). The sender measured its
reaction at 20.0 words at worst in every rate run. The placement
pictures `runs/placement-label.png` (label seed 1) and
`runs/placement-overlay.png` (overlay seed 2) are of this run.

## Release run at f4fb2c2

After the admission horizon replaced the owed-word count, a header limit
was made to take effect at once (a raise after a recall of the old
credits), the counter shell's loss count was mended, and the shell
units, the FIFO library and the chain table were changed for timing,
`make release` was run from a clean clone (`PNR_TIMEOUT=3600`). A first
run from another clean clone at the same commit lost its coverage,
smoke, four-state, model and scenario stages to a full disk; its place
and route, rates, crossings, budgets and formal stages gave the same
figures as this one.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,355 cells) | 114 |
| pnr | fail: label meets every clock on seeds 1 and 3, overlay on seed 1 only | 685 |
| crossings | pass, 8 of 8 runs, 0 problems | 73 |
| budgets | pass, 0 of 8 runs failed | 33 |
| rates | fail, overlay `rate_table_mixed` 90.42 % and `rate_table_max` 54.60 % of egress against 99 %; 21 other runs pass | 282 |
| coverage | pass, 98.1 % of 3,118 lines | 789 |
| smoke | pass, 48 of 48 frames in both variants | 693 |
| fourstate | pass, 7 of 7 in both variants | 119 |
| model | pass, 27 of 27 | 306 |
| formal | pass, 41 runs, 0 problems | 965 |
| scenarios | fail, 222 of 225 runs pass: `burst_stall` of both variants on seed 2, label `reset_core_updates` on seed 3 | 537 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | **90.60** | **152.74** | **160.57** | **152.81** |
| label seed 2 | 85.51 | 138.54 | **166.20** | **150.49** |
| label seed 3 | **93.97** | **158.05** | **159.97** | **173.40** |
| label seed 4 | 86.59 | **164.69** | 140.55 | **159.21** |
| overlay seed 1 | **90.72** | **151.33** | **158.38** | **140.17** |
| overlay seed 2 | 76.93 | **151.52** | 148.88 | **160.82** |
| overlay seed 3 | 83.12 | **152.77** | **162.63** | 132.45 |
| overlay seed 4 | 85.88 | **159.21** | **156.84** | **141.88** |

No run has a hold violation, and every held shell cell lies in its
region (195 cells left free). Bitstreams were packed from label seeds 1
and 3 and overlay seed 1. The worst paths of the runs that miss:

```
label-seed2   core    -0.58 ns into u_core.u_dispatcher.queue_one_TRELLIS_FF_Q_1.DI
label-seed2   egress  -0.55 ns into u_shell.u_link_tx.fold_crc_TRELLIS_FF_Q_4.DI
label-seed4   core    -0.44 ns into u_core.u_dispatcher.queue_one_TRELLIS_FF_Q_1.DI
label-seed4   ingress -0.45 ns into u_shell.u_ingress_entries_sync.source_reset.req_TRELLIS_FF_Q.LSR
overlay-seed2 core    -1.89 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_40.DI
overlay-seed3 core    -0.92 ns into u_core.u_chain.table_banks.write_row_TRELLIS_FF_Q_51.M
overlay-seed4 core    -0.53 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_42.DI
```

The new crossings (the ingress FIFO's entry count and `eg_fc` into the
core) pass within their bounds in every run. The label seed 4 ingress
miss is the source-side reset of the entry count's crossing, the same
far-reset path that the ing_fc hold synchronizers had before they were
held in the ingress strip.

Every frame of every scenario met 2 µs less `eg_fc` time (worst
1,708.5 ns). Unloaded latency at depth 6 and 7 was at most 643.4, 674.3,
670.0 and 694.3 ns against T_u of 666.7, 713.3, 686.7 and 733.3 ns. The
`header_limit_raise` runs read the raise in effect at 1.54 µs after the
write's end (the host's read spacing), and `header_limit_reset_fc`
admitted the first frame 0.63 µs after the release, on all three seeds
in both variants. The two `burst_stall` runs on seed 2 drained within
2 µs, but every SOF fell inside an `eg_fc`, flush or reset window, so
their check of entries not yet charged had no SOF to judge. Label
`reset_core_updates` on seed 3 never landed a core reset within a core
cycle of an update write (0 of 70 trials), so its coverage check failed;
its count checks passed. The placement pictures `runs/placement-label.png`
(label seed 1) and `runs/placement-overlay.png` (overlay seed 1) are of
this run.

## Release run at 0feab46

After the header length cache (`runs/length-cache.md`), the merger's
open-frame fix, the registered steps of the ingress frame-start and
entry counts and the block RAM rules for the cache and the ingress FIFO,
`make release` was run from a clean clone (`PNR_TIMEOUT=3600`). The
commits after 0feab46 change only a comment in the dispatcher (same
lines), documents and run records.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,377 cells) | 90 |
| pnr | fail: label meets every clock on seed 3 only, overlay on no seed | 579 |
| crossings | pass, 8 of 8 runs, 0 problems | 75 |
| budgets | pass, 0 of 8 runs failed | 28 |
| rates | fail, overlay `rate_table_max` 71.08 % of egress against 99 %; 24 other runs pass | 309 |
| coverage | pass, 98.1 % of 3,217 lines | 632 |
| smoke | pass, 48 of 48 frames in both variants | 612 |
| fourstate | pass, 7 of 7 in both variants | 121 |
| model | pass, 33 of 33 | 301 |
| formal | pass, 41 runs, 0 problems | 892 |
| scenarios | fail, 228 of 231 runs pass: `burst_stall` of both variants on seed 2, label `reset_core_updates` on seed 3 | 506 |

Routed figures, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | 79.20 | 147.19 | **158.81** | **155.59** |
| label seed 2 | 85.66 | **158.15** | **152.14** | **143.80** |
| label seed 3 | **90.58** | **157.75** | **159.11** | **146.54** |
| label seed 4 | 88.25 | **155.40** | **154.32** | **134.14** |
| overlay seed 1 | 82.00 | **159.72** | **151.93** | **155.28** |
| overlay seed 2 | 81.34 | **164.50** | **172.68** | **160.95** |
| overlay seed 3 | 81.02 | **160.31** | **160.95** | **149.48** |
| overlay seed 4 | 72.32 | 136.28 | **161.03** | **161.00** |

No run has a hold violation, and every held shell cell lies in its
region (307 cells left free). A bitstream was packed from label seed 3.
The worst paths of the clocks that miss:

```
label-seed1   core    -1.52 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_24.DI
label-seed1   egress  -0.13 ns into u_shell.u_link_tx.fold_crc_TRELLIS_FF_Q_15.DI
label-seed2   core    -0.57 ns into u_core.u_dispatcher.buffer_TRELLIS_FF_Q_79.DI
label-seed4   core    -0.22 ns into u_core.u_chain.table_banks.bank[0].word[0].slice[0].block.CEA
overlay-seed1 core    -1.09 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_8.DI
overlay-seed2 core    -1.18 ns into u_core.u_chain.table_banks.word_check_TRELLIS_FF_Q_31.DI
overlay-seed3 core    -1.24 ns into u_core.u_chain.table_banks.feed_enable_TRELLIS_FF_Q.M
overlay-seed4 core    -2.72 ns into u_core.u_chain.word_data_TRELLIS_FF_Q_21.DI
overlay-seed4 egress  -0.67 ns into u_shell.u_link_tx.term_crc_TRELLIS_FF_Q_28.DI
```

Five of the seven core misses are the chain table's bank selects into
its syndrome registers and write strobes beside the middle block RAM
rows, where a select copy took 6.25 ns of route over three tiles on
label seed 1, the congestion of README known issue 1 that now reaches
the label variant too. At f4fb2c2 the label variant met every clock on
seeds 1 and 3 and the overlay variant on seed 1, so the timing sign-off
went back in this change.

Every frame of every scenario met 2 µs less `eg_fc` time (worst
1,708.2 ns). Unloaded latency at depth 6 and 7 was at most 643.4, 674.3,
670.0 and 694.3 ns against T_u of 666.7, 713.3, 686.7 and 733.3 ns, as
before. `table_write_traffic` passed on seeds 1 to 3 in both variants,
every commit done with at most 28 core cycles (0.31 µs) of hold, and
1,877 to 2,329 of its 3,216 frames charged from the cache. The three
failing scenario runs are those of f4fb2c2, for the same reasons. The
placement picture `runs/placement-label.png` is of label seed 3 of this
run, and `runs/placement-overlay.png` of overlay seed 1.

## Release run at 2103538

`PNR_TIMEOUT=3600 JOBS=5 make release` from a clean clone at 2103538,
after the split admission check, the withdraw on a frame word during an
`eg_fc` hold, and the timing work in the chain table and transmitter,
on a machine that also ran a CI emulation and other work beside it.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,613 cells) | 283 |
| pnr | fail: no run meets every clock | 3,362 |
| crossings | pass, 8 of 8 runs | 140 |
| budgets | pass, 0 of 8 runs failed | 69 |
| rates | pass, 70 of 70 runs | 2,434 |
| coverage | fail, 97.8 % of 3,273 lines, but the lane unit bench failed in it (label) | 1,759 |
| smoke | pass, 48 of 48 frames in both variants | 1,483 |
| fourstate | fail, Icarus 13 refuses the packed array parameter of the dispatcher's depth cut | 2 |
| model | pass, 36 of 36 | 508 |
| formal | pass, 41 runs, 0 problems | 1,942 |
| scenarios | fail, 243 of 249 runs pass: overlay `credit_invented` on seeds 1 to 3, `burst_stall` of both variants on seed 2, label `reset_core_updates` on seed 3 | 1,984 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | 85.78 | **153.14** | **164.61** | **133.98** |
| label seed 2 | 80.89 | **163.45** | **159.41** | **145.37** |
| label seed 3 | 84.57 | 143.25 | **176.09** | **157.60** |
| label seed 4 | 81.18 | **158.91** | **168.61** | **135.67** |
| overlay seed 1 | 88.95 | **151.29** | **167.25** | **151.65** |
| overlay seed 2 | 81.50 | **157.51** | **171.70** | **161.55** |
| overlay seed 3 | 78.95 | **155.26** | **168.63** | **165.65** |
| overlay seed 4 | 85.16 | 132.82 | **177.68** | 129.67 |

No run has a hold violation, every held shell cell lies in its region
(207 cells left free), and no bitstream was packed. The worst paths:

```
label-seed1   core    -0.55 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_11.CE
label-seed1   core    -0.32 ns into u_core.u_dispatcher.credit_thirds_TRELLIS_FF_Q_11.DI
label-seed2   core    -1.25 ns into u_core.u_dispatcher.credit_thirds_TRELLIS_FF_Q_11.DI
label-seed3   core    -0.71 ns into u_core.u_dispatcher.credit_thirds_TRELLIS_FF_Q_10.DI
label-seed3   egress  -0.31 ns into u_shell.u_link_tx.term_four_LUT4_D_Z_LUT4_Z_3_A_TRELLIS_FF_Q.DI
label-seed4   core    -1.21 ns into u_core.u_dispatcher.buffer_TRELLIS_FF_Q_198.DI
overlay-seed1 core    -0.13 ns into u_core.g_lane[1].u_asm.hdr_data_TRELLIS_FF_Q_100.DI
overlay-seed2 core    -1.16 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_2.CE
overlay-seed3 core    -1.55 ns into u_core.g_lane[1].u_asm.overlay.datapath.residue_TRELLIS_FF_Q_23.DI
overlay-seed4 core    -0.63 ns into u_core.u_chain.table_banks.feed_row_TRELLIS_FF_Q.M
overlay-seed4 egress  -0.86 ns into u_shell.g_lane_fifo[1].u_lane_fifo.read_reset.held_TRELLIS_FF_Q.DI
```

The admission's new credit price feeds a table lookup of the credits
outstanding, the cached frames' price and their sum into one register
(`credit_thirds`); it is the worst core path on label seeds 2 and 3 and
misses on label seed 1 and overlay seeds 2 and 4 too. Splitting it over a register costs a cycle of the
credit loop (specification, D11), which was not tried in this run. The
chain table's write sequencer into the scrubber's pointer enable is the
other repeated miss; the timing work's later commits on that path were
not part of this change. The timing work's own rounds, on the tree
before the admission and withdraw changes, met the label core clock on
seeds 1 and 4 but missed ingress or egress on each, so the sign-off
stays open. Before this change the label variant met every clock on
seed 3 only.

The four-state run failed to elaborate, because Icarus 13 has no packed
array parameters. The depth cut is now looked up through a loop of
constant entries (038c52e), and `make fourstate`-equivalent runs
(`tb/top/run_icarus.sh`, both variants) then passed 7 of 7 each; the
overlay netlist has 26,422 LUT4 against 26,423 and no multiplier. Place
and route was not run again on that form.

Every rate run passes (`runs/admission-444.md`). Every scenario run
but `credit_invented` met 2 µs less `eg_fc` time (worst 1,995.8 ns, in
`header_limit_change` overlay seed 2); `credit_invented` had one frame at
2,030.3 to 2,049.5 ns on seeds 1 to 3 (README known issue 3).
`eg_fc_train` passed on seeds 1 to 3 in both variants (worst 1,387.2 ns).
Unloaded latency at depth 6 and 7 was at most 627.7, 666.8, 654.3 and
693.4 ns against T_u of 666.7, 713.3, 686.7 and 733.3 ns, and a one-layer
frame at least 17.9 ns under its depth's figure. Every frame was
dispatched at least 15.27 words after its SOF at the pins.
`table_write_traffic` passed on seeds 1 to 3, every commit held at most
29 core cycles. The lane unit bench failed in the coverage stage because
its model still held the old admission; its model was brought to the
specification after this run (`runs/lane-unit-admission.md`), and CI
passed at 505b038. The placement pictures `runs/placement-label.png`
and `runs/placement-overlay.png` are of label seed 1 and overlay seed 1
of this run.

## Release run at 3ae2015

`PNR_TIMEOUT=5400 JOBS=5 make release` from a clean clone at 3ae2015, in
6,020 s,
after the credit price split around the cache decision, the horizon's
pause from the transmitter's stop count, the restart time that `eg_fc`
pauses leave the sender, and the timing work on the chain table,
prefetch engines, transmitter and host bridge. The machine ran a few
other simulations and, for its first 25 minutes, four more
place-and-route runs beside it.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,863 cells) | 218 |
| pnr | fail: overlay seed 3 meets every clock, no other run does | 1,495 |
| crossings | pass, 8 of 8 runs | 201 |
| budgets | pass, 0 of 8 runs failed | 90 |
| rates | pass, 52 of 52 runs | 907 |
| coverage | fail, 98.0 % of 3,359 lines, but the lane unit bench failed 16 of 20 in its coverage build | 1,859 |
| smoke | pass, 48 of 48 frames in both variants | 1,529 |
| fourstate | pass, 7 of 7 in both variants | 774 |
| model | pass, 36 of 36 runs | 546 |
| formal | pass, 41 runs, 0 problems | 2,177 |
| scenarios | fail, 261 of 267 runs pass: overlay `credit_invented` on seeds 1 to 3, `burst_stall` of both variants on seed 2, label `reset_core_updates` on seed 3 | 1,422 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | 89.18 | **158.68** | **173.07** | **150.38** |
| label seed 2 | 89.51 | 136.28 | **157.46** | **153.49** |
| label seed 3 | 85.90 | **153.07** | **174.55** | **135.80** |
| label seed 4 | **91.37** | 149.54 | **184.71** | **152.25** |
| overlay seed 1 | 87.21 | **156.62** | **169.69** | **147.15** |
| overlay seed 2 | 86.51 | **150.69** | **173.16** | **152.70** |
| overlay seed 3 | **93.40** | **154.73** | **170.18** | **147.58** |
| overlay seed 4 | 85.54 | **168.78** | **169.09** | **138.93** |

No run has a hold violation, every held shell cell lies in its region
(253 cells left free), and a bitstream was packed from overlay seed 3.
The worst paths:

```
label-seed1   core   -0.10 ns into u_core.g_lane[0].u_asm.label.datapath.image_TRELLIS_FF_Q_120.LSR
label-seed2   core   -0.06 ns into u_core.u_chain.lane[0].engine.depth_TRELLIS_FF_Q.DI
label-seed2   egress -0.67 ns into u_shell.u_merger.g_head[0].slot1_TRELLIS_FF_Q_121.CE
label-seed3   core   -0.53 ns into u_core.u_dispatcher.record_sum[0]_TRELLIS_FF_Q_124.CE
label-seed4   egress -0.02 ns into u_shell.u_merger.head_valid_TRELLIS_FF_Q_1.DI
overlay-seed1 core   -0.35 ns into u_core.g_lane[0].u_shift.out_data_TRELLIS_FF_Q_116.DI
overlay-seed2 core   -0.45 ns into u_core.u_chain.table_banks.loop_row_TRELLIS_FF_Q_6.M
overlay-seed4 core   -0.58 ns into u_core.g_lane[1].u_asm.hdr_data_TRELLIS_FF_Q_102.DI
```

The rounds before this run, and one after it on the merger's slot
enable, are in `runs/pnr-seed1.md` (section With the split admission
check). The crossing check took the new stop count as a pointer crossing
of the row "Egress hold into the core" (skew 0.25 to 0.39 ns against
6.67 ns), and failed with 4 problems on overlay seed 3 when its table
row was put back to the former two-flop level from the pin.

Every rate run passes, with the table runs at every clock case and every
window of 225 frames at 99.27 % or more of egress word times. Every
scenario run but `credit_invented` met 2 µs less `eg_fc` time (worst
1,995.8 ns, `header_limit_change` overlay seed 2); `credit_invented` had
one frame at 2,030.3 to 2,049.5 ns on seeds 1 to 3. `eg_fc_train` at
most 1,373.9 ns, `eg_fc_short` at most 1,693.3 ns (overlay) and 739.6 ns
(label) at depths 6 and 7, `eg_fc_dense` at most 1,610.9 ns, with egress
busy 88.8 to 99.6 % of its free word times in the overlay variant and
about 26 % in the label variant. Unloaded latency at depth 6 and 7 was
at most 627.7, 666.8, 654.3 and 693.4 ns against T_u of 666.7, 713.3,
686.7 and 733.3 ns, a one-layer frame at least 17.9 ns under its depth's
figure, and every frame was dispatched at least 15.27 words after its
SOF at the pins. The lane unit bench passes 20 of 20 in its plain build
on this commit and fails 16 of 20 in its coverage build, one drop event
too many from its egress reset scenario on (README, known issues). The
release record of 2103538 above counted 70 rate runs; its log holds 52,
as this one does.
The placement pictures `runs/placement-label.png` and
`runs/placement-overlay.png` are of label seed 1 and overlay seed 3 of
this run.

## Release run at 4c51312

`PNR_TIMEOUT=5400 JOBS=5 make release` from a clean clone at 4c51312, in
about 3,160 s, after the admission fixes of `runs/admission-fixes.md`:
both checks formed from the price sums, each frame priced to its seventh
cycle, the deficit of payload that met `eg_fc` in place of the withdraw
on every such frame word, and the new scenarios in the scenario stage.
The machine ran CI, simulations and up to eight place-and-route runs
beside it for most of its time.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,843 cells) | 118 |
| pnr | fail: label seeds 2 and 3 meet every clock, no other run does | 749 |
| crossings | pass, 8 of 8 runs | 96 |
| budgets | pass, 0 of 8 runs failed | 38 |
| rates | pass, 52 of 52 runs | 648 |
| coverage | fail, 98.0 % of 3,401 lines, but the lane unit bench failed 16 of 20, its check of each grant still at the former check cycles | 972 |
| smoke | pass, 48 of 48 frames in both variants | 874 |
| fourstate | pass, 7 of 7 in both variants | 284 |
| model | pass, 36 of 36 runs | 259 |
| formal | pass, 41 runs, 0 problems | 941 |
| scenarios | fail, 348 of 351 runs pass: `burst_stall` of both variants on seed 2, label `reset_core_updates` on seed 3 | 1,161 |

Routed figures from `flow/sta.py`, in MHz:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| label seed 1 | 88.39 | **164.04** | **168.29** | 128.24 |
| label seed 2 | **96.39** | **162.52** | **172.62** | **152.14** |
| label seed 3 | **93.42** | **151.98** | **181.03** | **144.91** |
| label seed 4 | 82.81 | **157.65** | **168.78** | **152.72** |
| overlay seed 1 | 85.99 | **167.50** | **180.96** | **158.73** |
| overlay seed 2 | **91.74** | **164.34** | **162.02** | 128.77 |
| overlay seed 3 | 84.99 | **156.45** | **165.29** | **140.73** |
| overlay seed 4 | 88.57 | **155.74** | **169.95** | **143.27** |

No run has a hold violation, every held shell cell lies in its region
(208 cells left free), and bitstreams were packed from label seeds 2 and
3. The worst paths of the runs that miss:

```
label-seed1   core -0.20 ns into u_core.u_dispatcher.stage_queue[0]_TRELLIS_FF_Q_29.M
label-seed1   sram -0.30 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
label-seed4   core -0.96 ns into u_core.u_dispatcher.credit_table[2]_TRELLIS_FF_Q_2.CE
overlay-seed1 core -0.52 ns into u_core.u_dispatcher.room_left_TRELLIS_FF_Q_9.DI
overlay-seed2 sram -0.27 ns into u_shell.u_counters.u_ctrl.head_in_write_TRELLIS_FF_Q.DI
overlay-seed3 core -0.65 ns into u_core.u_dispatcher.change_fourth_TRELLIS_FF_Q_18.DI
overlay-seed4 core -0.18 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_2.CE
```

The label runs give exactly the figures of the round at f88d821, whose
RTL this is. Every rate run passes, with every window of 225 frames of
the table runs at 99.98 % or more. Every scenario run met 2 µs less
`eg_fc` time (worst 1,786.1 ns, label `credit_invented` seed 1), and
`credit_invented` passes on all three seeds in both variants. The new
scenarios pass on seeds 1 to 3: `credit_largest` and
`credit_largest_fast` at most 1,710.9 ns, the 36 `eg_fc_gap` runs with B
at most 692.7 ns and no credit pulse while the train lasted,
`eg_fc_rate20` and `eg_fc_rate30` at 99.98 to 100.10 % of the limiting
link in every window, and `table_rate_react20` at 99.98 % of egress.
Unloaded latency at depths 6 and 7 stayed within T_u. The three failing
scenario runs are the ones listed before this change (README, known
issue 9). The lane unit bench was brought to the new check cycles at
251c592, and `make coverage` from a clean clone at ff298a7 passed, 98.0 % of 3,401 lines with no testbench run failing.

## Release run at 4e6792d

`PNR_TIMEOUT=5400 JOBS=5 make release` from a clean clone at 4e6792d, in
about 4,700 s, after the mends of `runs/admission-ends-trains.md` and the
SRAM controller and limit pricing changes. CI ran beside it for its first
half hour, and label seeds 5 to 8 were routed from its netlist
(`bash flow/pnr.sh build/synth/label-6/encap.json OUT SEED`) beside its
simulations.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,846 cells) | 144 |
| pnr | fail: no run meets every clock | 1,016 |
| crossings | pass, 8 of 8 runs | 109 |
| budgets | pass, 0 of 8 runs failed | 50 |
| rates | pass, 52 of 52 runs | 1,272 |
| coverage | pass, 98.0 % of 3,408 lines, no testbench run failing | 1,680 |
| smoke | pass, 48 of 48 frames in both variants | 967 |
| fourstate | pass, 7 of 7 in both variants | 318 |
| model | pass, 36 of 36 runs | 323 |
| formal | pass, 41 runs, 0 problems | 1,258 |
| scenarios | fail, 486 of 498 runs pass every check | 2,633 |

Routed figures from `flow/sta.py`, in MHz, and the worst hold slack of
each run from `flow/hold.py`, the first runs whose hold was checked:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) | Hold |
|---|---|---|---|---|---|
| label seed 1 | 89.67 | **151.98** | **163.53** | **148.46** | +0.317 ns |
| label seed 2 | 82.37 | **154.11** | **166.22** | **143.37** | +0.317 ns |
| label seed 3 | 81.76 | **160.23** | **168.07** | **155.28** | +0.317 ns |
| label seed 4 | 79.65 | **162.63** | **156.08** | **149.01** | +0.317 ns |
| label seed 5 | **93.18** | **156.47** | **171.14** | **150.97** | +0.317 ns |
| label seed 6 | 85.35 | **163.96** | **172.21** | **156.54** | +0.317 ns |
| label seed 7 | 88.13 | **151.65** | 149.50 | **143.45** | +0.317 ns |
| label seed 8 | **93.07** | 148.30 | **158.45** | **140.43** | +0.317 ns |
| overlay seed 1 | 77.29 | **168.15** | **162.89** | **152.21** | +0.359 ns |
| overlay seed 2 | 85.93 | **156.52** | 146.97 | **150.76** | +0.332 ns |
| overlay seed 3 | 83.94 | **159.11** | **170.13** | **147.04** | +0.359 ns |
| overlay seed 4 | 84.88 | **158.03** | **168.86** | **158.23** | +0.317 ns |

Bold is a met clock. The reference and QSPI clocks are met in every run.
Only label seed 5 meets every clock, and `flow/pnr.sh` packed its
bitstream. Every held shell cell lies in its region (9,930 cells) in the
eight release runs. The worst core paths:

```
label-seed1   core -0.04 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_10.CE
label-seed2   core -1.03 ns into u_core.u_dispatcher.stage_queue[0]_TRELLIS_FF_Q_31.M
label-seed3   core -1.12 ns into u_core.u_dispatcher.stage_queue[0]_TRELLIS_FF_Q_30.M
label-seed4   core -1.44 ns into u_core.u_chain.scrub_pointer_TRELLIS_FF_Q_2.CE
overlay-seed1 core -1.83 ns into u_core.u_chain.scrub_state_TRELLIS_FF_Q.DI
overlay-seed2 core -0.53 ns into u_shell.u_host_bridge.increment_q_TRELLIS_FF_Q_10.DI
overlay-seed3 core -0.80 ns into u_core.u_dispatcher.slot_TRELLIS_FF_Q_20.M
overlay-seed4 core -0.67 ns into u_core.u_chain.table_banks.bank[1].word[1].slice[1].block.DIB3
```

The label seed 1 path runs from the write pointer through the table's
write collision compare (`write_taken`) and the scrubber's host hit into
its pointer's enable, with 3.96 ns of route at its start.

Every rate run passes. The 64-byte frames on a one-layer chain beside the
444-byte chain at the reset limit ran at 99.59 to 99.63 % of egress over
the run and 99.57 to 99.81 % in their worst window, where 4c51312 had
99.98 %. Every scenario run met 2 µs less `eg_fc` time, the worst at
1,996.6 ns (overlay `eg_fc_train_long`, seed 1), and unloaded latency at
depths 6 and 7 stayed within T_u (at most 627.7, 666.8, 654.3 and 693.4
ns). The new scenarios pass on seeds 1 to 3, except `walk_slots`:
`end_cache_fall` 69 of 69 and `end_early_bursts` 509 of 509 in every
build, `eg_fc_stop20` and `eg_fc_stop30` at 99.94 to 100.06 % of the
limiting link in every window, and the 60 train runs with egress in
99.95 to 100.00 % of the free word times. The twelve failing runs:

| Runs | Check | Cause |
|---|---|---|
| label `walk_slots`, seeds 1 to 3, depths 6 and 7 | D8, 6 to 41 frames with idle word times | every walk slot taken (README, known issue 10) |
| overlay `walk_slots`, seed 2 | D8, 1 frame idle one word time | not traced |
| `burst_stall`, both variants, seed 2 | FIFO entries not charged at SOF | no SOF outside the windows it leaves out, as at 4c51312 |
| `stall_long`, both variants, seed 3 | the same | the same, new since `eg_fc` no longer pauses the sender |
| label `reset_core_updates`, seed 3 | a reset within a core cycle of an update write | never met, as at 4c51312 |

The placement pictures `runs/placement-label.png` and
`runs/placement-overlay.png` are of label seed 5 and overlay seed 2.

## Release run at 9c5fde8

`PNR_TIMEOUT=5400 JOBS=5 make release` from a clean clone at 9c5fde8, in
about 4,130 s, after the walk slot and lane mends of
`runs/walk-slot-reuse.md` and the label core clock rounds of
`runs/label-timing.md`. Its `make pnr` routes seeds 5 to 8, seed 5 the
committed seed. CI ran beside it for its first 20 minutes. Label seeds 1
to 4 of the same RTL (3c4e366) were routed with `bash flow/pnr.sh
<netlist> <folder> <seed>` before it; seeds 5 to 8 of that run gave the
same figures as the release to the hundredth, so the netlist is the same.

| Stage | Result | Seconds |
|---|---|---|
| synth | pass, shell netlists identical (18,846 cells) | 145 |
| pnr | fail: the overlay variant meets no seed | 944 |
| crossings | pass, 8 of 8 runs | 98 |
| budgets | pass, 0 of 8 runs failed | 39 |
| rates | pass, 52 of 52 runs | 1,017 |
| coverage | pass, 98.0 % of 3,462 lines, no testbench run failing | 1,313 |
| smoke | pass, 48 of 48 frames in both variants | 1,009 |
| fourstate | pass, 7 of 7 in both variants | 332 |
| model | pass, 36 of 36 runs | 310 |
| formal | pass, 41 runs, 0 problems | 1,099 |
| scenarios | fail, 493 of 498 runs pass every check | 2,299 |

Routed figures from `flow/sta.py`, in MHz, and the worst hold slack of
each run from `flow/hold.py`:

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) | Hold |
|---|---|---|---|---|---|
| label seed 1 | **95.34** | 143.49 | **160.59** | **154.37** | +0.317 ns |
| label seed 2 | 86.84 | **165.56** | **169.72** | **156.10** | +0.317 ns |
| label seed 3 | **93.15** | **155.11** | **150.94** | **139.68** | +0.317 ns |
| label seed 4 | 87.39 | **165.26** | **180.21** | **139.43** | +0.317 ns |
| label seed 5 | **93.82** | **162.81** | **151.79** | **158.33** | +0.317 ns |
| label seed 6 | 80.65 | **158.78** | **168.44** | **149.95** | +0.317 ns |
| label seed 7 | 86.44 | **151.08** | **174.22** | **138.77** | +0.332 ns |
| label seed 8 | **92.57** | **155.69** | **160.51** | **150.47** | +0.359 ns |
| overlay seed 5 | 78.16 | 141.78 | **165.70** | **145.86** | +0.317 ns |
| overlay seed 6 | 75.34 | **167.45** | 145.84 | **148.15** | +0.317 ns |
| overlay seed 7 | 85.27 | **168.18** | **158.91** | **153.40** | +0.317 ns |
| overlay seed 8 | 84.07 | 144.03 | **173.37** | **158.45** | +0.317 ns |

Bold is a met clock; seeds 1 to 4 are the runs before the release. The
reference and QSPI clocks are met in every run, and hold is met in every
run. The label variant meets every clock on the committed seed 5 and on
seed 8 of the release, and on seed 3 of the runs before it, and
`flow/pnr.sh` packed the bitstreams of seeds 5 and 8. Every held shell
cell lies in its region (9,930 cells) in the eight release runs. The
worst core paths of the failing label runs:

```
label-seed6   core -1.29 ns into u_core.u_dispatcher.free_base_TRELLIS_FF_Q_11.M
label-seed7   core -0.10 ns into u_core.u_dispatcher.padded_bytes_TRELLIS_FF_Q_1.DI
overlay-seed5 core -1.68 ns into u_core.g_lane[0].u_shift.state_TRELLIS_FF_Q_4.DI
overlay-seed6 core -2.16 ns into u_core.u_chain.word_data_TRELLIS_FF_Q_42.DI
```

Label seed 1 misses egress by 0.30 ns from the lane FIFO's read hold
(`read_reset.held`) through 3.98 ns of route into the merger's take.

Every rate run passes: 64-byte packets at the largest header 99.98 % of
egress in both variants, every header-limit run 99.98 % of egress or
100.00 % of ingress, 64-byte packets beside the 444-byte chain at the
reset limit 99.56 to 99.62 % over the run and 99.50 to 99.91 % in the
worst window at four clock cases, and ingress 100.00 % at S = 1,600 and
9,216. `rate_mix` meets D8 in both variants. The worst frame of all
scenario runs left at 1,996.6 ns (overlay `eg_fc_train_long`, seed 1),
as at 4e6792d, and unloaded latency stayed within T_u (at most 627.7,
666.8, 654.3 and 693.4 ns, the same as at 4e6792d). `walk_slots` passes
on seeds 1 to 3 in every build it runs in. The five failing runs are
those of 4e6792d less `walk_slots`:

| Runs | Check | Cause |
|---|---|---|
| `burst_stall`, both variants, seed 2 | FIFO entries not charged at SOF | no SOF outside the windows it leaves out |
| `stall_long`, both variants, seed 3 | the same | the same |
| label `reset_core_updates`, seed 3 | a reset within a core cycle of an update write | never met, 0 of 70 trials |

The placement pictures `runs/placement-label.png` (label seed 5) and
`runs/placement-overlay.png` (overlay seed 7) are of this run.
