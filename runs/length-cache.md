# Header length cache

With a 38-byte and a 228-byte chain linked and `HEADER_LIMIT` at 228,
64-byte frames on the 38-byte chain kept egress busy 90.42 % of word
times (`rate_table_mixed`, overlay, seed 1, at f4fb2c2). Every frame was
charged at the limit from its dispatch until its walk length came back
from the insertion shifter, which, behind the shifter's packet in hand,
took 15 core cycles or more. About 60 words of such charges sat in the
horizon at any time, so four credits fitted the budget where the credit
loop needs five.

The dispatcher now keeps a header length cache, one entry per chain head
(specification, D9). The protocol was modelled in Murphi before the RTL
(`model/murphi/length_cache.m`, Protocol models). A hit replaces the
start's charge on its way to the horizon, so the horizon never holds a
cached frame at the limit.

## Steps

Each step was run as `bash tb/top/run.sh --variant overlay --scenario
rate_table_mixed --seed 1 --limit-us 40000`, and the dispatcher timed
alone as `SEED=s bash flow/ooc_lane.sh <folder> dispatcher` (target
120 MHz).

| Commit | Change | Egress use | Dispatcher alone, seeds 1 / 2 |
|---|---|---|---|
| f4fb2c2 | no cache | 90.42 % | 123.84 / 126.15 MHz (78a3b7f) |
| 620df21 | hit lowers the open frame's charge two cycles after dispatch, as a separate fall | 94.95 % | 91.98 MHz (block RAM output into the hit compare) |
| 620df21 | the fall replaces the start's charge instead, no spike in the horizon | 99.40 % | |
| 266b849 | registered block RAM output, hit applied three cycles after dispatch | 99.31 % | 119.65 MHz |
| 581ad5c | 64-bit rows, sweep in 512 cycles; fills only from frames not charged from the cache | 99.82 % | |
| 20ee656 | fall decided from registers, no collision logic, own head registers for the address, entry picked before the output register | 99.82 % | 120.80 / 124.19 MHz |

The first version lowered the charge through the open frame's own
change, which reached the horizon two cycles after the start's charge.
The horizon then stood 88 thirds high for two cycles after every
dispatch, and each grant that fell there waited. With the fall meeting
the start's charge the level after a dispatch is that of the cached
header.

At 266b849 one frame in about eight missed. Every frame on the busy head
filled its entry when its walk reported, and a lookup of the row being
written counts as a miss. A frame charged from the cache can only walk
the cached header, because no table write passes while it walks, so it
no longer fills. The first 20 µs window of the run then rose from 94.9 to
98.6 %, the remainder being the sweep after the table load, which the
512-cycle sweep halved.

Yosys built collision logic round the block RAM (bypass registers and
address compares) until the memory was marked `no_rw_check`, which is
right here because the lookup treats a collision as a miss itself.

## Place and route

Five rounds of `make pnr` were run on the way (clean clone, seeds 1 to
4). The first stopped in the floorplan, which places every block RAM by
rule and had none for the cache. The others showed paths into and round
the cache, each taken in the next commit:

| Commit | Label seeds meeting every clock | Cause taken next |
|---|---|---|
| e6fa527 | 1 | collision logic round the block RAM; the slot select into the cache address; the ingress frame-start count after the FIFO's write reset (ingress 142 to 149 MHz on seeds 2 to 4) |
| 20ee656 | none | the cache's block RAMs inside the ingress strip beside the credit driver (ingress 142.47 MHz on seed 3); the entry count after the FIFO's write reset (ingress 128.95 MHz on seed 2) |
| ddf47be | none | the slot select copies' route to the entry muxes (4.67 ns); the ingress FIFO's block RAM output to the slots (6.4 to 6.6 ns of route) |
| 6dbf219 | 3 | the chain table's bank selects into its syndrome registers on seeds 1 and 4, the repack on seed 2 |

The release run at 0feab46 (`runs/release-1.0.md`) has the figures of
6dbf219, whose netlist it shares. The overlay variant met no seed in any
round, in the chain table's paths of README known issue 1.

## Rates of the release run

`make release` at 0feab46, rate runs on testbench seed 1:

| Run | f4fb2c2 | 0feab46 |
|---|---|---|
| overlay `rate_table_mixed` (38 and 228 linked, limit 228) | 90.42 % | 99.80 % (11.52 Mpps) |
| overlay `rate_table_many` (300 one-layer heads, 228 linked) | 90.28 % at 0d1524e | 99.71 % (11.50 Mpps) |
| overlay `rate_table_max` (38 and 444 linked, limit 444) | 54.60 % | 71.08 % (8.20 Mpps), miss |
| overlay `rate_table_mixed_traffic` | 99.98 % | 99.98 % |
| label `rate_table_mixed`, `rate_table_many` | 100 % of ingress | 100 % of ingress |

At a limit of 444 the credits outstanding are still priced at the limit,
because the sender may spend each of them on any chain, so three fit the
budget where the credit loop needs five (specification, D11). No cache of
dispatched frames can change that.

## Not run or unchecked

The dispatcher was timed alone at 20ee656 only (120.80 and 124.19 MHz
on seeds 1 and 2). The rate runs ran on testbench seed 1 only. Label
`rate_table_mixed` is ingress-bound with or without the cache.
