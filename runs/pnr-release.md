# Place and route of the release candidate

`bash flow/pnr_all.sh build/pnr-r3 "1 2 3 4"` on the netlists of
`make synth` at commit 83d9526 (credit admission, the pointer-word read
loop, the egress read stage, the SRAM changes, the shell synthesized
alone and held in its regions). Static placer, router2, nextpnr 0.11.
Figures are the routed ones of `flow/sta.py` from each run's SDF, in MHz.

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) | Reference, QSPI | Hold |
|---|---|---|---|---|---|---|
| label seed 1 | 81.83 | 124.29 | 151.01 | 129.63 | pass | 0 violations |
| label seed 2 | **91.12** | 115.23 | 149.99 | 128.87 | pass | 0 |
| label seed 3 | 79.38 | 124.42 | 140.33 | 126.20 | pass | 0 |
| label seed 4 | 80.91 | 129.75 | 149.39 | **136.43** | pass | 0 |
| overlay seed 1 | not routed | | | | | |
| overlay seed 2 | 74.90 | 114.61 | 146.24 | 130.01 | pass | 0 |
| overlay seed 3 | 68.76 | 120.08 | 142.15 | 132.22 | pass | 0 |
| overlay seed 4 | 72.65 | 117.16 | 148.92 | 115.00 | pass | 0 |

No run meets every clock, so no bitstream was packed. Overlay seed 1 was
still overusing 676 wires at router iteration 103 and was stopped, as a
run that does not route. The label core met 90 MHz on seed 2, and the
label SRAM clock on seed 4.

## Causes

- Core. The worst paths end in the table's feed-forward word syndrome
  registers (`table_banks.word_check`, -1.11 ns on label seed 1) and in
  the write sequencer's per-word flip decode (`word_flip`, -3.43 ns on
  overlay seed 3), with the lane shifters' payload FIFO pointers and the
  dispatcher behind them. The first two come from the rebuilt read loop
  and its injection decode at the sequencer, which now sits far from the
  held injection bits.
- Egress. Every failing path is the loop from a lane or order FIFO read
  stage through the merger's decision back into the read stages
  (`hold_next`, `stage_valid`), 8 to 10 LUT levels in 6.67 ns. The
  registered head flags took the decode out of it, but the read advance
  still depends on the merger's decision in the same cycle.
- Ingress. Registering the credit driver's requests (83d9526) brought
  ingress from 125.31 to 141.38 MHz (958b9d4) to 140.33 to 151.01 MHz.
  What is left ends in the driver's run counter.
- SRAM. The controller's set compare into `head_in_write`, -0.06 to
  -1.20 ns.

## Checks on the same runs

- `python3 flow/crossings.py build/pnr-r3/label-seed1
  build/pnr-r3/overlay-seed2`: both pass with 0 problems, every crossing
  of the specification's table found and inside its bound. The largest
  gray skew is 1.84 ns (`UNCHARGED_FRAMES` count, against 6.67 ns), the
  largest held-data delay 13.10 ns (host request, against 80 ns). Before
  this run the table lacked the counter-loss crossings and the gearing
  reset row had no bound the check could apply; both were added.
- `python3 flow/budgets.py` on the same two runs: both fail on the QSPI
  read data (2.26 and 2.25 ns) and output enable (3.13 and 2.63 ns)
  against 1.0 ns; every other figure passes.
- `flow/compare_shell.py` (the last step of `flow/pnr_all.sh`): the
  shell netlists of both variants are identical (17,346 cells) and found
  whole in both flattened netlists, and at least 8,878 of the 8,880
  cells of the region units sit in their regions in every run. One or
  two LUTs lie one to four tiles outside their region in label seeds 1
  to 3 (`u_counters.answer_last`, `u_link_rx.out_sof`) and overlay seed 3
  (`u_link_rx.out_sof`), so the check fails on those four runs. The cause
  was not traced; each is a LUT whose name joins two units' logic.

## Earlier rounds this release

| Round | RTL | Core | Egress | Ingress | SRAM |
|---|---|---|---|---|---|
| `build/pnr`, seeds 1 to 4 | 18c1eb7, no credit admission | 77.01 to 84.87 | 110.85 to 129.25 | 149.48 to 172.50 | 114.44 to 137.53 |
| `build/pnr-final`, seeds 1 to 4 | 958b9d4, credit admission | 74.29 to 88.15 (6 runs) | 109.22 to 125.50 | 125.31 to 141.38 | 119.89 to 149.10 |

Overlay seed 2 of the 18c1eb7 round and overlay seeds 1 and 2 of the
958b9d4 round did not finish routing and were stopped. The placement
pictures of these runs have since been replaced by those of the release
runs (`runs/release-1.0.md`).
