# Transmit FIFO read side, out-of-context timing with its EBRs apart

Seed 3 of the 15bd831 runs (`runs/full-pnr-15bd831`) missed the sys clock at 117.41 MHz. One of
the transmit FIFO's three EBRs was placed at (37,46) and the other two at (109,46) and (111,46),
and the read data of the far EBR passed two LUTs of the select among the EBRs before the output
register:

```
Info:   clk-to-q  4.26  4.26 Source u_transmit_fifo.memory.0.0.DOB11
Info:    routing  3.45  7.72 Net u_transmit_fifo.memory.0.0_DOB17[11] (37,46) -> (111,47)
Info:      logic  0.18  7.90 Source u_transmit_fifo.memory.0.2_DOB11_LUT4_Z.F
Info:      logic  0.18  8.40 Source u_transmit_fifo.memory_data_LUT4_Z_13.F
Info:      setup  0.00  8.52 Source u_transmit_fifo.read_data_TRELLIS_FF_Q_12.DI
Info: 4.62 ns logic, 3.89 ns routing
```

The output register came after the select, because Yosys splits one memory into EBRs by depth
and places its own select behind their outputs. `frame_fifo` now keeps the words of a FIFO with
`OUTPUT_STAGE` in banks of one EBR depth (1,024 words at 16 bits), registers each bank's read
data before the select, and selects with the bank number delayed alongside. The read latency
stays at 3 clocks, so `event_source` keeps `READ_LATENCY` 3. The frame FIFO, which has no
`OUTPUT_STAGE`, keeps one bank and the same netlist structure.

## How the runs were made

`syn/ooc_transmit_source.sv` joins the transmit FIFO, with the parameters of the top level, and
`event_source`, and leaves the FIFO's write side (`write_clk` is hram) and the MAC's event port
(`read_clk` is sys) as ports.
`syn/ooc_transmit_source.tcl` synthesizes it and writes a second netlist in which the three
EBRs carry `BEL` attributes for the sites of seed 3, bank 0 at X37 and banks 1 and 2 at X109 and
X111. nextpnr honours these, which reproduces the failing placement out of context.

```
TMPDIR=/tmp yosys -l build/transmit/ooc/synth.log -c syn/ooc_transmit_source.tcl
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 \
  --pre-pack syn/ooc_transmit_clocks.py --seed 1 --json build/transmit/ooc/transmit_source_apart.json \
  --report build/transmit/ooc/transmit_source_apart_report_s1.json \
  --write build/transmit/ooc/transmit_source_apart_routed_s1.json \
  --log build/transmit/ooc/transmit_source_apart_s1.log
```

`syn/ooc_transmit_clocks.py` sets the targets a third above each clock, 167 MHz for sys
(`read_clk`) and 133 MHz for hram (`write_clk`). The runs before the change used the RTL of commit f69ac12 with the same wrapper
and scripts. Yosys 0.69 and nextpnr-ecp5 0.11.1, no allow-fail option.

## Results

| RTL | LUT4 | CCU2C | FF | DP16KD | Clock | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|---|---|---|---|
| f69ac12 | 328 | 66 | 376 | 3 | sys, 167 MHz | 114.50 fail | 114.16 fail | 115.50 fail |
| | | | | | hram, 133 MHz | 165.92 | 156.35 | 162.50 |
| banks registered | 318 | 66 | 410 | 3 | sys, 167 MHz | 173.91 | 168.32 | 174.06 |
| | | | | | hram, 133 MHz | 159.36 | 160.49 | 157.83 |

Before the change every seed ends on the path of the full-device run, 8.73 ns on seed 1
(4.26 ns in the EBR, 3.36 ns of routing across the die, two LUTs and 0.76 ns more routing):

```
Info:   clk-to-q  4.26  4.26 Source u_transmit_fifo.memory.0.0.DOB14
Info:    routing  3.36  7.62 Net u_transmit_fifo.memory.0.0_DOB14[1] (37,46) -> (107,47)
Info:      logic  0.18  7.80 Source u_transmit_fifo.memory.0.2_DOB14_LUT4_Z.F
Info:      logic  0.18  8.62 Source u_transmit_fifo.memory_data_LUT4_Z_3.F
Info:      setup  0.00  8.73 Source u_transmit_fifo.read_data_TRELLIS_FF_Q_15.DI
Info: 4.62 ns logic, 4.11 ns routing
```

After it, the worst sys path of every seed is the EBR output into its own bank register, with no
logic between them. Seed 2:

```
Info:   clk-to-q  4.26  4.26 Source u_transmit_fifo.g_bank[0].memory.0.0.DOB3
Info:    routing  1.68  5.94 Net u_transmit_fifo.g_bank[0].memory_data[3] (37,46) -> (46,47)
Info:      setup  0.00  5.94 Source u_transmit_fifo.bank_data_TRELLIS_FF_Q_5.M
Info: 4.26 ns logic, 1.68 ns routing
```

The placer keeps the bank register 7 to 14 columns from its EBR, pulled towards the select, so
the margin at 167 MHz is small, but at the sys clock's 8 ns the path has 3.7 ns for routing. The
hram side ends on the write address adder into the EBRs across the die, 6.2 to 6.4 ns, which the
change does not touch. The change costs 34 flip-flops and saves 10 LUT4.

## Checks

`make lint` passes. `tb/unit/run_readout.sh -j 3` passes its 10 runs byte for byte against the
model, and `tb/run_cases.sh -j 3` passes all 14 CI cases, with 5 of 5 event frames of
`frames_margin` and 20 of 20 of `frames_eth` equal to the model byte for byte at the RGMII pins
(99,340 and 170,866 checks). In a copy of
the tree in which bank 2 was read through the register of bank 1, both `random` runs failed
(293 failed model checks on `random_max`, the first at frame byte 14).

## What these runs do not show

- With the EBRs free, the static placer of nextpnr 0.11.1 often did not legalise the three EBRs
  of this small design. Only seeds 1 and 2 of the new RTL finished (sys 183.49 and 186.53 MHz),
  with an earlier version of the wrapper that named the ports after the top level. Seed 3 and
  all three seeds of f69ac12 were stopped after about 25 minutes at 33 % RAM overlap.
- No testbench reads the FIFO back to back across a bank boundary (words 1,023 and 1,024, or
  2,047 and 2,048), because `event_source` issues its reads two clocks apart once its buffer
  is full. A bank select one clock early passed both `random` runs of the readout bench, so the
  timing of the select rests on the code, not on a test.
- The full device was not placed and routed again. Whether the bank registers sit near their
  EBRs there is up to the placer, as here.
