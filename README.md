# Sector trigger

FPGA image of the sector trigger board of a SiPM Cherenkov camera, on the LFE5U-85F-8BG756.
The board receives 128 channels of 4-bit triplet codes every 8 ns bin from eight 2.5 V backplane
buses and four LVDS cables, forms 192 overlapping 7- and 19-triplet patch sums at 125 MHz,
compares each with a self-steering threshold and sends a fixed-latency trigger to the camera
master. Accepted events are framed for raw Ethernet.

The design is described in `doc/`:

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, latency, loop, readout, resets |
| `doc/latency.rst` | pin-to-pin latency budget and setting timings |
| `doc/clocks_resets.rst` | clock and reset plan, clock crossings |
| `doc/interface.rst` | ports, host bus, register map, collisions |
| `doc/design.rst` | RTL hierarchy and unit ports |
| `doc/geometry.rst` | channel map and patch members (generated) |
| `doc/pinout.rst` | bank plan and pin list |
| `doc/timing_budget.rst` | external interface timing |
| `doc/model_files.rst` | files between the model and the testbench |
| `doc/protocol_models.rst` | Murphi models of the handshake and frame FIFO |
| `doc/design_review.rst` | review cases, fixes and their tests |
| `doc/fault_check.rst` | planted faults that CI must catch |
| `doc/coverage.rst` | line coverage of the RTL by the testbenches |
| `doc/netlist_test.rst` | testbench run on the synthesized netlist, proof of the carry chain clean-up |


## Build and test

The test command is `make test`. It runs its stages side by side under `make -j4` (`CI_JOBS=`
sets another count), and `scripts/stage.sh` prints each stage's start, end, seconds and CPU
seconds and marks each output line with the stage's name. At the end `make test` prints the
table of all stages from `build/stages.txt`. Synthesis of the whole design starts first,
followed by the check of every port's pin and I/O standard, the pack with nextpnr against the
70 % resource ceiling, and the planted faults that need the netlist. Beside these run the short
top-level testbench cases against the model (event frames at the RGMII pins included), six at
a time once the two benches are built side by side; the planted faults of
`tests/cases/faults/table.csv` that need no netlist; the model's, the pin check's, the budget's
and the routed checks' unit tests; Verilator lint; the generated-table and flow-settings
checks; and the unit testbenches of the trigger path, the Ethernet bridge, the threshold loop
and the readout chain. A stage that fails or cannot run fails `make test`, and the other stages
still run to the end. `.ci/run` installs what it needs and calls it.

A top-level testbench run that fails on the current design is listed with its reason in
`tb/known_misses.txt`, and a resource check that fails in `syn/known_misses.txt`. Such a check
still runs in CI and must still fail, and any other failure fails the test command.
`tb/known_misses.txt` and `syn/known_misses.txt` are empty at present.

The flow runs `syn/carry_chains.py` as nextpnr's pre-pack step wherever it packs the whole
design. It disconnects carry outputs that have no load and joins short carry chains of one unit
and clock, because nextpnr otherwise spends two logic cells on each end of every chain
(`doc/design.rst`, Resources).

You need Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus
Verilog, Python 3 with NumPy and pytest. `build/` holds every output.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | full-device place and route on one seed (`SEED=`), with the hold and crossing checks |
| `make pnr-seeds` | four seeds side by side |
| `make stats` | model statistics of the threshold loop |
| `make queue` | readout queue simulation |
| `make model` | Murphi protocol models and their failing variants |
| `make coverage` | line coverage of the RTL by the CI cases and unit testbenches, against 90 % |
| `make netlist` | the top-level testbench on the synthesized netlist, a shortened night case |
| `make carry-proof` | the carry chain clean-up proved equal on the complete design, and a planted fault in it that must fail |
| `make reset-x` | four-state reset run of the whole design under Icarus |
| `make resources` | every unit synthesized and packed alone, against the unit table |
| `make fulllength` | readout chain at 30 kHz and through a 200 ms server stall, with the full queue |
| `make release` | all of the above and the full-length testbench cases |

