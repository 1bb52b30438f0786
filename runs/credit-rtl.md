# Frame-start credits in the RTL

The ingress is now admitted by frame-start credits. The dispatcher grants
a credit while the owed count plus the credit charge Q stays at or below
the admission limit L and fewer than 8 credits are outstanding, and adds
Q at the grant. Its grant count crosses into the ingress domain as a gray
count, and the credit driver (`rtl/shell/credit_driver.sv`) turns each
step into a 2-word pulse on `ing_fc`. The driver also drives the pause
and the withdraw, keeps the unused-credit count and writes a write-off
entry into the ingress FIFO at a conclusive IDLE_EMPTY. The receiver
decodes IDLE_EMPTY, reports SOFs and idle codes to the driver and drops
whole any frame whose SOF finds no unused credit. The shell takes no
variant figure. Q comes from the largest header in the dispatcher and L
from `encap_top` (194, 188, 191 and 185 words).

Two counting gaps were closed in the same logic. The dispatcher no longer
clears its owed count during a flush. Words of frames that a flush
discards stay counted until the engine is found empty (nothing in the
dispatcher, the lanes, the lane output and order FIFOs, no frame open at
the egress pins, no egress word sent and `eg_fc` low for 32 egress
cycles), and the count is then set to Q times the credits outstanding.
Frames lost inside the ingress FIFO at a crossing reset are counted under
`DROP_FLUSH`. The receiver counts frame starts written with a count that
takes no reset, and the dispatcher takes its first sample after the
crossing returns, less the starts it has read.

## Runs

The RTL of commit af1ca0c is the final one. The receiver, the driver and
the shell have not changed since commit fedb4dd, so the runs of those
units at fedb4dd stand for it. All runs use seed 1 unless the row says
otherwise.

| Check | Command | Commit | Result |
|---|---|---|---|
| lint, both variants | `make lint` | af1ca0c | clean |
| every unit testbench | `make unit` | fedb4dd | all passed (link 6,355 checks, credit 33, lane 7 scenarios) |
| lane path, overlay and label | `VARIANT=1 bash tb/unit/lane/run.sh`, `VARIANT=0 ...` | af1ca0c | 7 passed, 0 failed each |
| top level `ci`, label and overlay | `bash tb/top/run.sh --variant V --scenario ci` | af1ca0c | 30 passed, 0 failed each |
| top level `credit_lost`, `credit_invented`, `credit_withdraw`, both variants | `bash tb/top/run.sh --variant V --scenario S` | af1ca0c | 27, 25 and 26 passed, 0 failed in each variant |
| top level `reset_core`, `reset_ingress`, `reset_egress`, both variants | as above | af1ca0c | 30, 27 and 29 passed, 0 failed in each variant |
| synthesis of both variants | `make synth`, then `cmp` of the two `shell.json` | af1ca0c | both built, shell netlists identical; label 20,776 LUT4 and 17,550 FF, overlay 23,948 LUT4 and 22,643 FF |
| planted faults | `make mutants` | af1ca0c | 4 of 4 caught (M003 host, M004 pins, M006 lane, M007 link), 3 listed as equivalent |

The top-level scenarios come from the testbench of the credit scheme,
merged in at commit 300d229. Before that merge, the older `ci` scenario
passed 22 of 23 checks in each variant at fedb4dd. Its one failure was
the check that the first SOF comes in the first word after `ing_fc`
falls at the end of a core reset, which belongs to the level flow
control.

```
[  348.18 us] PASS: counter sets read over QSPI against the model, 82 accesses, 0 wrong
[  350.18 us] PASS: credit counts agree across the link, sender holds 4, 0 of them invented and not yet spent on a dropped frame, credit driver counts 4 unused, dispatcher 4 outstanding
[  351.48 us] PASS: CREDITS_LOST against the pulses the sender lost, reads 0, 0 pulses lost
```

## Faults found on the way

The first overlay `ci` run lost 8 frames and failed its drop and counter
readback. The driver took an IDLE_EMPTY as conclusive while the first
pulse after a write-off was still high, because its timer restarted only
at a pulse's end. It wrote that credit off at once, the dispatcher freed
its charge, and the frame sent on it arrived uncharged. The timer now
restarts at the pulse's start and stays clear while the pulse is high.

