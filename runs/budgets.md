# External interface budgets against the routed runs

`flow/budgets.py` reads a routed run's `routed.sdf` strictly, traces each
link's capture or launch clock from its pad or PLL through the clock cells
to every IDDRX2F and ODDRX2F, walks the QSPI inputs forward and the read
outputs back to their registers, traces the reference to every PLL, and
compares nine figures with the limits in the engine interface document
(Engine interface, section Routed figures). `make budgets` runs it on every
folder under `build/pnr`. The budgets, with every assumed figure, are in
the same document, section Timing budgets.

## Runs

| Run | Command | Netlist |
|---|---|---|
| label, seeds 1 to 4, and overlay, seed 1, of commit 88c4dad | `flow/pnr_all.sh` at 88c4dad | that commit |
| overlay, seed 1, shell placed freely (build folder `build/pnrx/overlay-ref`) | `bash flow/pnr.sh build/synth/overlay-6/encap.json build/pnrx/overlay-ref 1` | RTL of cc21b54, found by recomputing the synthesis input stamp of the run's netlist for each commit |
| label, seed 1, of commit a7f86b2 | `bash flow/synth.sh label 6`, then `bash flow/pnr.sh build/synth/label-6/encap.json build/pnr/label-seed1 1` | that commit, shell in its strip regions |
| label and overlay, seed 1, with the floorplan of commit 942bb47 (build folders `build/pnrx/label-r2` and `build/pnrx/overlay-r2`) | `flow/pnr.sh` on seed 1 | not kept, so the commit rests on the host region (x 1 to 12, y 34 to 50) that the runs printed, which 942bb47 introduced; 942bb47 has the RTL of ad8a20a, and the run record Shell placement: identical shell, fixed regions names the same commit |

Not checked, because they have no SDF:

- overlay seeds 2 to 4 of 88c4dad, which stopped at the time limit
  (`routed.sdf: missing`)
- build folder `build/pnrx/overlay-regions`, stopped at its
  2,400 s limit (exit 124)
- build folder `build/pnrx/label-fixed`, the label run given the shell sites of the
  cc21b54 overlay run, which stopped in placement with `Assertion
  failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)`
- overlay seed 1 of a7f86b2 (same command as the label run), which router2
  did not finish. Its overused wires went from 26 at iteration 293 to 59
  at 514, 110 at 600 and 390 at 631, and the run was stopped by hand
  after 4,101 s (exit 143).

The label run of a7f86b2 routed and missed the core, egress and SRAM
clocks (80.62, 116.09 and 125.00 MHz in `sta.txt`). `make budgets` with
the two a7f86b2 runs under `build/pnr` ends with `budgets: 2 of 2 runs
failed`, the label run on the read path and the overlay run for want of
an SDF.

## Figures

Limits and figures in ns, each the worst over the run's paths, and the
range over the seeds where a column has several runs.

| Figure | Limit | label 88c4dad, seeds 1 to 4 | overlay 88c4dad, seed 1 | overlay cc21b54, seed 1 | label a7f86b2, seed 1 | label 942bb47, seed 1 | overlay 942bb47, seed 1 |
|---|---|---|---|---|---|---|---|
| `ingress_pair_skew` | 0.32 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| `egress_pair_skew` | 0.34 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| `egress_clock_to_data` | 0.17 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| `qspi_input_setup` | 3.80 | 1.86 to 2.15 | 1.93 | 2.54 | 2.14 | 2.16 | 2.58 |
| `qspi_input_hold` | 9.30 | -0.31 to -0.08 | -0.18 | -0.50 | -0.24 | -0.42 | -0.28 |
| `qspi_select_setup` | 9.80 | 2.83 to 3.50 | 3.18 | 3.23 | 4.20 | 3.75 | 3.67 |
| `qspi_output_delay` | 1.00 | 2.07 to 2.25 | 2.18 | 2.36 | 2.53 | 2.17 | 2.48 |
| `qspi_enable_delay` | 1.00 | 2.51 to 2.81 | 2.76 | 3.12 | 3.37 | 2.85 | 2.85 |
| `reference_to_pll` | 5.00 | 3.81 | 3.81 | 3.81 | 3.81 | 3.81 | 3.81 |

Every run fails the check, on the two read-path figures. From the label
run of a7f86b2:

```
budgets: build/pnr/label-seed1: ingress_pair_skew        0.000 ns  limit   0.320 ns  pass  (all 13 alike)
budgets: build/pnr/label-seed1: egress_pair_skew         0.000 ns  limit   0.340 ns  pass  (all 17 alike, banks of 12 and 6 pins)
budgets: build/pnr/label-seed1: qspi_output_delay        2.534 ns  limit   1.000 ns  OVER  (u_shell.qspi_out_TRELLIS_FF_Q_2 to qspi_io[2])
budgets: build/pnr/label-seed1: qspi_enable_delay        3.368 ns  limit   1.000 ns  OVER  (u_shell.qspi_oe_TRELLIS_FF_Q to qspi_io[1])
budgets: build/pnr/label-seed1: 2 figures over budget
```

