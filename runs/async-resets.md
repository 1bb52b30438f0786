# Asynchronous sets and resets driven by gates

## Cause

The crossing reset handshake set its request flop through its
asynchronous set, driven by the LUT `request_set = rst && !tail`. Where
`rst` is a register of the same clock, as `grant_clear` is for the grant
count's crossing, `rst` and `tail` can rise on the same edge and the LUT
can pass a short pulse. The request is then set during the tail, the
other side's acknowledge from the old handshake ends the new one early,
and the credit driver can take a stale grant count as valid. Every FIFO,
count and toggle crossing uses the module, and neither the zero-delay
simulation nor the proofs can see a glitch, so no top-level scenario
fails before the change.

`flow/check_async_resets.py` now reads the synthesized netlist and fails
when an asynchronous set or reset input (a `TRELLIS_FF` LSR in
asynchronous mode, the RST of the gearing cells, `CLKDIVF`, `EHXPLLL`,
and a block RAM RST in asynchronous mode) is driven by anything but a
`TRELLIS_FF` output, a constant or a top-level input. A synchronous LSR
is left alone because it is timed like the data input. A cell type that
the check does not know, an undriven input, and a missing or unreadable
netlist fail it. `make resets` runs it on both variants in CI.

## Fix

The request is a plain flop of the own clock, raised on the first own
edge that sees the pending flag once the tail is over and the
acknowledge has fallen. The pending flag and the hold register are still
set straight from the domain reset, so a side whose clock has stopped
still holds the other side. The wait for the acknowledge matters only
when a reset asserted at the edge that ends a handshake reaches the
request and the tail differently. The four reset synchronizers of
`clock_reset` are now set by one reference flop each (`power_on_hold`,
`core_hold`, `sram_hold`, `egress_hold`) instead of a LUT.

A first version also let a handshake complete while the own reset was
still asserted. It proved, but the top-level `ci` scenario failed in
both variants with `FAIL: table commit in the first cycle after core
reset, TABLE_COMMIT 20000971`: the reference side of the host bridge
stayed held for up to one more handshake round trip after the core reset
ended. The completion waits for the reset to end again.

## Results

`python3 flow/check_async_resets.py build/synth/label-6/encap.json
build/synth/overlay-6/encap.json`, the same figures in both variants:

| Driver | Before (b88b76f) | After |
|---|---|---|
| `request_set` of `crossing_reset`, 30 instances | 30 nets, 30 inputs | none |
| reset synchronizer sets in `clock_reset` (reference, core, SRAM, egress) | 4 nets, 8 inputs | none |
| `transfer_rst` of `qspi_slave` (`rst_qspi \|\| qspi_cs_n`) | 1 net, 94 inputs | 1 net, 94 inputs |
| Asynchronous inputs checked | 2,305 | 2,277 |
| Result | fails, 132 inputs on 35 nets | fails, 94 inputs on 1 net |

```
async_resets: encap_top: 2277 asynchronous set and reset inputs checked (2 CLKDIVF, 40 DP16KD, 3 EHXPLLL, 13 IDDRX2F, 1 ODDRX1F, 18 ODDRX2F, 2200 TRELLIS_FF), 2246 synchronous ones left alone
async_resets: ERROR net u_shell.u_qspi.transfer_rst from LUT4 u_shell.u_qspi.transfer_rst_LUT4_Z drives TRELLIS_FF LSR of ...
```

The QSPI slave is outside this change, so `make resets` and `make test`
fail until its reset is mended. Synthesis grows by 23 LUT4 and 2
`TRELLIS_FF` in each variant (label 22,012 LUT4 and 18,968 FF, overlay
25,217 and 24,163), and `compare_shell` still finds the shell netlists
identical.

`make formal` (2 jobs, 1,183 s) gives 41 runs and 0 problems. Every proof
closes and every cover is reached. The handshake invariant that a side in
reset has its request or its tail up no longer holds between the reset
and the next own edge, so it was replaced by one that holds once an own
edge has seen the pending flag outside the tail. The new planted fault
F8, a request raised only while the other side requests, breaks it and
the reset proof catches it in 0.7 s.

| Run at the fixed commit, seed 1 | label | overlay |
|---|---|---|
| `tb/unit/lib` | 65 passed, 0 failed | |
| every unit testbench (`flow/unit.sh`) | all passed | |
| ci | 30 passed | 30 passed |
| reset_core, reset_egress, reset_ingress, reset_sram, reset_qspi | 30, 29, 27, 28, 28 passed | the same |
| retrain, clock_loss, flush_stopped, flush_marker | 28, 30, 24, 24 passed | the same |
| reset_egress_loaded, credit_withdraw | 25, 26 passed | the same |
| lint, pack, pin check | clean, packed, 0 errors | the same |
| planted faults (`make mutants`) | 4 of 4 caught | |

The reference-domain status fell 62.7 ns after the core reset ended in
reset_core and 66.2 ns after the SRAM reset ended in reset_sram, and the
first access after each reset completed.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| `flow/check_async_resets.py` | the netlists of b88b76f | 132 inputs on 35 nets, exit 1 |
| `flow/check_async_resets.py` | `tests/cases/async_resets/bad_gate_set.v`, the request set through `rst && !tail` | `ERROR net request_set from LUT4 request_gate drives TRELLIS_FF LSR of request` |
| `flow/check_async_resets.py` | `bad_gearing_reset.v`, `bad_undriven.v`, `bad_unknown_cell.v`, a missing and a cut netlist | each refused with its own message |
| `flow/async_resets_cases.sh` | the undriven case expecting an older wording of the message | `resets: bad_undriven FAILED`, exit 1 |
| Handshake invariants | F8 | reset proof fails at the invariants |
| Top-level ci | the first version, completing during the own reset | 29 passed, 1 failed in both variants |

## Not checked

- Planted fault F5 (clear without the acknowledge) is now caught by the
  two FIFO lemma parts, the toggle and the reset proof, but no longer by
  the FIFO property parts or the count proof, which caught it at
  b88b76f (in 4, 5.8 and 18.5 s). The likely cause is that the request
  now rises one own edge after the pending flag, so the early clear falls
  within the edges that those harnesses do not judge. This was not looked
  into further.
- A reset asserted at the very edge that ends a handshake is outside the
  proofs, whose flops sample every input at the edge. The wait for the
  acknowledge was argued, not proved.
- Place and route, `make crossings` and `make budgets` were not run. The
  reset paths from the new reference flops and 219 shell cells that
  `compare_shell` now leaves free (73 before) are unchecked in a routed
  design.
- The reference model tests were not run (pytest is not installed here),
  and no other testbench seed was run.

## QSPI transfer reset

The last gate-driven reset was `transfer_rst = rst_qspi || qspi_cs_n` in
the QSPI slave, the asynchronous reset of 94 shift, output and tristate
flops. The transfer flops are now reset by chip select from its pin
alone, and the domain reset keeps the pins released by gating the read
load, which the crossing check lists as a quasi-static level under the
QSPI reset row.

| Netlist | Flagged inputs | Nets |
|---|---|---|
| before the change (both variants) | 94 | 1 |
| after it (both variants) | 0 | 0 |

`make resets` passed on both netlists after the change, `reset_qspi` and
the host unit benches (22 checks) passed, and the release run at d62f3ed
failed its crossing check on the new level paths until they were listed
(8 problems in each of the 8 runs, `runs/release-1.0.md`).
