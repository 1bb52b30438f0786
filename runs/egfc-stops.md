# Horizon pauses from the transmitter's stop count

The admission horizon must stand still for the time the MAC ASIC holds
`eg_fc`, because that time is left out of the latency (Encapsulation
engine specification, D8 and D9). The core took `eg_fc` from the pin
through a two-flop synchronizer on its own 90 MHz clock. A hold of one
egress word (6.67 ns) that falls between two core edges is never
sampled, so the horizon fell by a word that egress never sent. Under
`eg_fc_short` (`runs/tb-egfc-short.md`) 344 to 363 of 400 overlay frames
at the admission bound went over 2 µs less `eg_fc` time, worst
7,213.8 ns (design review row 7.16).

The transmitter's stop flag, the one that holds its pipeline, now steps
an 8-bit count in the egress domain. The count crosses into the core
through `count_sync` (`u_stops_sync` in `rtl/shell/encap_shell.sv`,
specification crossings row "Egress hold into the core"). Each stop owes
three thirds of a word, and the shell raises `egress_paused_core` for a
core cycle, five thirds, whenever three or more are owed, so the time
excluded follows the stops to within two thirds of a word whatever the
length of each hold. While the crossing is held the horizon stays
paused, as it did in reset before. The dispatcher's use of the pause is
unchanged.

## Results

`bash tb/top/run.sh --variant V --scenario S --seed N`, Verilator 5.046.

| Scenario | Before (33c4919) | After (19ef15b) |
|---|---|---|
| `eg_fc_short` overlay, seeds 1 to 3 | 363, 344, 344 of 400 over, worst 7,213.8 ns | 0 over, worst 1,670.8, 1,693.3, 1,655.4 ns, 31 passed each |
| `eg_fc_short` label, seeds 1 to 3 | 0 over, worst 693.1 ns | 0 over, worst 693.1 ns |
| `eg_fc_train` overlay and label, seed 1 | not rerun | worst 1,330.9 and 1,357.6 ns (df4a852) |
| `table_write_traffic` overlay, seed 1 | not rerun | worst 1,693.6 ns, 3,216 frames (df4a852) |

## What failed on the way

The first form cast the count difference to 16 bits before the
subtraction, so at every wrap of the 8-bit count the core took 255 words
off what it owed and stopped pausing. On seed 1 `eg_fc_train` (overlay,
depth 6 and 7, B 5,086 ns), `rewrite` and `table_write_traffic` (3,060
of 3,216 frames over 2 µs, worst 15,118.7 ns) failed on it, and all
passed once the difference was taken in 8 bits (ac6de8a).

That form also summed the difference, its tripling, the owed time, the
repayment and a saturation compare in one core cycle. It was the worst
core path of all eight routed runs of ac6de8a (`make pnr`-equivalent,
seeds 1 to 4):

```
label-seed1   core -3.71 ns into u_shell.egress_paused_core_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_CCU2C_COUT_CIN...
overlay-seed1 core -2.80 ns into u_shell.egress_paused_core_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_CCU2C_COUT_CIN...
```

The difference is now tripled a cycle ahead, with and without the
repayment, the pause is decided from the owed register, and the owed
register steps through one adder (df4a852).

## Checks

The crossing check (`flow/crossings.py`) takes the new count as a
pointer crossing of the row "Egress hold into the core"; its result on
the routed runs is in the release record. No protocol model covers the
horizon (README, known issues). Holds of one word every 20 words or
closer stopped the sender for almost the whole of a 1 ms run, which is
a fault of the withdraw on a frame word during `eg_fc`
(`runs/tb-egfc-short.md`, Hold cadence) and is not changed here.
