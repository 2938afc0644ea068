# Worst core paths of 15bd831, fixed and timed out of context

The full-device runs of 15bd831 (`runs/full-pnr-15bd831`) meet the core clock with 0.23 to
0.33 ns of slack. `scripts/setup_paths.py` on the four routed SDFs, against 8 ns on the core
root `u_clock_reset.pll_a/CLKOP`, lists these places among the 60 worst endpoints of each seed:

| Place | Seeds | Worst slack (ns) |
|---|---|---|
| carry select of a slice's limit into the limit adder | 1, 2, 3, 4 | 0.31 (seed 4) |
| builder's core bin copy into `stale_counting` | 1, 2, 3, 4 | 0.33 (seed 1) |
| board 4's arrival register, enabled from its link state | 1, 2, 4 | 0.23 (seed 2) |
| a link's visit flag in `error_flags` | 2, 3 | 0.40 (seed 3) |
| `link_downs` of board 4, enabled from its link state | 1, 2 | 0.58 (seed 2) |
| board 4's `pin_errors` and `seed_left`, reset from `clear_errors` and `link_test` | 2, 4 | 0.55 (seed 2) |
| `core_bin` and `sync_errors` in the timebase | 1, 2, 4 | 0.62 (seed 2) |
| board 4's playout buffer output into its fabric register | 4 | 0.43 |

The first four are changed by the commits below. Every change keeps each output in the same
cycle as before. The last four are not changed.

## Causes and fixes

**Carry select.** The carry of a limit is picked from the 16 carry bits of the bin by the
threshold's fraction, four LUT levels, and added to the integer part in the same cycle. The
placer keeps the four levels by the carry register of the row and the adder by the threshold,
with up to 2.8 ns between them (seed 4, 7.70 ns). 5fc3ae9 registers the selected carry on its
own and registers the integer part plus one. The compare takes both sides doubled, with the
carry in the low bit of the limit and a one in the low bit of the sum, so its sign is that of
the limit minus the sum. The equivalence was checked for every integer part (0 to 511), carry
and 10-bit sum. With the one in the low bit of the sum planted as a zero, which makes the
compare a greater-or-equal, the trigger path unit testbench failed 222,624 of its checks.

**Arrival.** A link's arrival register took the core bin directly, so it was placed by the core
bin counter, and its enable came from the link state across the die (seed 2, 6.37 ns of
routing, 7.77 ns). 4baee48 gives every link its own copy of the core bin, one cycle late, and a
capture flag set by the frame mark. In the cycle after the capture the arrival is the copy
itself, and a held register keeps it after that.

**Visit flag.** `error_flags` decoded a binary pin index from the link's copy of the scan slot,
seven LUT levels in 5.8 ns of short hops on seed 3 (7.60 ns). 51cf319 moves the scan copy into
`error_flags` and visits the pins with a one-hot token that enters at the link's first slot and
moves one pin per cycle, so the select is an OR of single pins. A random comparison of 400,000
cycles with resets, clears and error pulses against the previous flags and scan copy, for
board 3 and cable 1, gave no difference. It was run once by hand under Icarus and is not kept
in the tree. It reported 9,866 differences with the first slot
planted one too high and 43 with the restart not stopping the token.

**Builder bin copy.** The copy's increment, the clear's select and the two adders of the
precomputed offsets were in one cycle (seed 1, 7.67 ns). c45d76b keeps the copy as the core
bin plus two, so only the select stays in front of the adders. This is the change to
`event_builder.sv`: `bin_late` (initial value 0) becomes `bin_step` (initial value 1), loaded
with `bin_ahead + 1`, and `bin_ahead` takes `bin_step` where it took `bin_late + 1`.

## Out-of-context runs

Each unit was synthesized alone with `synth_ecp5 -nowidelut`, once from f69ac12 (the RTL of
15bd831) and once from c45d76b, and placed and routed with `nextpnr-ecp5 --out-of-context
--placer static --freq 167` on seeds 1 and 2. The trigger path used router1 as in
`runs/ooc-trigger-path`, the event builder router2 as in `runs/ooc-event-builder`, and the two
small units router1. `error_flags` was timed for board 3 with its scan copy, the old one in a
wrapper with the scan copy of `link_receivers`. No run used an allow-fail option, so a miss ends
with an error.

| Unit | | f69ac12 | c45d76b |
|---|---|---|---|
| trigger path | TRELLIS_FF / LUT4 / CCU2C | 18,241 / 6,447 / 6,002 | 18,433 / 6,638 / 6,002 |
| | seed 1 | 172.18 MHz | 251.89 MHz |
| | seed 2 | 177.87 MHz | 245.76 MHz |
| event builder | TRELLIS_FF / LUT4 / CCU2C | 3,602 / 2,563 / 278 | 3,606 / 2,578 / 278 |
| | seed 1 | 154.39 MHz, fails | 174.28 MHz |
| | seed 2 | 162.15 MHz, fails | 176.96 MHz |
| `link_state` (48-bit word) | TRELLIS_FF / LUT4 / CCU2C | 122 / 113 / 26 | 134 / 126 / 30 |
| | seed 1 | 218.91 MHz | 173.67 MHz |
| | seed 2 | 220.36 MHz | 175.69 MHz |
| `error_flags`, 26 pins, with the scan copy | TRELLIS_FF / LUT4 / CCU2C | 43 / 110 / 5 | 64 / 95 / 5 |
| | seed 1 | 228.52 MHz | 285.39 MHz |
| | seed 2 | 223.91 MHz | 281.14 MHz |

The critical path of the trigger path at f69ac12 seed 1 is the carry select, with 2.05 ns from
its last LUT to the adder:

```
Info:   clk-to-q  0.40  0.40 Source g_slice[0].u_slice.g_centre_row[0].carry_by_fraction_TRELLIS_FF_Q_12.Q
Info:      logic  0.18  2.77 Source ...g_centre[0].limit19_TRELLIS_FF_Q_DI_CCU2C_S1_1_A0_LUT4_Z.F
Info:    routing  2.05  4.82 Net ...limit19_TRELLIS_FF_Q_DI_CCU2C_S1_1_A0 (16,25) -> (31,37)
```

At c45d76b it runs from `armed` into `trigger_bits`. The builder at f69ac12 fails on the copy's
increment into `stale_counting` (seed 1, 6.48 ns), and at c45d76b its worst path starts at
`clear_late` and runs through the accept entry into `second_ready_left` (5.74 ns).

The arrival copy costs `link_state` its margin out of context: the capture flag now selects the
arrival in front of the late compare's adder and compare, 5.8 ns on seed 1. It still meets
167 MHz, and the path stays inside the link, where it crossed the die before.

## Resources

`make pack` at c45d76b packs the complete design into 56,871 flip-flops (68.0 %) and 57,626
logic cells (68.9 %), within the ceiling of 58,500 each. At 15bd831 it was 56,358 and 57,088,
so the four changes cost 513 flip-flops and 538 logic cells, and 1,629 flip-flops and 874 logic
cells are left. The carry registers are 192 of the flip-flops. The increment of the integer part
costs one LUT4 per threshold for its low bit, 191 in the trigger path.

## What was not run

No full-device place and route was run on these commits, so the slack they give on the full
device is not known. `link_receivers` and the receivers were not timed out of context, because
their DELAYF and IDDR cells need their pads. The `link_downs` counters, the resets of
`pin_errors` and `seed_left` from single registers across the die, the timebase paths and the
playout buffer output are still as in 15bd831.
