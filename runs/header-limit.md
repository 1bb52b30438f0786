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