The testbench of the credit scheme failed the overlay `ci` and
`credit_lost` scenarios at commit fedb4dd, and the label variant passed
both. Four credits of 57 words were outstanding at idle against L = 191.
A grant's charge reaches the count four cycles after the grant and the
registered room flag a cycle later, and the next grant waited only four
cycles, so it saw the count without the previous charge. Grants are now
five cycles apart. The lane testbench had no such check and gained one
at the end of every drain.

```
[  350.18 us] PASS: owed count back at zero with the engine idle, owed_words 228, 4 credits outstanding at 57 words each
[  350.18 us] FAIL: idle credits within the admission limit, 4 credits of 57 words against L = 191
```

The same check then failed the lane testbench's core reset scenario once
the count reset was armed a cycle ahead for timing. A reset that raised
the count was followed by a grant that read the room flag of the old
count. A reset now holds the next grant back as a grant does.

The lane testbench failed the egress reset and core reset scenarios when
credit spends were first registered. Frames that reached the dispatcher
while the egress crossings were held were dropped under `DROP_FLUSH`, as
the specification asks, and the testbench had not allowed their loss. It
now marks such frames as frames that may be lost.

The first receiver checks corrupted DATA words into IDLE and IDLE_EMPTY,
which a receiver rejects for the missing training nibble whatever its
frame state. A receiver that accepted IDLE_EMPTY inside a frame still
passed. The checks now corrupt HOLD words, which carry the training
nibble, after the descriptor has passed.

## Checks seen to fail

Each new check was run once on a copy of the design with the fault named.

| Fault planted | Check | Result |
|---|---|---|
| conclusive timer restarted at a pulse's end only | credit driver testbench | 30 passed, 3 failed (write-off during a pulse) |
| owed count cleared while a flush lasts, as before | lane path, overlay | 6 passed, 1 failed, count 66 words below the words still sent |
| no count of frames lost in the ingress FIFO | lane path, overlay | 3 scenarios failed, drop events 2 short |
| IDLE_EMPTY inside a frame accepted, credit ignored at SOF | link loopback | 6 failures on each of three seeds |
| grants four cycles apart (commit fedb4dd itself) | lane path, overlay, idle-credit check | 5 scenarios failed, 4 credits of 57 words at idle |

```
  link loss held: 1001 samples, 66 words sent after the flush, owed count at least -66 above them
FAIL link loss with egress stopped: 1 errors
```

## Timing out of context

`flow/ooc_lane.sh` now times the credit driver at 200 MHz and keeps the
dispatcher's replica registers, as the full synthesis does. The figures
before come from the record Units out of context after the timing work
(commit f22ea1f) and from the first run of the credit RTL (commit
5526d7b), both on seed 1.

| Unit | Aim (MHz) | f22ea1f | 5526d7b | af1ca0c, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| dispatcher, label | 120 | 111.96 | 116.89 | 117.25 | 119.86 | 120.19 |
| dispatcher, overlay | 120 | 108.25 | 112.44 | 126.60 | 123.40 | 126.50 |
| credit driver | 200 | none | 192.42 | 228.15 | 187.58 | 208.81 |

The dispatcher lost margin to the credit spend on the dispatch path, to
the flush-count sums (three carry chains in a row), to the write-off
count and to the fanout of the read slot select. The spends, the steps of
the egress frame counts, the harvest sums, the FIFO-loss count and the
count reset's compare and arming are registered, the staged entry
carries its payload byte count, and the read slot select has a replica
for the control fields and four for the data. The driver keeps its
run-length compares as flags loaded with the next count.

The label dispatcher's worst path is the one the repack logic had
before: the remaining byte count, the EOF and expected-length tests, the
beat count's adder and its next-value select. A register for the upper
bits of the remaining count was tried and dropped, because the label
figure fell to 115.86 and 117.34 MHz on seeds 1 and 2. The figures move
by up to 5 MHz from one seed or small change to the next.

