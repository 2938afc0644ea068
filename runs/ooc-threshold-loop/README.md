# Threshold loop, out-of-context timing

The threshold loop (`rtl/threshold_loop.sv` of commit 607fe8e) is timed alone on the
LFE5U-85F-8BG756 at 167 MHz, a third above the 125 MHz core clock, so that the full device has
margin to give back. Synthesis with `syn/ooc_threshold_loop.ys`, then three seeds side by side:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 167 \
  --seed N --json build/loop/ooc/threshold_loop.json --report build/loop/ooc/report_sN.json \
  --write build/loop/ooc/routed_sN.json --log build/loop/ooc/nextpnr_sN.log
```

No run used `--timing-allow-fail`, so seed 3 ended with an error and is recorded as failing.

## Results

| Version | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| first RTL, one-cycle input contract | 120.2 | 121.2 | 116.1 | 14,832 | 1,448 | 15,453 | 3 |
| 607fe8e, inputs registered per group | 181.7 | 181.6 | 159.3 F | 15,786 | 95 | 17,110 | 3 |

The first RTL had to carry host writes, the mask and the enable to all 192 threshold registers
in one cycle, and its `(* keep *)` sat on declarations, which Yosys ignores when it merges equal
flip-flops, so one register fed all eight groups across the die. The port contract now decides
every threshold change one bin further ahead, every group registers its own copy of the inputs
(keep on the process), the prescalers and run counters are LFSRs, and the accumulator RAM output
and the clamp limits get a register of their own.

## Worst path of the failing seed

Seed 3 is limited by the clamp of the accumulator, from the registered upper limit through a
five-level compare to the reset of the result register, with 4.7 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source acc_high_TRELLIS_FF_Q_2.Q
Info:    routing  1.01  4.59 Net acc_new_TRELLIS_FF_Q_1_LSR_LUT4_Z_D[1] (56,47) -> (63,43)
Info:    routing  1.22  5.99 Net acc_new_TRELLIS_FF_Q_1_LSR (63,43) -> (63,62)
Info: 1.58 ns logic, 4.70 ns routing
```

The next change splits the clamp into compare flags in one stage and the selection in the
next. It has not been run.

![placement of seed 1](placement.png)

The picture shows seed 1 with the eight patch groups in colour.