## Status

Figures below name the run that made them, and each run names its commit. The `make test`
rows are from the CI run of the commit that carries this README.

| Item | Result | Run |
|---|---|---|
| Loop statistics in the model, set points 32 and 256, star and dead board | every patch within 4.4 % of its set point (target 20 %) | `runs/model-statistics`, commit a04cb32 |
| Lid opening from the floor at the highest night-sky level | recovered 76 gates after opening | `runs/model-statistics`, commit a04cb32 |
| Queue at 30 kHz, 3 million accepts per scenario | no stale frame sent, 188 to 193 ms of hold | `runs/queue-simulation`, commit a04cb32 |
| Trigger path alone, 167 MHz target | 229.5 and 238.5 MHz on two seeds | `runs/ooc-trigger-path-slim`, commit 0407efb |
| Threshold loop alone, 167 MHz target | 178.8 and 181.3 MHz with router1, router2 did not finish | `runs/ooc-threshold-loop-b4f691b`, commit b4f691b |
| Event builder alone, 167 MHz target | 178.2 and 176.0 MHz on two seeds, with the accept offsets loaded a cycle ahead | `runs/ooc-event-builder`, commit 36718e5 |
| Ethernet MAC alone, 167 MHz target | 170 to 208 MHz on four seeds | `tb/unit/run_eth_bridge.sh --synth`, commit d4eddc8 |
| HyperRAM queue alone without its I/O cells, 133 MHz target | 135.1, 141.8 and 135.7 MHz on three seeds | `runs/ooc-readout-queue-mac`, commit 6f92f95 |
| MAC with the event source without the RGMII cells, 167 MHz target | sys 171.2 to 177.3 MHz, rx 175.8 to 184.2 MHz on three seeds | `runs/ooc-readout-queue-mac`, commit 6f92f95 |
| Trigger path unit testbench | 361,649 checks pass, with the next-bin outputs | `make test` |
| Ethernet bridge unit testbench | 1,211 checks pass, with the queue registers | `make test` |
| Threshold loop unit testbench | 7 cases, 402,596 checks pass | `make test` |
| Readout chain unit testbench | 10 of 10 runs pass byte for byte against the model, HyperRAM read delay 1.0 and 5.5 ns, 36 and 35 clocks of margin, PAUSE past high water, full queue, each reset alone | `make test` |
| Top-level testbench cases | 14 of 14 pass bin for bin against the model and every event frame byte for byte, pin-to-pin latency 36 bins | `make test` |
| Planted faults | 6 of 6 caught, F01 dropped because it did not build, F02 and F07 dropped because the trigger path lost their lines | `make test` |
| Top-level server stall and resets, outside CI | PAUSE held past a high water of 2 with BUSY up, then the drain, at 1.0 and 5.5 ns read delay (256,127 and 260,183 checks), and hram, core, sys and rx resets alone in mid-traffic (193,990 and 194,540 checks), every frame byte for byte | `tb/full_cases.txt` (`server_stall`, `resets_mid_traffic`), commit ccc2161 |
| Readout at the stated rates, on the readout chain bench | 30,129 frames/s of 1,450 bytes, 43.69 MB/s at the RGMII pins, none lost | `runs/readout-full-length`, commit d8735f7 |
| Server stall on the readout chain bench | PAUSE held 200 ms at 30 kHz: high water after 191.0 ms, 5,725 frames held, BUSY for 9.06 ms, drained in 85.4 ms with none lost, repeated or stale | `runs/readout-full-length`, commit d8735f7 |
| Link test counts and pin offsets | injected errors on board 3 and cable 1 read back as specified before and after a clear, six pin offsets seen at their DELAYF with the links up | `make test` (cases `link_test_errors`, `pin_offsets`) |
| Phase drift without retraining | backplane 800 ps, cable 425 ps held with the links up; beyond it each link retrains and returns at the same data bins | `make test` (cases `drift_hold`, `drift_retrain`) |
| Resource ceiling, 58,500 logic cells and flip-flops | 57,088 logic cells (68.3 %) and 56,358 flip-flops (67.4 %), within (63,558 logic cells without the carry chain clean-up, at 472878f) | `make test` |
| Carry chain clean-up on a packed test design | 4,096 vectors on 565 output bits, no difference with or without the script, three planted script faults caught | `make test` (`tests/flow/test_carry_chains.py`) |
| Pin plan | 289 port bits on 289 balls, 40 LVDS complements free, 14 bad files rejected | `make test` |
| Protocol models | handshake and frame FIFO pass, their four variants fail | `make model` |
| Line coverage of the RTL | 96.9 % of 2,611 coverable lines (target 90 %), with the readout | `make coverage`, commit eff7a2e |
| Four-state reset run | no unknown control output after reset, 88,000 checks, with the readout | `make reset-x`, commit 65b005a |
| Testbench on the synthesized netlist, with its block RAMs, RGMII requests and the readout | night case cut to 3,072 bins: 82,140 checks pass, the model check passes bin for bin and 2 of 2 event frames equal the model; the whole 6,144-bin case gives 115,600 checks and 12 of 12 frames | `make netlist`, commit 6c2c76b |
| Hold, routed complete design | met on all four seeds, 99,034 endpoints on nine clocks, worst slack 317 ps | `runs/full-pnr-15bd831`, commit 15bd831 |
| Clock crossings, routed complete design | every crossing of the table in `doc/clocks_resets.rst` found and within its bound, on all four seeds | `runs/full-pnr-15bd831`, commit 15bd831 |
| Complete design on the full device, every clock at its target (core 125 MHz) | met on seed 1, the seed of `make pnr`, and on seeds 2 and 4: core 130.41, 128.73 and 129.95 MHz, every other clock met; seed 3 meets core at 131.63 MHz and misses sys at 117.41 MHz | `runs/full-pnr-15bd831`, commit 15bd831 |
| The same without the slices' carry copies | met on seeds 2, 3 and 4 (core 125.90, 128.88 and 127.44 MHz); seed 1 misses core at 117.63 MHz | `runs/full-pnr-621895f`, commit 621895f |
| The same without the builder's header register | met on seeds 1 and 4 (core 129.35 and 128.17 MHz); seeds 2 and 3 miss core at 124.86 and 119.25 MHz | `runs/full-pnr-fe361b3`, commit fe361b3 |
| The same before the long paths were registered | every clock but core met on seeds 2 and 4, core 107.8 to 118.0 MHz on four seeds | `runs/full-pnr-c3c1331`, commit c3c1331 |

