# Credit charge at the header limit

Every ingress credit was charged Q = ceil(H_max / 8) + 1 owed words, 57 in the overlay variant at depth 6, whatever header the frame really got. An idle overlay engine therefore held floor(182 / 57) = 3 credits, and three frames per credit loop carried about 4.3 Mpps with small headers. The charge now follows a header limit that the host writes to `HEADER_LIMIT`, with H_max as the reset value. A written limit reaches the core through the host bridge as a toggle with held data and takes effect only when the engine is found empty, at the edge where the owed count is set to the new Q times the credits outstanding. The dispatcher works out the figures of a requested limit (Q, k x Q for k from 0 to 9) in registers over three cycles and loads the figures in effect (k x Q for k from -9 to 2, L - Q, 15 - 8 Q, the frame words and correction offset at the limit) at that edge, so the count paths select registers as they selected constants before. A walk longer than the limit in effect sets `EVENTS` bit 4 through a toggle that changes at most once in 16 core cycles.

The first version let the count reset fall in the cycle after a frame's dispatch, or in the cycle in which the frame took its entry. That frame kept the old Q as its charge while the count was set to the new Q for its credit, and the count stayed wrong by the difference until the engine was next found empty. A lane testbench scenario that switches the limit back and forth as single frames arrive, with egress kept from reading quiet so that no later reset hides the error, found it in 12 of 160 rounds (445 owed words against 7 x 57 = 399). The reset is now dropped for such a frame (fd68c60).

## Dispatcher alone

`flow/ooc_lane.sh <folder> dispatcher` at b88b76f, at a589c07 and at fd68c60, 120 MHz.

| Run | Seed | b88b76f | a589c07 | fd68c60 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| dispatcher-0 (label) | 1 | 115.13 MHz | 131.75 MHz | 125.64 MHz | 3,018 to 3,357 | 327 to 394 | 1,616 to 1,942 |
| dispatcher-1 (overlay) | 1 | 126.49 MHz | 131.75 MHz | 125.64 MHz | 3,230 to 3,357 | 326 to 394 | 1,676 to 1,942 |
| dispatcher-0 (label) | 2 | 125.00 MHz | | 123.35 MHz | | | |
| dispatcher-1 (overlay) | 2 | 124.55 MHz | | 123.35 MHz | | | |

```
b88b76f label    entry_valid -> frame_cause (LSR)   1.94 ns logic, 6.74 ns routing
b88b76f overlay  remaining -> padded_bytes          2.38 ns logic, 5.52 ns routing
a589c07 both     read_slot_data -> buffer           1.84 ns logic, 5.76 ns routing
fd68c60 both     read_slot_data -> buffer           1.84 ns logic, 6.12 ns routing
seed 2
b88b76f label    room_kept -> frame_cause (LSR)     1.94 ns logic, 6.06 ns routing
b88b76f overlay  read_slot_data -> buffer           1.84 ns logic, 6.19 ns routing
fd68c60 both     state -> queue_full                1.84 ns logic, 6.27 ns routing
```

No worst path runs through the charge logic, before or after. Both variants now give the same netlist apart from reset values, which is why their figures agree. One netlist varies by up to 9 % from seed to seed (label at b88b76f: 115.13 and 125.00 MHz), so the runs show that the change costs no clock rate, not that it gains any.

## Tests

| Bench | Result |
|---|---|
| lane, overlay seed 1 | 9 passed, 0 failed. Header limit: limit 76 in effect 9 core cycles after the request, 8 credits outstanding at idle at Q = 11, 10 walks over the limit flagged of 10. Limit switched as frames arrive: 160 rounds |
| lane, overlay seeds 2 and 3, label seed 5 | 9 passed, 0 failed each (label limit 30, 8 credits at Q = 5) |
| register file | 50 passed, 0 failed, with new checks of `HEADER_LIMIT`, `EVENTS` bit 4 and `IRQ_MASK` bit 4 |
| host | 11 passed, 0 failed (two new tests of the bridge) |
| top-level ci, burst, credit_lost, credit_withdraw, seed 1, at a589c07 and again at fd68c60 | label 4 of 4 pass, overlay 3 of 4 pass; overlay `burst` fails as before, egress 93.64 % against 99 % at H = 444 with the limit at its default |

| `make mutants` at fd68c60 | 4 of 4 live faults caught, 3 listed as equivalent |
| four-state run at fd68c60 | label and overlay 7 passed, 0 failed each, no unknown control after the reset window |