## Run counter and ledger off the late inputs

`SEED=2 bash flow/ooc_lane.sh build/ooc/credit-s2 credit_driver` at commit
9b74d71 missed 200 MHz at 187.58 MHz. Its worst path ran from the pulse
count through the grant compare and the pulse start into the restart of
the run counter, whose restart fanned out through clock enable logic to
the counter and its five flags, six LUTs in all:

```
Info:   clk-to-q  0.40  0.40 Source grant_count_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.Q
Info:      setup  0.00  5.33 Source run_start_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1.CE
Info: 1.48 ns logic, 3.86 ns routing
```

Commit e40b7fa restarts the counter and its flags from a registered copy
of the pin level, one word late. In the first word of a level every flag
is read as clear, and the counter and flags are loaded with the values a
restarted count would have a word later, so every decision sees the
same flags as before. The pulse count and the unused-credit count step
in the pulse's first word instead of at its start, and the receiver is
offered that credit in the same word as before. The pulse quiet timer
restarts in the first word as well, and the pulse words are kept from
being conclusive. The credit path keeps its one pulse register after the
crossing.

The full label run of that RTL (commit 83bed47, `bash flow/pnr.sh
build/synth/label-6/encap.json build/pnr/label-seed2 2`) then failed the
ingress clock at 141.76 MHz. Its worst path ran from the receiver's
registers into the driver's write-off ledger, through the conclusive test
and the receiver's late `writeoff_taken`:

```
path -0.39 ns into u_shell.u_link_rx.event_uncharged_TRELLIS_FF_Q_DI_..._LUT4_A_Z_LUT4_Z_B_TRELLIS_FF_Q.DI
    0.40  u_shell.u_link_rx.train_LUT4_B_Z_LUT4_C_D_TRELLIS_FF_CE.Q
    7.05  (the same register, from rtl/shell/credit_driver.sv line 172)
```

The register's name comes from the receiver, but its source line is the
driver's ledger. Commit 7df73af registers the two timer tests and the
pulse-word exclusion a word ahead (`quiet`), so a conclusive word is
decided from the receiver's report and the clear alone, registers the
pulse's first word, and forms the sum of a new and a pending write-off
before the take selects it.

| Seed | 9b74d71 | e40b7fa | 7df73af |
|---|---|---|---|
| 1 | 228.15 | 246.43 | 239.64 |
| 2 | 187.58 | 227.43 | 248.82 |
| 3 | 208.81 | 220.17 | 266.24 |

Credit driver Fmax in MHz against 200 MHz, `SEED=N bash flow/ooc_lane.sh
build/ooc/credit-sN credit_driver`. The driver grows from 104 LUT4, 21
CCU2C and 46 registers to 108, 27 and 49.

The full label run of 7df73af (`bash flow/synth.sh label 6
build/synth2/label-6`, then `bash flow/pnr.sh
build/synth2/label-6/encap.json build/pnr2/label-seed2 2`) has no failing
path in the driver. Its ingress clock reaches 147.54 MHz against 150 with
one failing endpoint, a receiver output register fed from the ingress
FIFO's room flag (`rtl/shell/link_rx.sv` line 504, -0.11 ns), a path
that this change does not touch.

The overlay netlist of 7df73af did not finish routing on seeds 1 to 6.
Router2 drifted on each, and each run was stopped by hand: seed 2 after
2,880 s with overused wires going from 27 at iteration 199 to 711 at
447, seed 3 from 160 at iteration 64 to 483 at 138, seed 4 from 179 at
63 to 898 at 127, seed 5 from 109 at 122 to 410 at 171, seed 1 from 12
at 528 to 103 at 784, and seed 6 from 55 at 403 to 103 at 527. On seeds
2 to 4 the overuse gathers at x 37 to 48, y 28 to 44, between the SRAM
region and the table's row 46, on nets of the register file and the
table write sequencer (`u_core.u_chain.write_host`,
`u_shell.request_data`). The overlay netlist of 83bed47, whose driver
differs, routed on seeds 2 and 3 (179 iterations on seed 2), so the
netlist of 7df73af routes on fewer seeds, for a cause not traced.
Synthesis of 7df73af names 83 more cells after `u_shell.u_qspi` than
that of 83bed47, among them register file logic, and the floorplan holds
every such cell in the host region by its name (`floorplan: 196 shell
cells held in the host region`, against 100). Whether that moved the
congestion was not tested.