## Known issues

1. **Full-device timing is met on three seeds of four, with little margin.** At 15bd831 seeds
   1, 2 and 4 meet every clock, with 0.33, 0.23 and 0.30 ns of core slack. Seed 3 meets the
   core clock at 131.63 MHz but misses sys at 117.41 MHz: one of the transmit FIFO's three EBRs
   was placed across the die from the other two, and its output, 4.26 ns after the clock,
   passes the select among them before the output register. The carry select of the patch
   slices stays the most frequent worst core path (seed 2 of fe361b3, seed 1 of 621895f, seed
   4 of 15bd831): four LUT levels that the placer keeps by the carry register, up to 2.8 ns from
   the limit adder. Paths across the die from the link state of board 4 and from the link-test
   count RAM follow. The figures hold for Yosys 0.69 and nextpnr-ecp5 0.11.1; another version
   places differently (`runs/full-pnr-15bd831`).
2. **The design is close to its resource ceiling.** It packs into 57,088 logic cells and
   56,358 flip-flops against 58,500 each, so a fix that adds registers has 2,142 flip-flops to
   spend, and one that adds logic 1,412 logic cells.
3. **The loop keeps its saved thresholds and pending steps in flip-flops**, not in RAM as a
   serial engine would. The specification restores up to 192 saved thresholds and loads all 192
   pending steps in one bin, which a RAM visited one patch per clock cannot do. The counts,
   scaler snapshots and accumulators are in RAM and are visited one patch per clock. This is
   the largest part of the loop's overrun below.