The top-level scenarios leave the limit at H_max, so they check that the default behaves as before. The rates with a smaller limit are not measured here.

## Planted faults

Each fault was applied to a copy of the tree and the bench named was run.

| Fault | Bench | Caught by |
|---|---|---|
| the requested figures never put in effect, as before the change | lane | limit 76 not in effect after 2,000 core cycles, 3 credits outstanding at idle against 8 |
| frame words at an unknown walk taken at H_max | lane | owed words 179 against the model's 133 |
| dispatch charge left at the H_max charge | lane | owed words 87 against 133 |
| over-limit flag tied low | lane | 0 walks flagged over the limit, expected 10 |
| count reset allowed beside a dispatch, as in the first version | lane | 12 errors in 160 rounds, 445 owed words against 399 |
| written value not clamped to H_max | host | `HEADER_LIMIT` reads 0x81bc03ff after power-up |
| bridge answers before the limit is in effect | host | pending bit 0 while the engine is busy |
| over-limit toggle without its hold-off | host | `EVENTS` bit 4 stays clear after two events 3 core cycles apart |

## Crossings

The label variant was placed and routed on seed 1 from the netlist of a589c07 and on seed 2 from that of fd68c60 (`flow/pnr.sh`), and each run was checked with `flow/crossings.py`. Neither run met every clock, so no bitstream was packed. The failing endpoints lie in units that this change does not touch, the same places as the known timing misses: the merger and its head registers on egress, and the table's half-word select into the word check on the core.

| Seed | Core | Egress | Ingress | SRAM | Failing units |
|---|---|---|---|---|---|
| 1 | 91.55 MHz | 136.84 MHz (24 endpoints, -0.64 ns) | 169.75 MHz | 152.88 MHz | `u_merger`, `u_merger.g_head[1]`, `u_link_tx` |
| 2 | 81.45 MHz (10 endpoints, -1.17 ns) | 149.10 MHz (2 endpoints, -0.04 ns) | 159.49 MHz | 140.45 MHz | `u_chain.table_banks`, `u_merger` |

```
seed 1
HEADER_LIMIT request and answer   data reference to core            10 paths  delay 2.34   33.33  pass
HEADER_LIMIT request and answer   u_host_bridge.limit_answer_sync    1 path   delay 1.14  120.00  pass
HEADER_LIMIT request and answer   u_host_bridge.limit_request_sync   1 path   delay 1.10   33.33  pass
Header over limit events          u_host_bridge.over_sync            1 path   delay 1.11  120.00  pass
crossings: PASS build/pnr/label-seed1, 0 problems
seed 2
HEADER_LIMIT request and answer   data reference to core            10 paths  delay 1.87   33.33  pass
crossings: PASS build/pnr/label-seed2, 0 problems
```

On the seed 1 run the check fails with the two new table rows removed (3 problems, each new crossing in no row) and with the script's rules as they were before (6 problems, four unlisted crossings and two rows not found).

## Not checked

Rate runs with a limit below H_max and place and route of the overlay variant were not run on this change.

## Limit changes under traffic and across a core reset

Three faults were found in the mechanism by reading it. After a core reset the register file took H_max as the limit in effect and compared the written value with it, while the host bridge kept the value last taken by the core. With 38 in effect, a write of 444 during the reset was never sent, the dispatcher put 38 back in effect at the first empty moment, and `HEADER_LIMIT` read 444 written, 444 in effect and not pending. A limit change also needed an empty engine, which sustained traffic never gives, so a pending limit could stay pending for good. Finally, the bridge answered a request only once its value was in effect, so a value written by mistake and corrected at once still took effect first.

The bridge now answers each request as soon as the core has taken the value, so a newer write replaces a pending one, and a two-flop level (`limit_settled`) tells the register file when the taken value is in effect. The level is cleared a core cycle before the answer and read from the reference cycle after it, so a level left from the value before is never taken. The register file sends the written value again after every core reset and reads bit 31 as 1 until the level is seen. The dispatcher holds every grant while `header_limit` differs from the limit in effect, through one registered term (`limit_hold`) in the grant condition, and drops the count reset in a cycle in which the limit input changes, to avoid putting the replaced value in effect. No bench checks that last guard (see below).

