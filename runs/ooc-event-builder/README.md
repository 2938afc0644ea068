# Event builder, out-of-context timing

The event builder (`rtl/event_builder.sv`, with the ring, the accept FIFO and the slicer that
feeds the frame FIFO) is timed alone on the LFE5U-85F-8BG756 at 167 MHz, a third above the
125 MHz core clock. The RTL of commit 7b36293 failed on all three seeds at 138 to 150 MHz. The
final RTL meets 167 MHz on all three seeds, at 172.4 to 180.8 MHz. Every decision is taken in
the same cycle as before, and the record leaves two cycles later.

## How to repeat a run

Synthesize with the script of the readout core, which writes `event_builder.json` and the cell
counts into `build/builder/ooc/`:

```
TMPDIR=/tmp yosys -l build/builder/ooc/synth.log -s syn/ooc_readout_core.ys
```

Then place and route each seed in its own process, side by side:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
  --freq 167 --seed 1 --json build/builder/ooc/event_builder.json --report build/builder/ooc/report_s1.json \
  --write build/builder/ooc/routed_s1.json --log build/builder/ooc/nextpnr_s1.log
```

A seed takes about one minute. No run used `--timing-allow-fail`, so a seed that misses 167 MHz
ends with an error and is recorded as failing. The picture is drawn from the routed JSON:

```
python3 scripts/plot_placement.py build/builder/ooc/routed_s1.json runs/ooc-event-builder/placement.png \
  --group '(?:codes|hits)_staged' --group 'g_ring\[(\d)\]'