Seed 7 routed. Its 42 failing ingress endpoints are all receiver output
registers (`rtl/shell/link_rx.sv` line 504, worst -1.18 ns). The LUTs on
these paths carry names that begin with `u_shell.u_credit_driver`,
because Yosys names them after nets of the driver, but their inputs are
the receiver's stage registers and data, and `credit_available` reaches
the receiver only through registers.

| Run | Ingress (MHz) | Failing endpoints | In the driver |
|---|---|---|---|
| label 9b74d71, seed 2 (`build/pnr-base`) | 149.99 | 1 | 0 |
| label 83bed47, seed 2 | 141.76 | 6 | 1 |
| label 7df73af, seed 2 | 147.54 | 1 | 0 |
| overlay 9b74d71, seed 2 (`build/pnr-base`) | 146.24 | 2 | 0 |
| overlay 83bed47, seed 2 | 137.14 | 14 | 0 |
| overlay 83bed47, seed 3 | 139.26 | 41 | 0 |
| overlay 7df73af, seeds 1 to 6 | not routed | | |
| overlay 7df73af, seed 7 | 127.49 | 42 | 0 |

Endpoints are counted once each, from `flow/sta.py` on the routed SDF.
The 9b74d71 runs were read from their folders and not rerun.

The driver of 7df73af was compared with the one of 9b74d71 in a
SymbiYosys miter that asserts equal outputs (`ing_fc`,
`credit_available` and the write-off and loss outputs) every cycle after
a first reset, with resets free after that. Two rules of the receiver
were assumed. It never reports a SOF and an IDLE_EMPTY in one word, and
at most 8 credits are unused, the most that can be outstanding. Without
them the drivers differ only where the old one already goes wrong (an
unused count that wraps past 15, or a SOF charged on the conclusive
word). `abc pdr` proved the outputs equal for every input sequence, with
the real constants and with the withdraw start, withdraw length and quiet
time cut to 7, 10 and 5 words. The miter stayed in the build folder and
is not part of the repository.

| Check | Driver | Result |
|---|---|---|
| `abc pdr`, real constants | 7df73af | PASS |
| `abc pdr`, shortened constants | 7df73af | PASS |
| the same | e40b7fa with the first-word credit left out of `credit_available` | FAIL at step 18 |
| the same | 7df73af with the pulse start left out of `quiet` | FAIL at step 20 |
| credit unit testbench, `bash tb/unit/credit/run.sh` | 7df73af | 33 passed, 0 failed |

The top-level `ci`, `reset_sram`, `reset_qspi`, `reset_ingress`,
`credit_lost`, `credit_withdraw`, `burst_long` and `errors` scenarios
of both variants, run with `--commit 83bed47` and `--commit 7df73af` on
seed 1, all pass. Every log line of both rounds, and every egress frame
dump of the 7df73af round, equals that of the same run at 9b74d71.

## Not run or not checked

- The label dispatcher misses 120 MHz on seeds 1 and 2.
- `burst`, `burst_stall`, `stall_long`, `reset_egress_loaded`, `retrain`,
  `clock_loss`, the rate runs and the other top-level scenarios of the
  merged testbench were not run, and no scenario ran on another seed.
- A frame refused whole by a full ingress FIFO gives its credit back to
  the driver. No testbench makes such a refusal.
- The dispatcher's write-off entries are not driven by the lane
  testbench, only by the top-level scenarios.
- The grant reads a count that is three cycles old. Payload charged in
  that window is covered only by the specification's argument about
  payload that arrives after a grant.
- The empty-engine test that resets the count after a flush rests on
  the egress quiet flag and is argued, not proven, for every arrival
  order. While the MAC ASIC holds egress the count is never reset.
- No place and route of the full design, four-state run or coverage
  measurement was made.