| Check | Before (a48df2e) | After |
|---|---|---|
| host, value written in a core reset | limit 38 put in effect, reads 444 in effect and not pending | 444 in effect, reads match the core |
| host, pending 38 replaced by 444 | core keeps 38, 38 in effect for 20 core cycles | core has 444 113 ns after the write is taken, 38 never in effect |
| lane overlay seed 1, 76 then 444 under 64-byte traffic at full rate | 76 not in effect after 20,000 core cycles | in effect after 91 and 116 core cycles, 3,949 and 3,629 frames still to send |
| lane label seed 5, same with 30 and 50 | not run | 150 and 167 core cycles |
| host benches | tb_host 11 passed, 2 failed | tb_host 13 passed, tb_reg_file 57 passed |

```
before  ERROR at core cycle 249806: limit 76 not in effect after 20,000 core cycles of traffic, 3955 of 6513 frames sent
before  FAIL at 102594.0 ns: limit 38 put in effect after the reset, expected the written 444
before  FAIL at 120874.0 ns: the replaced limit 38 was in effect for 20 core cycles
after     limit 76 in effect 91 core cycles after the request, 3949 frames still to send
after   host:   444 reached the core 113.1 ns after the register file took the write
```

### Dispatcher alone

`flow/ooc_lane.sh <folder> dispatcher`, 120 MHz, the old dispatcher from a48df2e against the new one.

| Seed | a48df2e | Now | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| 1 | 110.56 MHz | 126.47 MHz | 3,303 to 3,378 | 390 | 1,944 to 1,945 |
| 2 | 121.73 MHz | 118.39 MHz | | | |

```
a48df2e seed 1  entry_valid -> room_kept                      1.84 ns logic, 7.21 ns routing
a48df2e seed 2  read_slot_data -> buffer                      1.84 ns logic, 6.38 ns routing
now seed 1      count_beat -> queue_one (dispatch, queue_next) 2.02 ns logic, 5.89 ns routing
now seed 2      count_beat -> queue_one (dispatch, queue_next) 2.02 ns logic, 6.43 ns routing
```

Both variants give the same figures, as before. No worst path runs through the grant condition or the limit logic. The old dispatcher misses 120 MHz on seed 1 and the new one on seed 2, each by the routing of a path that the change does not touch, so the runs show a seed spread of about 10 % rather than a cost or a gain.

### Planted faults

Each fault was applied to a copy of the new tree and the bench named was run.

| Fault | Bench | Caught by |
|---|---|---|
| written value not sent again after a core reset | tb_reg_file | a request lost to a core reset is not sent again, 53 passed, 4 failed |
| next value sent only once the previous one is settled | tb_host, tb_reg_file | core sees 38 after 444 replaced it, 38 in effect for 20 core cycles |
| value reported in effect at the answer, level ignored | tb_host, tb_reg_file | `HEADER_LIMIT` reads 0x00260026 (38 in effect, not pending) while the engine is busy |
| settled level tied low | tb_host | bit 31 stays 1, 10 passed, 3 failed |
| taken value never loaded into the core | tb_host | core sees limit x after the write |
| count reset allowed in the cycle the limit input changes | lane | not caught, 12 passed, 0 failed |

### Top level

Seed 1, both variants, at the new RTL: `header_limit`, `burst_header_small`, `ci` and `reset_core` pass in both (32, 26, 30 and 30 checks), `burst` passes in the label variant (25) and fails in the overlay variant on capacity as before (egress 93.64 % against 99 %, 24 passed, 1 failed). The overlay `burst_header_small` run sends 11.53 Mpps with egress busy 99.96 % of word times. `make synth` finds the shell netlists identical (18,324 cells), and lint is clean in both variants.

### Not checked

The crossings check was not run, because no routed run of the new RTL exists, so the new `limit_settled` row has been read by the table parser only. The top-level testbench does not yet write a limit during traffic or across a core reset. The 0.4 µs bound for a newer value to replace a pending one is derived from the synchronizer depths, and only the case with no request in flight (113 ns) was measured. The check that the register file ignores a settled level left from the value before cannot fail in tb_reg_file, whose stand-in clears the level before each answer. No bench catches the count reset in the cycle in which the limit input changes, which would put a replaced value in effect for a few core cycles. A lane scenario that replaced the limit at each of 16 cycles after its request did not show the replaced value in effect with the guard removed either, and its credit model was left running across the changes, so it was not kept. The lane check that traffic was still arriving when the limit took effect, and the host consistency read after 38 is replaced, were not seen to fail.