```

## Causes and fixes

**Block RAM output.** A DP16KD without its output register drives DO about 4.3 ns after the
clock, which leaves 1.7 ns at 167 MHz. The first fabric register after the ring was also the
input of the slice multiplexers, so the placer put it in the middle of the die, up to 51 tiles
from its RAM. Seed 1 of 7b36293:

```
Info:   clk-to-q  4.26  4.26 Source g_ring[8].ring.0.8.DOB3
Info:    routing  2.98  7.24 Net hits_read[156] (19,46) -> (53,45)
Info:      setup  0.00  7.24 Source bin_row_TRELLIS_FF_Q_130.M
Info: 4.26 ns logic, 2.98 ns routing
```

Yosys maps no output register into the DP16KD, and an instance would leave the netlist
simulation without a model. The ring output is therefore registered twice in the fabric, once
beside each RAM (`codes_staged`, `hits_staged`) and once as a plain stage that takes the long
route (`carried_row`). When the staged registers fed logic directly (run 3), 2 to 15 of them
per seed were again pulled more than 10 tiles from their RAMs. In the final runs every staged
register sits within 4 tiles of its RAM, most of them in the next tile.

**Slice multiplexer.** The three-way slice select, the first two rotation steps and a long
route did not fit in one cycle. The slicer now loads the carried row at the first slice of a
bin and moves it up by nine quads at the other two, so lanes 0 to 8 hold the current slice in
a register and only the two rotation steps remain in front of `shifted`.

**Accept FIFO control.** With the RAM paths gone, the decision logic failed. `pop` was two LUTs
deep and drove push, the head and second entries, the indices, the count and the LUT RAM write
enables, and the head flags were 14-bit compares against the clock count. Seed 2 of 7b36293:

```
Info:      logic  0.18  1.30 Source start_LUT4_Z.F
Info:      logic  0.18  1.66 Source pop_LUT4_Z.F
Info:      logic  0.18  2.72 Source push_LUT4_Z.F
Info:    routing  1.55  4.28 Net push (64,53) -> (67,57)
...
Info:      setup  0.00  6.68 Source start_LUT4_Z_D_TRELLIS_FF_Q_1.DI
Info: 1.48 ns logic, 5.20 ns routing
```

The changes, each kept bit for bit against the model:

- `pop` is a register, computed a cycle ahead from the flags of every candidate head.
- The head and the second entry hold the clocks left to their marks, so each flag is a sign bit
  of a register. The second entry is fetched a cycle ahead, with both candidates read and pop as
  the last select, and an accept written into its slot in that cycle is taken from the write
  data.
- Each decision field (first bin, stale mark, ready mark) has its own pair of LUT RAMs and read
  indices, which keeps each read local. The decision RAMs are written on every accept, because
  an overflow only writes the slot of the head, whose fields are already in flip-flops.
- The header RAM is written a cycle after the push, and a read of that slot in between takes
  the registered header, selected by a flag found a cycle ahead.
- The records being built are counted from registers and `start` alone, and both room limits
  are compared ahead.

## Timing seen outside

No decision moves. Event numbers, decision cycles, margins, drops, `busy` and `waiting` are the
same in every cycle. The copy started in cycle S reads its bins in the same cycles as before,
and its 40 words are written in cycles S + 6 to S + 53 instead of S + 4 to S + 51. The last word
still comes with `frame_publish`, so the record is published five cycles after the model's
finish instead of three. The record counts as being built until the registered free count
includes it, which keeps the frame FIFO's rules.

## Runs

The first and last rows are from the repository script. The rounds in between were
synthesized by a script that reads the file of each round alone with the same commands. Its
netlists differ slightly from those of the repository script (2,222 against 2,182 LUT4 for
7b36293), and so do the routed figures.

| Run | Change | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| 7b36293 | before | 138.10 | 149.77 | 144.72 | 2,182 | 181 | 1,966 | 30 |
| 7b36293 | before, round script | 141.72 | 128.29 | 130.57 | 2,222 | 170 | 1,966 | 30 |
| 1 | register beside the RAM, head flags by pop | 151.49 | 150.13 | 159.97 | 2,229 | 170 | 2,680 | 30 |
| 3 | shifting slicer fed by the staged row | 152.46 | 168.41 | 158.88 | 2,238 | 170 | 2,633 | 30 |
| 4 | carried row between staged row and slicer | 167.87 | 166.61 | 162.15 | 2,239 | 170 | 3,347 | 30 |
| 8 | second entry fetched ahead, pop registered | 152.53 | 152.95 | 149.90 | 2,480 | 187 | 3,476 | 40 |
| 11 | clocks left in registers, header write delayed | 180.70 | 158.20 | 177.56 | 2,578 | 229 | 3,478 | 40 |
| 13 | own LUT RAMs and indices per decision field | 178.70 | 167.93 | 168.61 | 2,581 | 229 | 3,494 | 42 |
| final | run 13, repository script | 172.74 | 180.80 | 172.44 | 2,547 | 240 | 3,494 | 42 |

Every run keeps 81 DP16KD. Runs 2, 5, 6, 7, 9, 10 and 12 are left out. Each failed on a path
that the next listed run removes, and run 12 only reworded comments. In run 6 Yosys merged the
two candidate reads into one LUT RAM port behind a select on pop, which is why each candidate
now has its own RAM.

In the final run nextpnr packed 3,413 TRELLIS_COMB, 3,494 TRELLIS_FF, 42 TRELLIS_RAMW and
81 DP16KD. Seeds 1 and 2 end on the fetch of the second entry, a LUT RAM read and a subtraction
in one cycle. Seed 3 ends on the read address copy of ring group 7, which the placer put
39 columns from one of its RAMs:

```
Info:   clk-to-q  0.40  0.40 Source g_ring[7].address_TRELLIS_FF_Q_6.Q
Info:    routing  5.23  5.62 Net g_ring[7].address[6] (58,48) -> (19,46)
Info:      setup  0.17  5.80 Source g_ring[7].ring.0.1.ADB9
Info: 0.57 ns logic, 5.23 ns routing
Info: Max frequency for clock 'clk': 172.44 MHz (PASS at 167.00 MHz)
```

Run 13 of the round script passed seeds 2 and 3 with less than 0.1 ns to spare, so the margin
depends on the netlist as much as on the seed. If the full device needs more, the fetch can
move one cycle further ahead, and the ring groups can be made smaller so that each address copy
serves fewer RAMs.

`placement.png` shows seed 1 of the final run. The ring groups have their own colours (groups 8
and 9 repeat the first two), the staged registers are dark grey, and the remaining cells light
grey. The staged registers line the EBR rows beside their RAMs.

![placement](placement.png)

## Checks

The readout unit testbench (`tb/unit/run_readout.sh`) passes its 10 runs on the final RTL, and
its self-test catches each of its 21 planted faults. A scratch testbench that was not kept
compared the builder and a frame FIFO with `ring.run_readout` cycle for cycle in 14 cases
(records byte for byte, publish cycle, counts and `busy` in every cycle), including dense
accepts near the stale limit, where drops follow each other while accepts arrive. It failed on
a planted fault in the fetch of the second entry and on one in the count of records being
built.

## What these runs do not show

- Paths from and to the ports are not timed. The accept offsets are computed from the inputs
  in the cycle of the accept, and `frame_free` meets the room compare without a register, so
  both gain a full cycle only if their sources are registers in the full device. `frame_data`
  leaves through three LUT levels into the frame FIFO.
- Out of context nextpnr promotes no global and reports no hold figures.
- A core reset within the five cycles between the model's finish and the publish abandons a
  record that the model counts as sent. The window was three cycles before. The reset_core
  case passes, and whether any of its resets falls in that window was not checked.

## Accept offsets loaded a cycle ahead (36718e5)

On the full device (`runs/full-pnr-472878f`) the accept offsets failed the core clock by up to
4.96 ns, because they started at `core_bin` across the die. At 36718e5 the builder keeps its
own copy of the core bin counter and loads the first bin and both offsets into registers a
cycle ahead, for both values the bin can take next. Out of context at 167 MHz:

| Run | Seed 1 | Seed 2 |
|---|---|---|
| before | 172.74 MHz, `third_read_index` to `second_stale_left`, 5.79 ns | 180.80 MHz, `tick` to `second_ready_left`, 5.53 ns |
| 36718e5 | 178.22 MHz, `third_read_index` to `second_ready_left`, 5.61 ns | 175.99 MHz, ring RAM output to `codes_staged`, 5.68 ns |

The builder gains 61 flip-flops and 20 logic cells. The new inputs (`core_bin_clear` from the
timebase, the next codes and hits bins from the trigger path) are not timed out of context.
A scratch testbench, not kept, compared the old and the new builder in every cycle over five
seeds of 400,000 cycles with accepts in core bin 0, resets and bin jumps, and caught six planted
faults in the new logic.
