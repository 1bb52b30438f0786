# Top-level checks for the header length cache

The dispatcher of 620df21 charges a frame at its chain head's cached header
length in place of H_lim (specification, D9). The top-level testbench now
judges that charge in every scenario, and one scenario and one rate run
were added for the cache. All runs below are on the RTL of 620df21 with the
testbench of ea0c9fa, Verilator 5.046, `MAX_DEPTH` 6 unless stated.

## Checks and scenarios

Every scenario follows the charge of each dispatched frame per lane. The
charge is taken at dispatch from the dispatcher's `charge`, and three
cycles later it becomes `cache_charge` when `cache_apply` is asserted and
`charge_third` otherwise. At 620df21, where the runs below were made, the
cache's fall came two cycles after dispatch and the check read
`start_charge_second`; the check was moved to the present timing at
commit c3431f9's successor, and the release run gives its figures at the
final RTL. Each walk report (`walk_valid`, `walk_length`)
is then judged against its frame. A walk within the limit that the frame
was priced at fails the run if `ceil(H / 8) + 1` exceeds the frame's
charge. Walks over that limit are counted apart, and a charge that cannot
be tied to a tracked dispatch also fails. Every run reports how many
frames the cache charged.

| Run | Traffic | Judged |
|---|---|---|
| `table_write_traffic`, both variants | 3,200 frames of S = 64 to 200, back to back, on heads two to six deep whose outermost entry is shared and on two one-layer heads; `HEADER_LIMIT` at the largest header of either table (overlay 372, label 46). The host writes the shared entry 24 times, lengthening and shortening it in turn (overlay 38 and 74 bytes, label 0 and 2 tags). Each entry is staged during the sweep after the last write, and once ten more frames have been charged from the cache its commit is held on its last QSPI clock and released 0, 20 or 40 ns after the SOF of a frame on the six-deep head. | every frame matches one of the two tables; a frame whose SOF followed a write seen done and whose first egress word left before the next write began must carry that write's entry; all 24 writes done; traffic still running after the last write; counters judged by the header each frame carried; the longest hold reported |
| `rate_table_many`, both variants | 2,400 back-to-back frames of S = 64 over 300 one-layer heads in eight shuffled rounds, a six-layer chain linked (overlay 228 bytes, label 38), `HEADER_LIMIT` at that chain, sender reacting in 14 words | the limiting link from the end of the first round, overlay egress 99 %, label ingress 99.99 % |

The request reaches the core 205 to 254 ns after the release and the write
sequencer needs at least 11 more core cycles, so an early release lands the
write while the six-deep frame still walks towards the shared entry.

## Results

`bash tb/top/run_all.sh` (seed 1, `JOBS=3`) ran 77 runs and all pass,
including both new ones. `bash tb/top/run_rates.sh` (seed 1, `JOBS=4`)
ran 22 runs and 21 pass. Overlay `rate_table_max` reached 73.50 % of
egress against 99 %, the miss that D11 predicts at H_lim = 444.

    overlay table_write_traffic: 3216 walks judged, 0 over their charge; 1959 of 3216 frames charged from the cache
    overlay table_write_traffic: 1973 frames judged, 0 wrong, 315 walked during a write and may carry either
    overlay table_write_traffic: 24 of 24, longest hold 29 core cycles (0.32 us)
    label table_write_traffic: 1873 frames judged, 0 wrong, 408 walked during a write; longest hold 33 core cycles (0.37 us)
    overlay rate_table_many: egress use 99.85 percent, 11.52 Mpps out, worst latency 644.7 ns, 2023 of 2416 frames charged from the cache

In each variant 12 of the 24 writes were held one core cycle and the
others 7 to 33 cycles, well under the microsecond that D9 gives.

| Run, seed 1 | Dispatcher of 0d1524e | Dispatcher of 620df21 |
|---|---|---|
| overlay `rate_table_many`, egress | 90.28 %, 10.42 Mpps, fail | 99.85 %, 11.52 Mpps, pass |
| label `rate_table_many`, ingress | 100.00 %, pass | 100.00 %, pass |
| overlay `rate_table_mixed`, egress | 90.42 % (earlier record) | 99.40 % |
| overlay `rate_table_max`, egress | 54.60 % (earlier record) | 73.50 %, fail |

The 0d1524e runs used a scratch copy of the tree with that commit's
dispatcher and core, plus two lines tying `cache_apply` low and
`start_charge_second` to `charge_second` so that the probes bind.

## Checks seen to fail

Each bad input was a scratch copy of the tree with one change, run as
overlay `table_write_traffic` on seed 1 unless stated.

| Check | Bad input | Result |
|---|---|---|
| no walk above its charge within its limit | `table_open` ignores `cached_count` | 3 walks over their charge (first: 372 bytes on a cached charge of 43 words); label 8, and seeds 2 and 3 give 6 and 5 (overlay), 11 and 8 (label) |
| cache charges frames before the first write | dispatcher of 0d1524e | 0 frames charged |
| egress 99 % in `rate_table_many` | dispatcher of 0d1524e | 90.28 % |
| every write done | `cached_count` never decremented | 0 of 24, held 9.8 ms |
| frames between writes carry the entry last written | staged entries swapped | 1,909 of 2,002 wrong |
| traffic runs across every write | 1,000 frames | 1,000 of 1,000 sent once the last write was done |

The label run and the seed 2 and 3 runs with the open `table_open` used
the testbench one step before 06a67cd, with the same aim.

## Not run and weak points

Nothing was run at `MAX_DEPTH` 7, on seeds 2 and 3 with the mended RTL, in
coverage, on the netlist or in Icarus. The charge check reads dispatcher
internals by name, so a renamed signal stops the build rather than the
check.

`table_write_traffic` catches a write that does not wait only because of
its aim. If the host path to the core changes its delay by more than about
50 ns, the scenario can pass on such a dispatcher, and no check fails when
the aim is lost. In `rewrite` and `scrub_race` no frame, or few, are
charged from the cache, because every write starts a sweep of 11.4 µs, so a
host that writes the table often keeps every frame at H_lim. A write that
is never done also voids the judgement of the frames after it.
