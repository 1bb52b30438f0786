# Shell placement: identical shell, fixed regions

The shell is made identical by construction first. `flow/synth.sh`
synthesizes `encap_shell` alone, with no parameter, and puts the same
netlist into both variants before the final flatten. The variant and depth
that the `ID` register shows now come from core ports. At commit cc21b54
the two shell netlists are byte-identical (15,546 cells) and
`flow/compare_shell.py` finds every shell cell, with its type and
parameters, in both flattened netlists. A copy of the overlay shell with
one LUT's INIT changed was seen to fail the check (`the two shell netlists
differ`, exit 1). The check runs in `make synth`, so CI runs it.

Synthesizing the shell apart costs about 1,000 LUTs in the label variant
at cc21b54 (20,161 against 19,161 at 88c4dad), mostly where the core took
the register file's decoded 576-bit flip mask; commit 18c1eb7 replaces
that mask by the 19 injection bits.

## Attempts to hold the shell

Every run below is `flow/pnr.sh`, seed 1, static placer, router2.

| Attempt | Netlist | Method | Result |
|---|---|---|---|
| 1 | 7864567 (earlier, `runs/pnr-floorplan.md`) | rectangular regions on every unit, core included | strict legaliser stalls, no placement |
| 2 | cc21b54, label | the 16,014 shell cells of the overlay run fixed site by site (`SHELL_BELS`) | legalised 17,701 cells, then nextpnr aborted in annealing: `Assertion failure: index < length (relptr.h:56)` |
| 3 | cc21b54, overlay | regions on the shell units only (ingress, egress, SRAM, and a host region with the register file and host bridge), core free | placed; routing had 62 to 71 wires overused at iteration 193 and was stopped at 2,400 s |
| 4 | 942bb47, both | as 3, but the host region holds only the QSPI port | both routed, every region cell inside its region |

The overuse of attempt 3 sat at x 24 to 48, y 40 to 56
(`flow/analyze_placement.py --congestion`), on the table write data
(`table_data`, `bank_data`) and the host request bus: held near bank 7,
the register file's 512-bit staging registers and the host bridge's copy
crowd the routing where it meets the table in row 46. The same effect had
kept the register file out of the old QSPI region. The register file and
host bridge are therefore left free.

Attempt 2 is kept as an option of `flow/floorplan.py` (`SHELL_BELS`)
because the abort may be a fault of this nextpnr build rather than of the
method, but it is not used.

## Figures

Routed figures of the last two runs, MHz (`flow/pnr.sh`, seed 1):

| Run | Core (90) | Egress (150) | Ingress (150) | SRAM (133.33) |
|---|---|---|---|---|
| overlay, shell free, cc21b54 | 81.51 | 129.80 | 152.60 | 134.92 |
| label, regions, 942bb47 | 81.59 | 123.96 | 168.63 | 107.39 |
| overlay, regions, 942bb47 | 68.02 | 123.53 | 153.37 | 142.37 |

The overlay core fell with the regions at 942bb47, on the table write
strobes (-3.59 ns) and the write sequencer's host take (-3.11 ns), both
of which commit 18c1eb7 rebuilds. The regions do not touch the core, so
a single seed does not say whether they cost core timing. The full set
of seeds on the current design is in `runs/pnr-release.md`.

The regions are in `flow/shell_regions.py`, shared by the floorplan and
by `flow/compare_shell.py`, which `make pnr` runs on every routed folder.

| Region | Tiles (x0, y0, x1, y1) | Shell units |
|---|---|---|
| ingress | 1, 50, 20, 93 | `u_link_rx`, `u_ingress_io` |
| egress | 100, 18, 125, 90 | `u_link_tx`, `u_merger`, `u_egress_io` |
| SRAM | 25, 1, 50, 34 | `u_counters` |
| host | 1, 34, 12, 50 | `u_qspi` |

Block RAMs of the shell are fixed to sites by the floorplan in both
variants, as before.

## Cells named after other logic, and cells left outside

The release runs at 206728e left 4 to 22 shell cells outside their
regions in every run (`make release`, seeds 1 to 4). Each was a register
of `rtl/shell/reg_file.sv` or a LUT of its read path that synthesis had
named after a counter or QSPI net (`u_counters.u_ctrl.slice_head`,
`u_qspi.request`), except one `u_ingress_io.taps_meta` register one tile
outside the ingress strip. Two changes followed (8566474):

- The floorplan leaves free every register whose source is another shell
  file and every LUT whose whole fan-out leaves its unit without reaching
  a register, I/O cell or block RAM of it, and `flow/compare_shell.py`
  derives the same list from the synthesized netlist and fails if the two
  differ or if the variants differ.
- `flow/pre_route.py` moves a held cell that the placer left outside its
  region to the nearest legal free site inside, before routing.

On the placements of the integration netlist at seed 2 (placement only)
the first change left 1 cell outside in the overlay variant and the
second moved it in. In the release run at 720e1fc every held cell of all
eight runs lay in its region (9,519 cells, 73 left free).

| Check | Bad input | Result |
|---|---|---|
| Floorplan list against the netlist | a run folder whose free-cell list lacks one name | `the floorplan left other cells free than the netlist gives`, exit 1 |
| Missing list | a run folder without `shell_glue.csv` | `no list of free cells from the floorplan`, exit 1 |
