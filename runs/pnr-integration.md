# Place and route while the timing fixes were merged

The unit fixes of this release were made side by side and merged in
steps. Each step below was placed and routed with `flow/pnr.sh` (static
placer, router2, nextpnr 0.11) on netlists of `flow/synth.sh`, and its
figures come from `flow/sta.py` on the routed SDF, in MHz. Targets are
core 90, egress 150, ingress 150 and SRAM 133.33.

## Baseline

The RTL of 9b74d71 (the same as that of 83d9526) was routed again on
label seeds 1 and 2 and overlay seeds 2 and 3 into `build/pnr-base`. Every
figure equals that of `runs/pnr-release.md`, so the flow is repeatable
on this machine.

| Run | Core | Egress | Ingress | SRAM |
|---|---|---|---|---|
| label seed 1 | 81.83 | 124.29 | 151.01 | 129.63 |
| label seed 2 | 91.12 | 115.23 | 149.99 | 128.87 |
| overlay seed 2 | 74.90 | 114.61 | 146.24 | 130.01 |
| overlay seed 3 | 68.76 | 120.08 | 142.15 | 132.22 |

## First merge, not routed

The first merge of the egress, table, lane, SRAM and crossing branches
(as they stood at 9fd3fd6) routed on none of the four seeds. Router2 kept
between 1,300 and 1,700 overused wires after 60 to 420 iterations, where
the baseline had fewer than 50 after 60. The overuse sat at the left end
of block RAM row 46, on the table write nets (`word_stage`,
`fetch_stage`, `write_coded`), the register file's request nets and the
block RAM outputs, and on label seed 1 also between the SRAM region and
lane 0. The runs were stopped.

## Which change congests

Four overlay seed 2 runs were started from the main of b1519d9, which
had the crossing and receiver changes but none of the timing branches:

| Run | Overused wires at iteration 10, 20, 30, 40, 50 | Result |
|---|---|---|
| main | 2,243, 570, 264, 172, 65 | routed after 312 iterations: core 74.42, egress 121.95, ingress 133.60, SRAM 124.91 |
| main with the bank clear and XOR merge of the table (ff405c2) | 2,738, 801, 369, 326, 338 | stopped |
| as above with the registered coded word (eee1108) | 2,849, 886, 587, 538 | stopped |
| main with the whole table branch | 2,652, 623, 331, 298, 295 | stopped |

Clearing each unread table bank through its block RAM output reset and
merging the banks with XOR gives every one of the 96 table blocks a
reset net from the bank selects and moves the merge into the routing at
the ends of rows 46 and 70, where the write path and the register file
already crowd. The table branch's own full-size runs did not route in
the overlay variant either. Those table commits were therefore left out,
and only the one-hot chunk select of the overlay funnel (1581d0b) and
the chain core's out-of-context wrapper were taken from that branch.

## Second merge

`integ2` at 4559874 is the main of b1519d9 with the egress branch at
fae5c56 (merger head registers), the lane branch at 25772dc (dispatcher
and shifter enables, payload FIFO flags), the SRAM branch at 7b508ce
(set compare in two steps, credit driver registers, QSPI read from the
I/O cells) and the funnel chunk select.

| Run | Core | Egress | Ingress | SRAM | Routed after |
|---|---|---|---|---|---|
| label seed 1 | 85.16 | 140.43 | **155.26** | **142.47** | 80 iterations |
| label seed 2 | **96.90** | 126.92 | 147.91 | **151.40** | 95 iterations |
| overlay seed 2 | 63.25 | 137.10 | 116.66 | **147.49** | 108 iterations |
| overlay seed 3 | not routed, 543 overused wires at iteration 128, stopped | | | | |

The SRAM clock now passes in every routed run. The label core passes on
seed 2. What fails:

- Overlay core, -4.70 ns: the table's feed-forward syndrome registers
  (`word_check`), from a bank select register about 10 ns of route away.
  This is the path the left-out table commits removed.
- Egress: the merger's head register enables from the order head
  (-0.45 ns, label seed 1) and the transmitter's tail logic into
  `held_data` (-1.21 ns, label seed 2).
- Ingress, overlay seed 2: 100 endpoints of the receiver's output
  registers, from the training state through the write-off decision.
  The receiver change merged next (bd82f13) registers that decision a
  cycle ahead.

`compare_shell.py` found 8 and 14 shell cells outside their regions on
label seed 2 and overlay seed 2. They are register file registers and
LUTs that synthesis named after counter nets (`u_counters.answer_last`,
`u_ctrl.slice_head`), with `rtl/shell/reg_file.sv` as their source.