4. **The unit table's estimates are exceeded** by the receivers (+29 %), the loop (+193 %) and
   the clocks, timestamps and registers (+36 %) at 75cd574, with their causes in
   `doc/design.rst`, Resources.
5. **Not built yet:** the later adjacency requirement.
6. **Readout runs on the chain bench.** The full-length runs use the readout chain bench,
   because the top level is too slow for 200 ms, and run one seed each. The queue meets
   133 MHz out of context with 0.12 ns to spare on two of three seeds, limited by the select of
   its 288-bit word register.
7. **The accept pair's sampling point is fixed at build time** by an 80-step DELAYF, whose step is
   an assumed 25 ps. The interface timing budgets in `doc/timing_budget.rst` rest on assumed
   device and board figures throughout, because nextpnr does not time the pads. The HyperRAM
   device figures (latency, read delay, refresh limit) and the PLL B phase step are assumed too.
8. **The receivers do not track phase.** A drift beyond 800 ps on a backplane pin or 425 ps on a
   cable lane may take the link down to retrain, which takes up to about 1,500 bins plus the
   wait for the next frame mark. The backplane budget in `doc/timing_budget.rst` counts 400 ps
   of centring loss, while the training can leave the point 500 ps off centre. A data pin that
   drifts against its own clock pin corrupts codes without taking the link down.
9. **Loop limits:** a timestamp clear within the six bins before a gate end can put a host write
   or restore on the wrong side of that gate end, a jump of timestamp bits 7:0 without a core
   reset is outside the model, and a core reset shorter than the rest of the load wait is not
   tested. The sweep's register reads are bounded at 18 per sweep by the argument in
   `doc/design.rst` (Scalers and sweep), from the eleven core cycles of a register access,
   not by an assertion.
10. **Readout limits:** at the top level a core reset cannot be placed during a copy into the
    frame FIFO, because the case writer leaves out accepts near a clock stop, so only the
    readout chain bench covers it; an hram reset restarts the queue and loses the records stored
    in the HyperRAM without counting them; waiting accepts and a copy in progress are dropped at
    a core reset without being counted, and a core reset in the five cycles between the model's
    finish of a copy and its publish drops a record that the model counts as sent; the queue
    level field is checked against bounds, not exactly. A write of `ACCEPT_LATENCY` takes
    effect in the builder one cycle after the register, while the model applies it at once; no
    case places an accept in that cycle.
11. **Some RTL rules rest on construction, not on a check.** The link receivers' copies of
    the scan index stay in step because they are restarted by the same clear and reset; the
    playout buffers carry `no_rw_check`, and a read meets a write on one address only while
    the link is down or late, when its channels are masked; the event builder relies on the
    timebase holding `accept` low during a core reset (`doc/design.rst`). The carry chain clean-up is checked for function on a packed test design
    (`tests/flow/test_carry_chains.py`) and is run in every full-device run, but the netlist
    test runs the synthesized netlist before packing.
12. **Global clock networks are full.** The design uses eleven global networks, and nextpnr
    0.11 lets only eight of them feed logic. `core_rst` lands on one of those by the order of
    the DCCA names, which nextpnr does not document; `scripts/pnr_summary.py` fails a seed that
    leaves a net unrouted.
13. **CI takes longer than its twenty-minute aim.** A clean-clone `.ci/run` with an empty HOME
    took 47 min 54 s on commit 9968105, whose code is that of 15bd831, with the machine
    otherwise idle after its first minutes; 50 min 34 s on 15bd831 and 45 min 30 s on c0136cf
    while four place-and-route runs shared the machine; and 28 min 34 s on commit 3da3baa,
    before the carry chain test. The time of each stage was measured only on 3da3baa
    (synthesis about nine minutes, the top-level cases about eight, the unit testbenches about
    five, the Python tests two and a half); synthesis runs beside the simulations.