The link figures are 0 because nextpnr's ECP5 model gives the same fixed
wire delays to every pair, for example:

```
(INTERCONNECT ing_data\[5\]\$tr_io/O ing_data\[5\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
(INTERCONNECT ing_clk\$tr_io/O u_shell.u_ingress_io.edge_sync/ECLKI (250:250:250) (250:250:250))
(INTERCONNECT u_shell.u_egress_io.edge_sync/ECLKO u_shell.u_egress_io.bank_clk\$eclk3_0\$buffer/ECLKI (200:200:200) (200:200:200))
(INTERCONNECT u_shell.u_egress_io.edge_sync/ECLKO u_shell.u_egress_io.bank_clk\$eclk2_0\$buffer/ECLKI (200:200:200) (200:200:200))
```

so the link checks catch a change of structure (a pair off the edge
clock, a second ECLKSYNCB, outputs on one bank buffer) rather than a
routed skew. The reference reaches every PLL through general routing to
a global buffer (`clk_ref$tr_io/O` to `$gbuf$clk_ref$TRELLIS_IO_IN/CLKI`,
3.218 to 3.807 ns), in every run, although A24 is the dedicated input of
the upper-right PLL where the SRAM PLL sits.

## Read path from the I/O cells

The release runs of commit 9b74d71 (`build/pnr-base`, label and overlay
seed 2, checked with that commit's `flow/budgets.py`) were over the read
path limit of 1.00 ns:

```
budgets: build/pnr-base/label-seed2: qspi_output_delay        2.222 ns  limit   1.000 ns  OVER  (u_shell.qspi_out_TRELLIS_FF_Q_1 to qspi_io[1])
budgets: build/pnr-base/label-seed2: qspi_enable_delay        2.629 ns  limit   1.000 ns  OVER  (u_shell.qspi_oe_TRELLIS_FF_Q to qspi_io[1])
```

The time went into the fabric. Of the 2.22 ns, 0.25 ns is the fixed wire
from the `qspi_sck` pad to its global buffer and the rest is the read
register's clock to output and its route across the host region to the
pad. The enable was one register driving all four pads through the
inverter LUT that nextpnr puts in front of an inferred tristate.

Commit 83bed47 launches the read data and its enable from the output and
tristate registers in each pin's I/O cell. Each `qspi_io` pin has its own
`BB` buffer in `encap_top` and its own release register, as the SRAM data
pins do, and the output and release registers share the transfer reset,
which is asynchronous as before. `nextpnr-ecp5` packs all four pairs
(`IOLOGIC component u_shell.u_qspi.g_release[3].release_bit_TRELLIS_FF_Q
connected to PIO Bel X0/Y41/PIOD`), with the output register inverted
onto the falling edge (`CLKOMUX INV`), and a small test design of the
port alone packed a bitstream with `ecppack`. The launch stays on the
falling edge. A rising-edge launch gives 10.5 ns of setup, but the
host's 1.0 ns hold then needs 1.2 ns from its own edge back to its pins,
and only 0.95 ns of that (two board flights and the routed figure) has a
figure, because the budget gives the buffers and clock tree no minimum.

The SDF gives the I/O cell registers a setup check but no clock to
output delay, so the budget now assumes 0.5 ns for it, and the limit
falls from 1.00 to 0.50 ns. No other assumed figure changed.
`flow/budgets.py` now requires each read pin's data and enable to leave
from a register in its I/O logic cell on the `qspi_sck` clock, and takes
the routed figure as the clock path to that cell and its wire to the pad.

| Run | Read data | Output enable | Limit |
|---|---|---|---|
| label 9b74d71, seed 2 | 2.222 | 2.629 | 1.00 |
| overlay 9b74d71, seed 2 | 2.251 | 2.631 | 1.00 |
| label 83bed47, seed 2 | 0.350 | 0.300 | 0.50 |
| overlay 83bed47, seed 2 | 0.350 | 0.300 | 0.50 |
| overlay 83bed47, seed 3 | 0.350 | 0.300 | 0.50 |
| label 7df73af, seed 2 | 0.350 | 0.300 | 0.50 |
| overlay 7df73af, seed 7 | 0.350 | 0.300 | 0.50 |

Figures in ns, `python3 flow/budgets.py RUN` with the script and document
of each commit. Every other figure of these runs passes. The QSPI input
figures moved by up to 0.45 ns from run to run and keep at least 1.3 ns
of their limits.

Bad inputs, each a copy of the label 83bed47 SDF, all exit 1:

| Bad input | Result |
|---|---|
| setup checks of `TXDATA0` removed from the I/O logic of `qspi_io[2]` | `qspi_io[2] IOLDO does not leave from a register in g_qspi_pad[2].u_pad$IOL` |
| I/O logic of `qspi_io[0]` clocked from the reference buffer | `qspi_io[0] IOLDO is launched on clk_ref$tr_io/O, not the qspi_sck pad` |
| wire from the I/O logic of `qspi_io[2]` to its pad at 700 ps | `qspi_output_delay 0.950 ns limit 0.500 ns OVER` |
| pad of `qspi_io[1]` named as before the `BB` buffers | `qspi_io[1] reaches no flop on the QSPI clock` |

The new script cannot check the runs recorded above, whose pads carry
the old names, and fails them in the same way.

The I/O cell registers also became receivers of two crossings.
`python3 flow/crossings.py --netlist build/synth2/label-6/encap.json
build/pnr2/label-seed2` failed the label run of 7df73af with four
problems, one for each pin, such as `unlisted crossing reference to QSPI
into g_qspi_pad[0].u_pad$IOL: 2 paths, worst 6.15 ns`, one path the read
data and one the QSPI reset into the cell's LSR. Commit 3eddb67 lists the
cells under the rows Host read data and QSPI reset, and the run then
passes with 0 problems, the read data held 3.56 ns against its 80 ns.
The overlay run of 7df73af on seed 7 passes as well (3.37 ns).

## Cause and fix while writing the check

The first limit reader took every line of the interface document that
began with a name in double backquotes, and it stopped on a prose line
of the ingress budget that begins with `ing_fc`. It now reads only the
section Routed figures, up to the next heading, and still fails on an
unparsed limit inside it.

A first draft also had an ingress clock lead figure (clock path less data
path, against the DELAYF range) and an egress bank skew figure. The
first was dropped because the DELAYF range of 127 taps exceeds one bit,
so any lead can be centred and word alignment takes whole bits. The
second is contained in the clock to data figure, since `eg_clk` sits in
bank 3 and six data pairs in bank 2.

Several budget tables first wrapped their first column onto a second
line, which docutils reads as a second row. They are list tables now,
and all four documents parse without a warning in docutils 0.19.

| Input | Before | After |
|---|---|---|
| `doc/interface.rst` with the budget section | `ERROR ...interface.rst:392: unparsed limit leaves for ing_fc` | 9 limits read |
| tables with a wrapped first column | read as extra rows | one row each |

## Bad inputs seen to fail

Each copy was checked with `python3 flow/budgets.py` (and `--doc` for the
document copies) at the commit of this record. Every one exits 1.

| Bad input | Result |
|---|---|
| SDF with one delay written `(50:50)` | `routed.sdf:61772: unparsed delay (50:50)` |
| SDF without the pad to I/O logic wire of `ing_data[5]` | `no route from ing_data[5]$tr_io/O to ing_data[5]$tr_io$IOL/PADDI` |
| SDF with the delay path of `ing_data[5]` at 450 ps | `ingress_pair_skew 0.350 ns limit 0.320 ns OVER (ing_data[0] to ing_data[5])` |
| SDF with bank 2's outputs moved onto bank 3's edge clock buffer | `egress outputs sit on 1 edge clock buffers, not the two of banks 2 and 3` |
| run folder without `routed.sdf` (overlay seed 2 of 88c4dad) | `routed.sdf: missing` |
| document without the `qspi_enable_delay` row | `routed figure qspi_enable_delay has no budget row` |
| document with an extra row `reference_jitter` | `budget rows with no routed figure: reference_jitter` |
| document with the limit `0.3x` | `interface.rst:604: unparsed limit 0.3x for ingress_pair_skew` |
| document without the section Routed figures | `no section Routed figures` |
| pinout with `qspi_io[0]` as LVDS (`flow/pin_table.py --check`) | `bank 7 carries both 3.3 V and 2.5 V standards` |
| pinout with `eg_fc` moved to M21 | `doc/pins_table.inc differs from the pinout` |
| pinout with `clk_ref` on Z99 | `clk_ref: Z99 is not a ball of CABGA554` |

## Not checked

- Every ECP5 figure of the link budgets (capture window, transmit skew,
  edge clock insertion and spread, bridge skew, DELAYF tap) is assumed.
  The two data sheet figures were taken from the worked examples of the
  high-speed I/O technical note at its highest edge clock rate, not read
  from the data sheet for speed grade 8. No tool here reports I/O timing.
- The read path meets its limit only by 0.15 ns, and that margin rests
  on the assumed 0.5 ns clock to output of the I/O cell registers.
- The hold of read data at the host is not checked. With the falling
  edge launch it has about half a clock, which no routed figure can use
  up.
- The SDF's setup and hold of a fabric register's M input are taken as
  written (setup 0, hold about 0.2 ns).
- Chip select setup is measured against each register's own clock edge,
  so registers clocked on the falling edge are judged half a clock early.
- The jitter that the reference picks up in general routing is not known,
  and the 5 ns limit on that route is assumed.
- No run yet uses the floorplan of 18c1eb7 (the table's new word order)
  or the RTL of d6fbefb, and the overlay variant of a7f86b2 has no routed
  run.
- `flow/compare_shell.py --runs` finds one QSPI LUT
  (`u_shell.u_qspi.request_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_LUT4_Z`)
  outside the host region in both runs of 942bb47 (x 25, y 31 and x 24,
  y 35), where the run record Shell placement: identical shell, fixed regions says every region cell is
  inside its region.
